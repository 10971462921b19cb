Top clock tree, first tries
===========================

The top's first clock trees were built on the placement of run
``top_density`` with ``flow/cts.tcl``, in scratch folders, against the lane's
views from its placed database (the routed lane was not ready). Each try was
stopped after the tree or after its repair; none was routed.

The stock tree builder balanced the register tree against its estimate of
the gated branches and padded it with 406 delay buffers in one chain,
30 of them in series on the way to every register::

   [INFO CTS-0036]  inserted 406 delay buffers
   0.0   clock clk (rise edge)
   ...  delaybuf_376_clk/Y ... delaybuf_405_clk/Y (BUFx16f_ASAP7_75t_L)   737.2
   970.2 ^ u_control.run[2]$_SDFF_PN0_/CLK

The registers then sat at 900 ps on average at SS. With ``cfg_clk`` taken out
of the SDC during the build and the cfg gate left whole, the builder crashed
(signal 11) the first time and padded again (683 delay buffers, 940 ps) the
second time, so ``cfg_clk`` is not the cause. With ``-no_insertion_delay`` the
registers sit at 320 to 510 ps, but the cfg registers reach 900 ps.

.. list-table::
   :header-rows: 1

   * - tree
     - delay buffers
     - mean latency at SS (ps)
     - register latency spread at SS (ps)
   * - stock, cfg gate split
     - 416
     - 908
     - 802 to 1011
   * - cfg_clk deleted during the build, cfg gate whole
     - 683
     - 940
     - 877 to 1074
   * - ``-no_insertion_delay``, cfg gate split
     - none
     - 416
     - 321 to 902
   * - ``-no_insertion_delay``, cfg_clk deleted during the build
     - none
     - 484
     - skew 176 (as ``flow/figures.tcl`` reports it)

The last tree, the one that ``flow/cts.tcl`` now builds at the top, was taken
through repair: setup -799 ps and hold -223 ps at SS, with 25,946 buffers.
Its worst paths are not a fault of the tree alone. The lane views from the
placed lane give the lane clock pin 1,038 fF, the load of every clock pin in
the lane before its own tree, so each lane clock buffer has 1,324 ps of slew
and every path out of a lane starts 850 ps late::

   1 1038.62 1323.89  616.81  717.01 ^ u_lane2_clock_buffer/Y (BUFx12f_ASAP7_75t_L)
              1366.58  136.74  853.74 ^ u_lane2/clk (veleta_lane)

The views from the routed lane carry only the lane's root buffer on that pin,
so the top's tree must be built again on them before its figures mean
anything.

The builder treats the 619 clock gates as macro sinks and clustered them in
groups of four over up to 220 um. Limiting that to groups of eight within
40 um (``-macro_clustering_size 8 -macro_clustering_max_diameter 40``) still
gave 596 delay buffers and 900 ps, so the clustering is not the cause either.
Which gated branch drives the padding is not known yet; the next step is to
report the builder's insertion-delay estimate for each gate.
