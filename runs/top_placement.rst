Top placement: keep-out rows, spares between abutting banks
=============================================================

This run placed the top for the first time, from the second top netlist
(see Top synthesis: black-box lanes and size) and the lane views of the lane
placement run. The die follows from the lane as derived under Sizes in
Implementation runs::

   FLOOR die 370.656 x 285.120 um (1.300:1), spine 131.744 um, lanes 111.456 x 123.120 um
   SCAN swapped 10610 flops to scan flops
   SPARE 86 clusters of 3 sets, 1806 cells, 248.3 um2 against 9642.4 um2 of logic (2.57%)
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

Repair took the top from -246 ps and -284 ns to -154 ps and -25.4 ns. Every
one of the 200 worst endpoints misses, and the worst 23 are the ``ret_tag``
pins of the lanes::

   u_lane3/ret_tag[0] (veleta_lane)      425.68  579.62 -153.94 (VIOLATED)
   u_lane1/ret_tag[2] (veleta_lane)      412.61  548.69 -136.09 (VIOLATED)

The lane's view asks for ``ret_tag`` about 430 ps after the edge, because the
lane decodes it in the same cycle (see Lane placement, Timing), and the top's
return register cannot deliver it across the spine in that time. After them
come the lanes' ``ret_data`` pins, the address pins of data bank 0 and, by
count, the byte slots and tail requests of the output stages
(``u_output1.g_slot``: 54 of the 200, ``u_output*.request_row``: 31).

.. list-table::
   :header-rows: 1

   * - figure
     - after global placement
     - after repair and detailed placement
   * - WNS (ns)
     - -0.246
     - -0.154
   * - TNS (ns)
     - -284.1
     - -25.4
   * - cells
     - no figure
     - 67,241
   * - SLVT share
     - no figure
     - 10.6%
   * - cell area (um2)
     - 10,762 (placer's figure)
     - 10,704
   * - use of the area that lanes and SRAMs leave
     - no figure
     - 26%
   * - stage time on four threads (s)
     - 1,567
     - 943

Three slew violations are left after repair, the worst 83 ps over the limit
at ``place18687/A``. The floorplan check (``scripts/check_floorplan.py``)
passes on the placed top, with every chain traced from ``scan_in`` to
``scan_out`` through its lanes.

Not checked here: hold, the clock tree and its balance against the lanes'
clock latency, routing, and the top's sign-off beyond ``--early`` on the
netlist. The lane paths are those of the lane's placed view, so flat timing
across the boundary was not run.
