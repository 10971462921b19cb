Implementation runs
===================

veleta-lmg is built at two levels: the lane partition ``veleta_lane``, which is
hardened once and placed four times, and the top ``veleta``, which places the
four lanes from their abstract and Liberty views. Each level is synthesized by
ORFS at the slow corner and then goes through our own OpenROAD stages:
floorplan, power grid, global placement with spares and scan chains, and
repair with detailed placement.

Timing below is setup at SS (0.63 V, 100 C), 5% OCV, 10% on the SRAM views
and 30 ps of uncertainty: with ideal clocks and placement parasitics up to
placement, propagated clocks after the tree, global-route parasitics at
global route, and extracted parasitics where a row says so. Every figure
through an SRAM is an estimate, because the SRAM views are typical only.
Figures of the top rest on the lane's abstract and Liberty views, which are
estimates of the lane too. The full sign-off run of the lane is recorded in
``signoff_lane.rst``.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - ``lane_synthesis_memories``
     - synthesis, failed
     - no netlist
     - no netlist
     - not run
     - not run
     - not run
     - no netlist
   * - ``lane_placement``
     - detailed placement
     - -0.063
     - -10.83
     - not run
     - not run
     - not run
     - 6,956
   * - ``top_synthesis``
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 7,956
   * - ``top_placement``
     - detailed placement
     - -0.154
     - -25.40
     - not run
     - not run
     - not run
     - 10,704
   * - ``rebuild_depth21`` lane
     - detailed placement
     - +0.002
     - 0.00
     - not run
     - not run
     - not run
     - 4,968
   * - ``rebuild_depth21`` top
     - detailed placement
     - -0.100
     - -102.31
     - not run
     - not run
     - not run
     - 10,053
   * - ``rebuild_depth21`` top, registered write response
     - detailed placement
     - -0.069
     - -49.72
     - not run
     - not run
     - not run
     - 9,947
   * - ``top_density`` top, offsets in carry-save form, density 0.45
     - detailed placement
     - -0.091
     - -72.27
     - not run
     - not run
     - not run
     - 10,040
   * - ``top_density`` top, density 0.62
     - detailed placement
     - -0.011
     - -0.04
     - not run
     - not run
     - not run
     - 9,661
   * - ``lane_clock_tree`` lane, output register on a clock gate
     - clock tree, repaired
     - -0.145
     - -3.52
     - +6.7 ps at FF
     - 0 at global route
     - 19,827 after the first pass (stopped)
     - 5,340
   * - ``lane_clock_tree`` lane, output register on a data enable
     - clock tree, repaired
     - -0.003
     - -0.005
     - -1.0 ps at FF
     - not run
     - not run
     - 5,436
   * - ``lane_route`` lane
     - detailed route, first pass
     - -0.017 (global route)
     - -0.65 (global route)
     - +7.7 ps at FF (global route)
     - 0
     - 18,871 after the first pass
     - not kept
   * - ``top_clock_tree`` top, placed lane views
     - clock tree, repaired
     - -0.799
     - -2,531.66
     - -223 ps at SS
     - not run
     - not run
     - 11,089
   * - ``lane_density`` lane, density 0.60
     - global route, repaired
     - -0.137
     - -2.23
     - +8.6 ps at SS
     - 0
     - not run
     - 5,328 (after the tree)
   * - ``lane_route2`` lane
     - GDS and views, two router passes
     - -0.152 (extracted)
     - -6.98
     - +3.7 ps at FF
     - 0
     - 5,366 (router); 141 in the deck's windows
     - 5,350
   * - ``top_tree_views`` top, lane views after the lane's tree
     - clock tree, repaired
     - -0.116
     - -212.63
     - +9.5 ps at FF
     - not run
     - not run
     - 11,343 (73,322 cells)
   * - ``top_route`` top, lane views after the lane's tree
     - GDS, one router pass
     - -0.422 (extracted)
     - -1,136.40
     - -115 ps at FF
     - 5,152
     - 60,900 (router)
     - 11,343
   * - ``lane_freeze`` lane, frozen RTL
     - GDS, two router passes
     - -0.075 (extracted)
     - -2.55
     - -8.5 ps at FF
     - 0
     - 3,861 (router)
     - 5,300
   * - ``top_freeze`` top, frozen RTL, 40 um south band
     - GDS, one router pass
     - -0.555 (extracted)
     - -1,013.37
     - -139 ps at FF
     - 2,047
     - 42,828 (router)
     - 12,425
   * - ``make_signoff`` lane, clean build, fixed pins
     - GDS, five router passes
     - -0.050 (extracted)
     - -1.86
     - +1.9 ps at FF
     - 0
     - 678 (router)
     - 5,332
   * - ``make_signoff`` top, clean build, early lane views
     - GDS, one router pass
     - -0.516 (extracted)
     - -600.40
     - -75 ps at FF
     - 1,629
     - 33,022 (router)
     - 12,181
   * - ``lane_eco`` lane ECO on ``make_signoff``
     - repaired, detailed route stopped (DRT-1231)
     - -0.002 (estimated)
     - not timed
     - +6.3 ps at FF
     - not run
     - not routed
     - 5,332
   * - ``lane_vt_eco`` lane ECO by SLVT swap on ``make_signoff``, sign-off ``signoff_lane5`` and ``signoff_lane6``
     - GDS, 510 cells swapped, no routing change
     - -0.013 (sign-off)
     - -0.36
     - +1.9 ps at FF
     - 0
     - 479 (sign-off)
     - 5,332
   * - ``top_cfg_grid`` top with the ``cfg_clk`` tree, the denser grid, six router passes and the ECO stage, sign-off ``signoff_top3``
     - GDS, six router passes, 6,962 cells swapped
     - -0.228 (sign-off)
     - -59.23
     - -79.0 ps at SS, -47.5 ps at FF
     - 1,971
     - 1,463 (router)
     - 12,208
   * - ``top_bank_gap`` top with a 10 um gap between the middle data banks and 2 um M9 straps, sign-off ``signoff_top4``
     - GDS, six router passes, 7,825 cells swapped
     - -0.214 (sign-off)
     - -131.43
     - -75.7 ps at SS, -84.5 ps at FF
     - 1,227
     - 731 (sign-off)
     - 12,269
   * - ``top_gate_split`` top with clock gates cut by location and driving their registers directly, sign-off ``signoff_top5``
     - GDS, six router passes, 8,625 cells swapped
     - -0.112 (sign-off)
     - -39.97
     - -20.8 ps at SS, -43.4 ps at FF
     - 1,238
     - 608 (sign-off)
     - 11,889
   * - ``top_bank_m6`` global-route trials on the placed top of this netlist (``runs/top_bank_m6.rst``)
     - placement, global route only
     - -0.074 (placement)
     - -3.66
     - not timed
     - 528 as built, 0 with the banks' M6 at 21.6 um and 40 passes
     - not routed
     - not read
   * - ``top_bank_m6`` build on the new grid, lane views of ``lane_tree_split`` (``runs/top_bank_m6.rst``)
     - route stage, stopped in its hold repair after the setup repair
     - -0.147 (global route)
     - -302.5
     - -50.5 ps at FF before repair
     - 0 (first global route)
     - not routed
     - not read
   * - ``top_grt_rebuild`` top from global placement on the current lane's early views, no hold repair at global route (``runs/top_grt_rebuild.rst``)
     - route stage's global route
     - -0.426 (global route; -0.148 after repair, before the route was made again)
     - -620.6
     - -70.7 ps at FF
     - 0
     - not routed
     - 12,290
   * - ``lane_tree_split`` lane from synthesis with the shared tree stage, sign-off ``signoff_lane7`` (``runs/lane_tree_split.rst``)
     - GDS, four router passes to zero, 428 cells swapped
     - +0.007 (sign-off)
     - 0
     - -2.7 ps at FF, one endpoint
     - 0
     - 0 (sign-off)
     - 5,613
   * - ``lane_fanout_hold`` lane from its tree stage with the enable nets' fanout bounded and 20 ps more hold margin at the SRAMs, sign-off ``signoff_lane8`` (``runs/lane_fanout_hold.rst``)
     - GDS, eight router passes to zero, 460 cells swapped
     - +0.002 (sign-off)
     - 0
     - +7.2 ps at FF
     - 0
     - 0 (sign-off)
     - 5,605
   * - ``lane_eco_electrical`` lane from its ECO stage with the electrical repair on the routed database, sign-off ``signoff_lane9``, SIGNOFF PASS (``runs/lane_eco_electrical.rst``)
     - GDS, 3 buffers on 6 nets routed again, 345 cells swapped
     - +0.002 (sign-off)
     - 0
     - +7.2 ps at FF
     - 0
     - 0 (sign-off)
     - 5,605
   * - ``b0_lane`` B0 lane by the ECO script on the lane of ``lane_eco_electrical``, sign-off ``signoff_lane_b0_1`` (``runs/b0_lane.rst``)
     - GDS, 26 spare gates, 60 nets routed again
     - -0.122 (sign-off)
     - -14.93
     - +7.2 ps at FF
     - 0
     - 0 (sign-off)
     - 5,605
   * - ``top_grt_incremental`` top from its tree database with the global route stage keeping its repaired routes (``runs/top_grt_incremental.rst``)
     - GDS; detailed route 2 violations after 20 passes, 109 after the ECO stage's route of 2,329 nets, 11,267 cells swapped
     - -0.149 (ECO stage, extracted; -0.141 at global route)
     - -106.7
     - +0.1 ps at FF
     - 0
     - 109 (router)
     - 12,402
   * - ``top_eco_repair`` top of ``top_grt_incremental`` from its ECO stage with the one-corner repair and the open-net route, sign-off ``signoff_top8`` (``runs/top_eco_repair.rst``)
     - GDS; 72 + 218 cells added or resized, 95 open nets routed on box guides
     - -0.149 (sign-off)
     - -107.4
     - -42.4 ps at FF
     - 0
     - 6 (router), 8 LVS shorts
     - 12,428
   * - ``b0_top`` B0 top by the ECO script on the top of ``top_eco_repair``, sign-off ``signoff_top_b0_3`` killed for memory after 17 checks (``runs/b0_top.rst``)
     - GDS, 20 spare gates and one spare flop
     - -0.149 (sign-off)
     - -107.5
     - -42.4 ps at FF
     - 0
     - 0 (ECO route)
     - 12,428
   * - ``b0_lane_remap`` B0 lane by the remapped ECO script on the lane of ``lane_eco_electrical``, sign-off ``signoff_lane_b0_4``, SIGNOFF PASS (``runs/b0_lane.rst``)
     - GDS, 23 spare gates, 56 nets routed again
     - +0.002 (sign-off)
     - 0
     - +7.2 ps at FF
     - 0
     - 0 (sign-off)
     - 5,605
   * - ``top_eco_guides`` top of ``top_grt_incremental`` from its ECO stage with kept guides, slow session first, sign-off ``signoff_top9`` (``runs/top_eco_guides.rst``)
     - GDS; 227 + 134 cells added or resized, 29 reported nets routed again
     - -0.152 (sign-off)
     - -107.1
     - met at SS, TT and FF
     - 0
     - 4 (router), 1 LVS short
     - 12,433
   * - ``top_ret_head`` top from synthesis with the registered return head and the data bank grid of ``top_ir_grid``, in a scratch folder (``runs/top_setup_causes.rst``)
     - global route
     - -0.103
     - -127.4
     - -64.6 ps at SS (before the ECO stage's hold repair)
     - 0
     - not run
     - 12,040
   * - ``top_setup_causes`` tree trials from the placed top of ``top_grt_incremental``, global routes without repair (``runs/top_setup_causes.rst``)
     - global route
     - -0.371 (the flow's tree), -0.445 (buffered tree), -0.522 (padded leaves)
     - -728.8, -1,034.1, -1,146.9
     - not judged
     - not read
     - not run
     - not read
   * - ``lane_rebuild`` lane from synthesis on a new machine, ``make lane THREADS=8``, sign-off ``signoff_lane11`` SIGNOFF PASS; its B0 lane ``signoff_lane_b0_5`` SIGNOFF PASS (``runs/top_ret_grid.rst``)
     - GDS
     - +0.002 (sign-off)
     - 0
     - +7.2 ps at FF
     - 0
     - 0 (sign-off)
     - 5,605
   * - ``top_grid_base`` top from synthesis with the pointer-read return buffer and the new data bank grid, in a scratch folder (``runs/top_ret_grid.rst``)
     - global route
     - -0.120
     - -238.9
     - -63.9 ps at FF (before the ECO stage)
     - 0
     - not run
     - 12,236
   * - ``top_ret_grid`` top from synthesis with the registered return head and the new data bank grid, ``make top THREADS=10`` (``runs/top_ret_grid.rst``); at global route -0.113 / -162.0
     - GDS, sign-off ``signoff_top10``
     - -0.213 (sign-off)
     - -70.0
     - met at SS, TT and FF (sign-off)
     - 0
     - 0 (sign-off), LVS and IR drop pass
     - 12,426

Sizes
-----

The lane outline follows from its first synthesis. Its cells cover 5,582 um2
and its four SRAMs 1,264 um2, so at 54% utilization the core needs
12,678 um2. With a width to height ratio of 0.9 that is 107.136 x 118.800 um,
rounded up to 0.432 um in x and 2.16 um in y so that its edges fall on sites,
rows and the M4 and M5 tracks. A 2.16 um margin gives a die of
111.456 x 123.120 um.

The top is then 2 x 123.120 + 10 + 20 + 8 = 284.24 um high, rounded up to
285.120 um, and 1.3 times that wide, 370.656 um. The spine is what the lanes
leave: 370.656 - 2 x 111.456 - 16 = 131.744 um, enough for the two facing
pairs of data banks (4 x 16.72 + 2 x 20 = 106.88 um).

The lane RTL has shrunk since these runs. Its latest synthesis, in a CI run
that stopped at global placement, gave 27,716 cells and 4,108 um2, so the same
formulas give a lane core of 95.040 x 105.840 um and a lane die of
99.360 x 110.160 um. The figures above belong to the runs in the table.

The figures above are from the first synthesis at PENDING_DEPTH 32. The
same rule at depth 21 (run ``rebuild_depth21``) gives 4,107.6 um2 of cells,
a core of 95.040 x 105.840 um, a lane die of 99.360 x 110.160 um and a top of
336.960 x 259.200 um with a 122.240 um spine.

At RTL freeze the lane's die is 99.792 x 110.160 um (core 95.472 x
105.840 um, run ``lane_freeze``). The top's south band went from 20 to
40 um, since its logic is three times the planned size, which gives a top of
362.448 x 278.640 um with a 146.864 um spine (run ``top_freeze``).

The lane's port budgets are its own. Ports that meet a register at the top
get 380 ps, as at the top's ports. The row-ID link reaches the lane
unregistered from the west ports, over a lane and the spine, so its lane
budget is 600 ps, which is the top's 380 ps plus 220 ps for the port buffer
and that wire.

Commands
--------

``make lane`` builds the lane to its views and ``make top`` the top to its
GDS. Each stage also has its own target (``lane-synth``,
``lane-floorplan``, ``lane-pdn``, ``lane-global``, ``lane-place``,
``lane-views``, and ``top-`` likewise), and runs again only when the content
of one of its inputs changes. ``make pictures`` draws the placed levels into
``runs/``. ``make ci`` is what CI runs: the lane through global placement with
its checks, ``signoff --early`` on both levels, ``scripts/check_floorplan.py``
and its planted failure, and the sign-off design and bench checks.
