Lane placement: outline, scan enable and the return paths
=========================================================

This run set the lane outline from the first synthesis and took the lane
through detailed placement with scan flops, spares and stitched chains. It
also showed which paths the RTL has to shorten before the lane can close.

Outline
-------

Synthesis gave 36,095 cells and 5,582 um2 of cell area (8,659 flops, 131
clock gates), against about 27,000 cells in the plan. The outline in the
Sizes section of Implementation runs follows from that: a core of 107.136 x 118.800 um and a
die of 111.456 x 123.120 um, with the code banks in one column at the west
edge and the filter regfiles 10.8 um east of them, all MY so that their pins
face the logic::

   FLOOR cell area 5582.0 um2, macro area 1264.0 um2, core 107.136 x 118.800 um, die 111.456 x 123.120 um
   SCAN swapped 8659 flops to scan flops
   SPARE 16 clusters of 9 sets, 1008 cells, 138.6 um2 against 6645.1 um2 of logic (2.09%)
   SCAN 4 chains over 8803 flops and 0 lane chains, 131 lockup latches

Scan enable
-----------

The first pass ran repair with the functional SDC, which holds ``scan_en`` at
0. ``repair_design`` left that constant net alone, so one port drove every SE
pin::

   u_order.queue_entry[228]$_DFF_P_/SE   320.00 88113.23 -87793.23 (VIOLATED)

A second pass left ``scan_en`` free through the whole flow. That buffered the
net but also timed SE at 943 ps from a 380 ps input delay, which no flop can
meet (WNS -0.132 ns, TNS -325 ns). ``flow/place.tcl`` now frees the test
ports for ``repair_design`` alone and holds them again for ``repair_timing``::

   [INFO RSZ-0034] Found 37 slew violations.
   [INFO RSZ-0038] Inserted 818 buffers in 37 nets.

Spare tie cells were also split to one per set of seven, so that no tie
output carries a whole cluster.

Timing
------

After repair the lane misses by 63 ps. Of the 200 worst endpoints, 148 are
``u_filter.in_flight`` flops and 50 are ``u_order.queue_ready`` flops, all
starting at ``ret_tag``: the return tag from the top is decoded into the
in-flight clears and the head release in the cycle it arrives, after the
port's 380 ps. The one output that misses, ``col_fill_ready``, is
combinational from ``u_dispatch.miss_row`` through about 17 cells::

   Startpoint: u_dispatch.miss_row[8]$_DFFE_PP_
   Endpoint: col_fill_ready (output port clocked by clk)
                                   -62.59   slack (VIOLATED)
   Startpoint: ret_tag[2] (input port clocked by clk)
   Endpoint: u_filter.in_flight[110]$_SDFFE_PN0P_
                                   -47.63   slack (VIOLATED)

Both belong to the RTL: registering ``col_fill_ready``, and decoding the
return tag one stage earlier at the top or after a lane register, would
remove them. The ``ret_tag`` paths also depend on the lane's 380 ps budget
for ``ret_*``, which assumes the top's return register can sit anywhere in
the spine.

.. list-table::
   :header-rows: 1

   * - figure
     - test ports held in repair
     - test ports free throughout
     - free for repair_design only
   * - WNS (ns)
     - -0.063
     - -0.132
     - -0.063
   * - TNS (ns)
     - -10.54
     - -325.10
     - -10.83
   * - worst SE slew (ps)
     - 88,113
     - buffered
     - buffered
   * - cells
     - 39,209
     - 39,977
     - 40,072
   * - SLVT share
     - 19.6%
     - 16.0%
     - 19.2%
   * - utilization
     - 62.9%
     - 64.0%
     - 64.6%
   * - place stage (s)
     - 412
     - 337
     - 536

The global placement stage took 374 to 431 s and the floorplan and grid about
a minute, on six threads. Two passes from the same inputs gave the same
database. One slew violation of 15 ps is left at
``u_pending.entry_offset[322]``.

Not checked here: hold, which waits for the clock tree, the lane's own
sign-off beyond ``--early``, and whether the 600 ps row budget holds once the
top is routed.
