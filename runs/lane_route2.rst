Lane routed to GDS, first pass
==============================

Run ``lane_route2``: the placement and tree of run ``lane_density`` taken
through routing, fill, extraction, GDS and the lane's views, with
``make THREADS=8 ROUTE_PASSES=1 lane`` at commit 5df0c4d (routing) and
``make -o build/veleta_lane/5_2_route.odb THREADS=8 ROUTE_PASSES=1 lane`` at
commit 2fd0b05 (final stage, GDS, views). The second command keeps the routed
database, because commit 2fd0b05 changed only the top's branch of
``flow/route.tcl``. ``ROUTE_PASSES=1`` gives the router its initial pass and
one repair pass; the stage default is 20, which this session had no time for.

Routing
-------

The router's initial pass took 27 minutes on 8 threads and left 19,322
violations; the repair pass took 42 minutes and left 5,366::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    174      0    115      0
   EOL                  0    251      0    115      0     99      0     11
   Metal Spacing       53    115      0    929      0    259      0     56
   Recheck              1    201      0    149      0     17      0      0
   Short                0    236     13    261      4    194      3     12
   eolKeepOut           0   1161      0    402      0    493      0     42

The initial pass left the same mix as in ``lane_route`` at density 0.68
(18,871), so the packing was not the main cause: the lane routes its
signals on M2 to M5 only, at 66% utilization after the tree, with the
M2 rails tied to the M5 straps every 5.4 um. The next passes would have to
run for hours at this rate; the lane needs fewer cells per track, or more
passes, before it routes clean.

Timing
------

Extracted, at the final stage (``build/veleta_lane/6_final.json``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS at SS
     - -151.7 ps / -6.98 ns
   * - hold WNS at FF
     - +3.7 ps
   * - setup WNS at FF
     - +121.6 ps
   * - clock latency / skew at SS
     - 286.8 / 89.2 ps
   * - cells
     - 32,575 (5,462 buffers)
   * - utilization
     - 66.0%

The worst paths are those of ``lane_density``: the filter's probe register
through both regfile copies' compares to the classify register, with the
gated probe clock late.

GDS
---

``flow/check_gds.py`` counted the signal vias and the empty cells::

   GDS vias V1 104422, V2 249894, V3 83663, V4 19408
   GDS empty cells fakeram7_256x32 fakeregfile_128x64

The full sign-off run on this lane is ``signoff_lane``.

.. image:: veleta_lane_routed.png
   :width: 500
