Causes of the top's setup miss (run top_setup_causes)
=====================================================

The top has missed setup at SS by about 149 ps since run
``top_grt_incremental``, and no ECO part has moved that figure. This run
reads the misses by cause on the final top, and tries two changes away from
the flow: a different tree, and a registered head in the bank's return
buffer. Neither is in the built top yet.

Misses by family
----------------

``make top-setup-causes`` (``flow/veleta/setup_causes.tcl``) groups the
failing endpoints of the final top at SS by launching and capturing register
family and reads the clock skew that each failing path carries (launch
latency less capture latency, so a positive figure works against setup).
On the final top of run ``top_eco_guides``::

   SETUP 2680 failing endpoints at SS
   SETUP mean clock skew against the failing paths 141.1 ps
   SETUP skew   50 to  100 ps:   360 endpoints
   SETUP skew  100 to  150 ps:  1178 endpoints
   SETUP skew  150 to  200 ps:   674 endpoints
   SETUP skew  200 to  250 ps:   113 endpoints
   SETUP skew  250 to  300 ps:   158 endpoints
   SETUP skew  300 to  350 ps:   104 endpoints

.. list-table::
   :header-rows: 1

   * - family (launch to capture)
     - endpoints
     - worst (ps)
   * - bank crossbar code to the over-limit counter
     - 29
     - -151.8
   * - bank read pointer to the lanes' ``ret_tag``
     - 15
     - -148.7
   * - bank crossbar code to a data bank address
     - 11
     - -147.7
   * - bank read pointer to the data cache's ``lost`` flags
     - 4
     - -145.5
   * - bank read pointer to the lanes' ``ret_data``
     - 169
     - -136.8
   * - fill step to the lanes' ``col_fill_data``
     - 72
     - -118.0
   * - lane ``stat_fetch`` to the control block's counters
     - 19
     - -117.0
   * - output stage pair length to the stored beats
     - 1,050
     - -113.7
   * - output stage fill position to the write master's clock gates
     - about 30
     - -109.9

The misses are spread over most of the top, and the failing paths carry a
mean clock skew of 141 ps against them. The tree's latency at SS runs from
498.7 ps (the data banks) to 736.6 ps (``u_output1.ofs``), 237.9 ps of
spread. On the top of ``top_eco_repair`` the worst path launched from
``u_cache.u_bank2.read_pointer`` at 658 ps and was captured by
``u_cache.u_data_cache.g_data[1].lost[2]`` at 563 ps, with 968 ps of data
between them.

Paths into and out of the lanes miss alike (worst slack at SS, sign-off's
views, from the same report):

.. list-table::
   :header-rows: 1

   * - lane
     - into the lane
     - out of the lane
   * - ``u_lane0``
     - -136.8 ps (``ret_data``)
     - -102.3 ps (to ``u_control.dup_count``)
   * - ``u_lane1``
     - -118.0 ps (``col_fill_data``)
     - -40.7 ps (to ``u_lane3/col_req_ready``)
   * - ``u_lane2``
     - -83.2 ps (``ret_data``)
     - -117.0 ps (to ``u_control.fetch_count``)
   * - ``u_lane3``
     - -148.7 ps (``ret_tag``)
     - -38.2 ps (``lkup_ready``)

so moving the lanes' clock taps later or earlier would not help on its own.
The taps were chosen at the tree stage from an estimated top latency of
413 ps; routed, the top's registers sit about 640 ps after the root at SS.

The lane's views
----------------

``make lane-view-derates`` reads the lane's path from ``ret_tag[4]`` to the
clock gate enable that flat timing finds worst, on the routed lane at SS,
with and without the SDC's 5% derates::

   DERATES with the SDC's derates
           977.1   data arrival time
    -52.0 1009.7   library setup time
             32.6   slack (MET)
   DERATES without derates
           948.6   data arrival time
    -52.0 1017.5   library setup time
             68.8   slack (MET)

The view's setup arc for ``ret_tag[4]`` is 281.3 ps, which equals that path
without derates (385.8 ps of data less 156.5 ps of capture clock, plus
52.0 ps of setup). ``write_timing_model`` leaves ``set_timing_derate`` out, so a
path into a lane reads better on the views than flat by the derates on the
lane's own part of it. That is the 36 ps between sign-off's -148.5 ps at ``ret_tag[4]`` and flat timing's
-184.8 ps.

