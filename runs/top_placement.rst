Top placement: keep-out rows, spares between abutting banks
=============================================================

This run placed the top for the first time, from the second top netlist
(``top_synthesis.rst``) and the lane views of ``lane_placement.rst``. The die
follows from the lane as derived in ``runs/README.rst``::

   FLOOR die 370.656 x 285.120 um (1.300:1), spine 131.744 um, lanes 111.456 x 123.120 um
   SCAN swapped 10610 flops to scan flops
   SPARE 86 clusters of 3 sets, 1806 cells, 248.3 um2 against 9592.2 um2 of logic (2.59%)
   SCAN 8 chains over 10868 flops and 16 lane chains, 594 lockup latches

Each top chain runs through about 1,360 top flops and two lane chains. The
channels between L0 and L2 and between L1 and L3 came out 9.984 um high,
because ``place_macro`` puts the lanes on tracks.

Failures on the way
-------------------

Power grid check
   ``check_power_grid`` found no terminal on either net
   (``[ERROR PSM-0025] VDD does not contain any terminals``). The top grid
   now brings its M9 straps out as block pins, which is also where the bumps
   land.

Keep-out rails
   The routing blockages on M1 to M6 also cut the rails on the window's
   edges, which left a tap cell just below it without VSS
   (``[WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_735_2_10830/VSS``).
   Two more rows on each side of the window are now cut.

Spares between abutting banks
   A spare point on the data banks was pushed off one bank into the halo of
   the next, since the banks of neighbouring pairs abut, and back again
   (``too many nested evaluations (infinite loop?)``). Points now move to the
   nearest clear point found in square rings of 1 um, clear of every macro
   and placement blockage.

Overlapping rows
   The row split around the keep-out also stretched row pieces that lay
   wholly beside the window across it, so taps were placed twice
   (``[ERROR DPL-0033] detailed placement checks failed``, with pairs such as
   ``TAP_TAPCELL_ROW_816_2_west_11016 overlaps TAP_TAPCELL_ROW_816_1_west_2_11706``).
   Only row pieces that cross the window are split now.

Timing
------

TOP_TIMING

Not checked here: hold, the clock tree and its balance against the lanes'
clock latency, routing, and the top's sign-off beyond ``--early`` on the
netlist. The lane paths are those of the lane's placed view, so flat timing
across the boundary was not run.
