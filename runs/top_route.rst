Top routed, first pass
======================

Run ``top_route``: the top of run ``top_tree_views`` through global and
detailed routing, in the same scratch copy of the project and against the
same lane views from the lane's tree, with ``flow/route.tcl`` of commit
f277c1b and ``ROUTE_PASSES=0`` (the router's initial pass only) on 10
threads. The routed database was then copied into ``build/veleta`` and
finished there with ``make -o build/veleta/5_2_route.odb`` (and the lane's
views and GDS held with ``-o``) ``top-final``, which extracts, times and
streams it against the routed lane's views and GDS of run ``lane_route2``.

Three tries came before it, each stopped:

1. Global routing with 30 congestion passes took about a minute a pass beside
   the lane's router and had not converged after 12.
2. With 10 passes and ``-allow_congestion``, the router took the tree's
   double-spaced rule off one clock net per round of passes and began again::

      [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_output2.g_slot\[1\].g_byte\[4\].byte_clk

   The top's clock nets now lose that rule before global routing (1,260
   nets) and the router stops after 5 passes.
3. The hold repair after global routing (475 endpoints, -106 ps) ran
   45 minutes on one thread without finishing its first iteration, so this
   pass routes the top without repair after global routing.

Global route
------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              855797        262068           30.62%             2 /  0 / 60
   M3             1338259        494388           36.94%             0 /  1 /  4
   M4             1128984        362897           32.14%             6 /  0 / 1894
   M5             1178863        396524           33.64%             1 /  2 / 23
   M6             1254052        349944           27.91%             4 /  0 / 3162
   M7             1865332        248801           13.34%             0 /  2 /  9
   Total          7621287       2114622           27.75%            13 /  5 / 5152
   GLOBAL setup -219.8 ps at slow, hold -78.4 ps at fast

The overflow sits on the horizontal layers M6 and M4. Over the lanes, whose
abstracts block M1 to M5, the top has only M6 and M7, and M6 is the one
horizontal layer there for the row links and the returns.

Detailed route
--------------

The initial pass took 35 minutes on 10 threads (33 GB at its peak) and left
60,900 violations (43,413 entries in the report)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   3307    173   2123    164   3243    250   1859    148   2429     24    140
   eolKeepOut           0  13192      0   2776      0   4434      0   2825      0   1141      0     18

The top is not fit for the router yet: the overflow over the lanes has to go
first (a wider band between the lane rows, or more of the links on M7), and
the spine's M2 end-of-line keep-outs point to the same cell crowding as in
the lane.

Final stage and GDS
-------------------

``make -o ... top-final`` filled, extracted (74,661 nets) and timed the
routed top against the routed lane's views, and merged the lane's GDS into
the top's. Its figures, from ``build/veleta/6_final.json``, with the router's
violations still in the wiring:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS at SS
     - -421.5 ps / -1,136.4 ns
   * - hold WNS at FF
     - -114.8 ps (hold into ``cfg_clk`` left to sign-off, see ``top_tree_views``)
   * - setup WNS at FF
     - +14.5 ps
   * - register clock latency / skew at SS
     - 524.3 / 349.2 ps
   * - cells
     - 73,322 (24,510 buffers)
   * - utilization
     - 73.9% of the core, SRAMs and lanes included

The tree's latency rose from 421 ps after the tree to 524 ps routed, and its
skew from 250 to 349 ps, with the clock nets routed without their
double-spaced rule through the overflowing routes. The GDS check::

   GDS vias V1 449820, V2 1024856, V3 368804, V4 152286
   GDS empty cells fakeram7_256x32 fakeram_256x128 fakeregfile_128x64

The top has no full sign-off run yet; a partial one is in
``signoff_top_partial``.

.. image:: veleta_routed.png
   :width: 600
