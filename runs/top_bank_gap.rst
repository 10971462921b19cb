Top with a gap between the middle data banks and 2 um M9 straps
================================================================

Run ``top_bank_gap``: the top built again from its floorplan at commit
``e3c227c`` in the project's build, on the netlist and lane of the earlier
runs (the lane of ``lane_vt_eco``, unchanged; its content stamps matched), with
``make top-final LANE_ROUTE_PASSES=4 TOP_ROUTE_PASSES=5 THREADS=12``. Two
changes against run ``top_cfg_grid``:

- **Data banks.** The two middle data banks stood back to back, 33 um of
  macro that blocks M1 to M4, so that only M6 crossed them; the global
  router's overflow sat over them and in the pocket between their offset
  banks. They now stand 10 um apart, and the two bank channels are 15 um wide
  instead of 20 (``flow/veleta/floorplan.tcl``). The pairs keep their
  106.88 um.
- **M9.** The 10 um M9 straps of the denser grid broke the deck's 2 um width
  rule (M9.W.5, 24 markers in ``signoff_top3``). M9 now runs 2 um straps 1 um
  apart, VDD and VSS alternating at a 6 um pitch, and each bump feeds every
  strap of its net under its 16 um pad (``flow/veleta/pdn.tcl``; the points
  in ``signoff/veleta.toml`` are the ones it writes).

Trials before the build
-----------------------

From the netlist and lane views of ``top_cfg_grid``, in scratch folders, each
variant went through floorplan, grid, global placement and placement, then one
global route with the route stage's layer adjustments and five extra passes
(no repair, no tree):

.. list-table::
   :header-rows: 1

   * - bank arrangement
     - overflow
     - setup at placement
   * - two facing pairs, 20 um channels (``top_cfg_grid``)
     - 1,751 (789 on M4, 927 on M6)
     - -95.8 ps / -17.2 ns
   * - two facing pairs, 15 um channels, 10 um between the pairs (kept)
     - 1,061 (395 on M4, 650 on M6)
     - -66.3 ps / -2.87 ns
   * - one bank a channel, five 16 um gaps, all pins west
     - 1,053 (357 on M4, 684 on M6)
     - -104.2 ps / -28.4 ns

No other arrangement was tried. For the grid, the new M9 straps and their
vias were put into a scratch copy of the routed top of ``top_cfg_grid`` in
place of the old ones, and ``signoff run --only ir`` read 1.90% on VSS there
(2.03% in ``signoff_top3``). Its VDD figure was not obtained: that copy
lacked the M8 extensions that the new grid draws to the last strap at the
east edge, so VDD was not in one piece. The build's own grid stage found
both nets in one piece.

Stages
------

Setup at SS; hold at FF unless named. From the stages' JSON files, reports
and logs in ``build/veleta``; the figures of ``top_cfg_grid`` are in
parentheses.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold
     - other
   * - placement
     - -66.3 ps / -2.9 ns (-95.8 / -17.2)
     - not timed
     - 69,414 cells, SLVT 10.5%, utilization 63.4%
   * - clock tree, repaired
     - -130.6 ps / -119.5 ns (-130.3 / -125.2)
     - +6.8 ps; +11.6 ps at SS
     - latency 467.6 ps, skew 273.1 ps at SS (199.8); 76,792 cells
   * - global route
     - -294.2 ps / -540.4 ns (-327.5 / -370.4)
     - -53.2 ps
     - overflow 1,264 (1,819)
   * - repaired and routed again
     - -208.1 ps / -368.8 ns (-207.3 / -184.3)
     - -71.0 ps; -49.5 ps at SS
     - overflow 1,227 (1,971)
   * - detailed route
     -
     -
     - 37,774 violations after the initial pass, then 9,539, 8,006, 1,265,
       796 and 728 after the fifth repair pass (1,463); the stage took
       122 minutes on 12 threads
   * - extracted, before the ECO
     - -360.2 ps (-274.8)
     - -84.5 ps; -75.7 ps at SS
     -
   * - ECO, final (extracted)
     - -214.3 ps / -131.2 ns (-228.5 / -59.3)
     - -84.5 ps; -75.7 ps at SS
     - 7,825 cells swapped to SLVT, SLVT 21.9%; latency 551.7 ps, skew
       319.1 ps at SS (240.4)

The gap halved the router's violations and took a third off the overflow,
but timing did not follow. The worst path at global route after repair runs
from a data cache tail register, clocked at 665 ps behind its gated branch,
to an output-stage byte register clocked at 418 ps: the launching clock
comes 247 ps after the capturing one, more than the whole 208 ps miss. The tree's latencies at the tree stage
already spread from 319 ps (a data bank's clock pin) to 679 ps (an output
register behind its gate), which the ECO stage's cell swaps cannot reach.
The same tree spread costs hold at FF, where it grew from -47.5 to -84.5 ps.

Sign-off
--------

