Top on the lane's post-tree views
=================================

Run ``top_tree_views``: the top from placement through its clock tree, with
the stages of commits 5df0c4d and after, in a scratch copy of the project.
The routed lane was not ready, so the top was taken on with lane views
written from the lane's database after its tree (run ``lane_density``), with
placement parasitics, one corner per session, as ``flow/views.tcl`` writes
them. Those views have the lane's real clock pin (4.5 fF, against 1,038 fF
in the placed lane's views that run ``top_clock_tree`` used) and its clock
tree paths: 135.5 ps earliest and 186.9 ps latest at SS, 161.4 ps as the
mean that ``scripts/lane_clock_latency.py`` reads. The floorplan, power grid
and global placement were those of the same views' first trial; the lane's
outline (99.792 x 110.160 um) and pins were unchanged.

Findings and fixes
------------------

1. The lane's own SDC had no hold budget at its inputs (see
   ``lane_density``): its hold buffers sat on ``u_lane1/ret_data``, the top's
   worst endpoint at placement. The lane now counts on 50 ps.

2. Before the tree, the top's clocks are ideal, and OpenSTA then applies the
   lane view's clock tree path itself::

      913.00 ^ u_lane1/clk (veleta_lane)
      -134.02  778.98   macro clock tree delay
      117.34  896.32   library setup time

   A planned latency of -161 ps put on the lane clock pins from the SDC
   therefore counted the lane's tree twice (-139 ps at ``u_lane1/ret_data[24]``
   against +22 ps without it) and was taken out again. With propagated clocks
   the line is absent, and the lane's arcs count from its pin, so the tree
   stage still taps each lane pin early by the view's latency
   (``flow/veleta/lane_clock_attach.tcl``).

3. Placement repair now splits nets at 24 sinks (``flow/place.tcl``); at the
   top that added 7,811 buffers in 4,927 nets. Placed: setup -78.1 ps and
   -26.7 ns TNS at SS, 66,590 cells.

4. The ``cfg_clk`` gate was the cause of the padding in ``top_clock_tree``:
   its 119 registers spread over 150 x 175 um from one gate. It is now split
   by location like every other gate (103 copies in all), and the SDC defines
   ``cfg_clk`` on every copy's output (``u_cfg_clock_gate.u_cell*/GCLK``).
   The builder, still run with ``-no_insertion_delay``, gave a register
   latency of 418 ps at SS, and the lanes were tapped 232.7 to 237.7 ps down
   the tree for a target of 256.3 ps::

      LANE CLOCK top latency 417.7 ps, lane latency 161.4 ps, tap target 256.3 ps
      LANE CLOCK u_lane0 from clknet_3_2_0_clk at 232.7 ps

5. The first tree's hold repair inserted 10,845 buffers. With both corners
   loaded, OpenSTA gave ``cfg_clk`` the slow corner's delays from the clock
   port to the gate at FF too (``clk (in)`` 18.83 ps in the capture path
   against 7.87 ps in the launch path of the same report), so hold into
   ``cfg_clk`` read 230 to 270 ps short. The flow's two-corner stages now set
   ``VELETA_TWO_CORNERS``, under which the SDC leaves hold into ``cfg_clk`` to
   sign-off, which times one corner at a time. The flow no longer repairs
   real hold misses into ``cfg_clk``; sign-off's own run shows them.

6. ``cfg_rst_n`` took the cfg ports' clocked input delay (850 ps after the
   cfg registers' clock), so its reset bound read -457 ps once the clock was
   propagated. It is asynchronous like ``rst_n`` and now keeps only its bound.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first tree (findings 5 and 6 open)
     - second tree
   * - setup WNS / TNS at SS before repair
     - -457 ps / -279.6 ns
     - -363 ps / -278.7 ns
   * - setup WNS / TNS at SS after repair
     - -457 ps / -249.4 ns
     - -116 ps / -212.6 ns
   * - hold WNS at FF after repair
     - -111 ps (``scan_lockup_0``)
     - +9.5 ps
   * - hold buffers
     - 10,845
     - 4,050
   * - register latency / skew at SS
     - 421 / 250 ps
     - 421 / 250 ps
   * - cells
     - 80,119
     - 73,322

The 4,332 failing endpoints of the second tree are mostly the output
stages' byte slots, reached from the lanes' ``out_keep`` through the
aligner (about 800 ps of logic), and the clock gates' enables. In the worst
path the lane's buffer took 48 ps, not the 25 ps that the tap choice allows,
so the lane's registers sit some 50 ps after the top's mean::

   310.66 ^ u_lane3/clk (veleta_lane)
   596.03 ^ u_lane3/out_keep[0] (veleta_lane)
   ...
   -116.08   slack (VIOLATED)

The top was routed from this tree; see ``top_route``.