Trees at global route
---------------------

``make top-tree-trial`` runs the tree stage of ``flow/cts.tcl`` again from
the top's placed database (``4_place.odb`` of ``top_grt_incremental``) in
``build/trials``, stops after the tree with its SRAM and lane clock pins
attached, and then routes globally as the flow does, without repair
(``flow/veleta/trials/tree_route.tcl``). Figures at SS:

.. list-table::
   :header-rows: 1

   * - tree
     - mean latency, spread
     - setup WNS / TNS
     - failing endpoints, mean adverse skew
   * - as the flow builds it, placement parasitics
     - 434 ps, 152 ps
     - -201.9 ps / -75.2 ns
     - 2,721, 69.6 ps
   * - as the flow builds it, global-route parasitics
     - 565 ps, 198 ps
     - -371.4 ps / -728.8 ns
     - 5,368, 95.6 ps
   * - with ``-distance_between_buffers 60 -branching_point_buffers_distance 30 -balance_levels``, global-route parasitics
     - 698 ps, 193 ps
     - -445.4 ps / -1,034.1 ns
     - 5,385, 115.9 ps
   * - as the flow builds it, then BUFx2 ahead of each leaf whose registers arrive early (657 buffers ahead of 386 of 600 leaves, towards the 90th percentile leaf at 630.5 ps), global-route parasitics
     - 622 ps, 272 ps
     - -522.5 ps / -1,146.9 ns
     - 6,019, 142.0 ps

With the clocks made ideal on the first tree's global routes, the
register-to-register paths go from -371.4 ps to -297.0 ps of WNS and from
-683.9 ns to -434.3 ns of TNS. The tree is thus worth about 75 ps of WNS
and a third of the TNS. The builder's own options made it worse, and so did
padding the early leaves with one BUFx2 for every 20 ps of shortfall
(``make top-tree-balance``, ``flow/veleta/trials/tree_balance.tcl``): the
spread grew from 198 to 272 ps, so each buffer added more than the 20 ps
that the script assumed, and a leaf's mean hides the spread of its gated
and ungated registers. A balancing pass needs the delay of each added stage
measured, and rounds. The latency grew by 30% from placement to global
route, unevenly per branch, so the tree has to be judged on global routes.

Return head in registers
------------------------

On the branch ``ret-head`` (commit ``e261897``) the bank keeps
``head_missed`` and one return request per lane in flops loaded from the
buffer's next state, four copies of ``read_pointer`` split the data mux,
and the return crossbar takes the requests. The proofs in
``formal/return_head`` show the bank and crossbar equal to the old ones by
k-induction (every input free, ``scan_en`` low), and the bench (12 runs, 12
B0 runs), the model tests, the mutant proofs and sign-off's function checks
pass unchanged. Synthesized alone at SS with no wire load, the cache's worst
arrival at ``ret_*`` falls from 422.7 ps to 329.4 ps, and at the data
cache's ``lost`` flags from 517.1 ps to 498.1 ps, where the page-hit path
now binds. It costs 36 flops in the four banks.

The branch, with the data bank grid of ``runs/top_ir_grid.rst`` as well,
was built from synthesis to global route (run ``top_ret_head``, in a
scratch folder, with the flow's tree and the lane's early views):

.. list-table::
   :header-rows: 1

   * - figure at SS
     - ``top_grt_incremental``
     - ``top_ret_head``
   * - setup WNS / TNS at placement (ideal clocks)
     - -75.0 ps / -3.44 ns
     - -43.2 ps / -0.56 ns
   * - setup at global route, before repair
     - -490.0 ps
     - -429.4 ps
   * - setup WNS / TNS at global route, after repair
     - -140.8 ps / -266.9 ns
     - -103.4 ps / -127.4 ns
   * - overflow, cells
     - 0, 80,220
     - 0, 78,491

The return path has left the top of the list. The worst endpoints at
global route are now the output stages' request rows and stored beats, the
data cache's ``access_line``, an offset bank's address and the lookup
queues' write pointers, all within 11 ps of each other (-92.6 to
-103.4 ps), which points at the tree again. The branch was not routed.

What was not done
-----------------

No tree or RTL change here has been routed, and the figures of this run are
at global route or from synthesis alone. The built top is unchanged by it.
