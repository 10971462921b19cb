Top on the frozen RTL
=====================

Run ``top_freeze``: the top rebuilt from synthesis on the RTL of the freeze
commit, with its new outline (south band 40 um). It was placed, clocked and
routed on the lane's early views (``make lane-views-early``, written from the
lane's tree database of run ``lane_freeze``), with ``make THREADS=6
ROUTE_PASSES=0 top-cts`` and ``top-route`` and the lane's view files held by
``make -o``, and finished with ``make -o ... top-final`` once the routed
lane's views and GDS existed. The final stage moved the four lanes to the
routed lane's abstract. ``ROUTE_PASSES=0`` gives the router its initial pass
only.

The first final stage wrote the routed abstract into the DEF's folder, and
KLayout then read it as a second ``veleta_lane`` (``Duplicate MACRO name:
veleta_lane``); the copy now lives in ``lane_abstract/``.

Outline and placement
---------------------

The top synthesized to 55,649 cells (sign-off's count 55,637), 3,100 more
than at the last pass because of the output stages' input registers. With
the south band at 40 um the die is 362.448 x 278.640 um (1.301:1) and the
spine 146.9 um wide. Placement took 6.5 minutes after a global placement of
15 minutes::

   SPARE 96 clusters of 3 sets, 2016 cells, 277.1 um2 against 9659.4 um2 of logic (2.87%)
   SCAN 8 chains over 13011 flops and 16 lane chains, 555 lockup latches

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold WNS at FF
     - cells
     - utilization
   * - placement
     - -42.5 ps / -3.07 ns
     - not timed
     - 70,094 (11.1% SLVT)
     - 63.5%
   * - clock tree, repaired
     - -170.4 ps / -136.3 ns
     - +5.5 ps
     - 78,570 (25,272 buffers)
     - 64.9%
   * - global route (overflow 2,047)
     - -407.9 ps
     - -113.9 ps
     - 78,570
     - 64.9%
   * - extracted, final
     - -555.0 ps / -1,013 ns
     - -139.0 ps
     - 78,570
     - 64.9%

Clock latency after the tree was 484 ps with 229 ps of skew at SS;
extracted, 637 ps and 383 ps. Global routing left 2,047 overflow (M6 1,239,
M4 717, M2 56), down from 5,152, in a band of the spine from x = 140 to
200 um and y = 60 to 180 um, the centre of the spine above the data banks'
logic channel. The router's initial pass took 53 minutes on 6 threads (about
27 GB at its peak beside the lane's router) and left 42,828 violations
(60,900 in ``top_route``).

Diagnosis
---------

- The clock trunk is the main loss. In the worst extracted path the launch
  clock takes 130 ps from ``clkbuf_0_clk`` to ``clkbuf_1_1_0_clk`` and 82 ps
  on to ``clkbuf_2_3_0_clk``: long trunk wires, routed without their
  non-default rule (taken off at the top before global routing, see
  ``flow/route.tcl``) through the congested spine. The same wires give the
  hold misses, which are scan-shift paths between flops of one register on
  two gated branches, up to 180 ps apart.
- The data paths carry long routed wires on weak cells (a NAND3x1 into
  17 fF at 235 ps, an AO32x1 into 23 fF at 113 ps), because the top is not
  repaired after global routing.
- The worst setup endpoints are the data cache's access logic and the output
  stages' byte slots (``u_output2.g_slot[*].g_byte[31].stored``).

- The lane's pins moved under the top. The early views came from the tree
  database of the lane's first build in this run; the lane was then built
  again after the last RTL change, and ``place_pins`` (run at the lane's
  floorplan and again after its global placement, by connectivity) put many
  ports elsewhere, for example ``clk`` at y = 6.768 um in the early abstract
  and 4.560 um in the routed one. The top was placed and routed to the early
  positions, so once the final stage moved the lanes to the routed abstract,
  sign-off found 2,616 nets open at the lane pins (run ``signoff_top``). The
  database also keeps the early abstract as a second library, which
  sign-off's macros check compares.

The next pass needs lane pins fixed before the top is built (placed once by
a committed rule, not by connectivity at each build), the top's clock trunk
on M6 and M7 with its rule kept,
repair after global routing at the top, and less demand across the spine's
centre. None of these was tried in this run.