``signoff run signoff/veleta.toml -j 8 --record`` (run ``signoff_top4``,
97 minutes, beside a CI run on a clean clone for its first 24 minutes). A
first start without ``--record`` was stopped after a minute and started
again with it. Its summary lines::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 60 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  structure    7 of 7 items passed, 117 s
   PASS  bench        15 of 15 items passed, 122 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 231 s
   PASS  crossings    4 of 4 items passed, 236 s
   PASS  equiv        6 of 6 items passed, 364 s
   PASS  placement    4 of 4 items passed, 536 s
   PASS  gatesim      24 of 24 items passed, 786 s
   PASS  rtl          6 of 6 items passed, 834 s
   PASS  mutants      2 of 2 items passed, 1245 s
   OPEN  lvs          6 of 7 items passed, 1490 s
   PASS  power        3 of 3 items passed, 1749 s
   PASS  grid         7 of 7 items passed, 1936 s
   PASS  parasitics   3 of 3 items passed, 2300 s
   OPEN  electrical   1 of 13 items passed, 2301 s
   OPEN  slack        34 of 42 items passed, 2310 s
   PASS  corners      11 of 11 items passed, 2311 s
   PASS  ir           2 of 2 items passed, 2782 s
   PASS  macros       15 of 15 items passed, 3920 s
   OPEN  drc          3 of 13 items passed, 4051 s
   PASS  exceptions   3 of 3 items passed, 4267 s
   OPEN  clocks       11 of 16 items passed, 4268 s
   PASS  constrained  19 of 19 items passed, 4268 s
   PASS  sdc          20 of 20 items passed, 4270 s
   OPEN  routing      3 of 27 items passed, 5786 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL veleta (not signed off): 22 passed; failed: record; open: routing, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The one failed check, ``record``, failed because ``--record`` wrote this
run's figures to ``runs/signoff.csv``, so nothing failed any more under the
pending row ``veleta:record`` (the wire length that the previous record
lacked); the row has been removed. The lane's run is still ``signoff_lane6``,
since the lane did not change.

Against ``signoff_top3`` (``top_cfg_grid``):

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff_top3``
     - ``signoff_top4``
   * - setup at SS
     - -228.5 ps (1,226 of 28,986 endpoints, -59.2 ns)
     - -214.3 ps (2,459 of 28,980, -131.4 ns), from
       ``u_cache.u_bank1.g_entry[0].stored_info[37]`` to
       ``u_lane3/ret_tag[0]``; -51.7 ps at TT
   * - hold
     - -79.0 ps at SS, -40.9 ps at TT, -47.5 ps at FF
     - -75.7 ps at SS (241 endpoints), -72.6 ps at TT, -84.5 ps at FF
       (732), from ``u_cache.u_bank1.xbar_code[22]`` to
       ``u_cache.u_fill.issue_number[16]``
   * - clock slew at TT
     - 190.1 ps, 67 pins
     - 196.7 ps, 104 pins
   * - port skew on ``clk`` at SS
     - 112.9 ps
     - 134.0 ps (``u_output0.ofs_keep[1]`` late), 82 of 904 port registers
       over 47.2 ps
   * - slew pins at SS
     - 672 (worst 470 ps), 5 capacitance pins
     - 400 (worst 982 ps at ``_55574_/B``), 9 capacitance pins (worst
       67.2 fF on a data cache tail register's output)
   * - LVS shorts
     - 126
     - 78
   * - DRC markers in 208 windows
     - 283 of 11 rules, 24 of them M9.W.5
     - 112 of 10 rules, none on M9
   * - router violations (sign-off's count)
     - 1,505
     - 731, 688 of them at x = 150 to 170 um by the pin edges of the second
       data bank and its offset bank
   * - IR drop (VDD / VSS)
     - 1.55% / 2.03%
     - 1.86% / 2.24%, within the top's 2.5%
   * - wire length
     - 1,151,000 um (not recorded)
     - 1,151,760 um, recorded

The gap did what the trial said of the routes: half the router violations,
and fewer DRC markers (112 from 283) and LVS shorts (78 from 126). Timing did not improve, because
its misses come from the tree (see the stage table), and the IR drop rose by
0.2 to 0.3 points with the thinner M9, still within the limit.

Own checks on this build
------------------------

- ``scripts/check_floorplan.py`` on the top's final database (as ``make
  check-floorplan-top`` runs it) fails on spare reach: 2678 items pass and 7
  fail. Cells in the new gap between the middle data banks, at x = 178 um and
  y = 84 to 86 um, lie 30.5 to 31.3 um from the nearest spare of each of the
  seven types, over 25 um; the nearest clusters stand in the bank channels.
  By the arithmetic of the cluster grid in ``flow/spares.tcl`` (worked out,
  not traced in a run), the grid point that falls on the second data bank
  moves west into the first bank channel, within 12 um of the first bank's
  point, and is dropped as crowded. Spares are 2.26% of cell area, the lane
  channels 9.98 um and the aspect 1.301, which pass. The miss is listed in
  ``signoff/pending`` as ``check-floorplan-top``.
- ``scripts/scan_shift/check_scan.py veleta`` (``make check-scan-top``)
  passes on the final netlist: 8 chains through the lanes with 38,517 flops.
  The lane's chains did not change and were not run again.
- ``make check-ir-split`` passes: 2.313% on VDD and 2.891% on VSS, lane and
  top together, under 3%.
- ``make check-x-reset`` was not run again: it simulates the RTL, which did
  not change.
- ``make check-flat-timing`` on ``signoff_lane6`` and ``signoff_top4`` fails,
  as the sign-off runs do: setup -246.5 ps and hold -75.7 ps at slow, hold
  -84.5 ps at fast. Across the lane boundary it reads setup -246.5 ps and
  hold -13.0 ps at slow and hold -24.5 ps at fast (-166.8, +15.7 and -7.7 ps
  on ``signoff_top3``). Every loaded net had parasitics. The B0 probe-path
  margin is 170.3 ps in each of the four lane copies, which passes.
