Top with the cfg_clk tree, the denser grid and more router passes
=================================================================

Run ``top_cfg_grid``: the top built again from its floorplan on the
netlist and the lane of run ``make_signoff``, with three changes:

- the ``cfg_clk`` gate's loads move to a copy of the gate before the clock
  gates are split (``flow/veleta/cfg_clock_gate.tcl``), so that the tree
  builder gives them a tree;
- the denser top grid of run ``top_ir`` (dense M8 and M9, M6 and M7 at a
  finer pitch over the lanes), committed before but not built through;
- the router's initial pass and five repair passes (``TOP_ROUTE_PASSES=5``,
  on 12 threads), where ``make_signoff`` ran the initial pass only.

It then went through the new ECO stage (threshold-voltage swap, see
``lane_eco.rst``) and the final stage. The stages up to routing ran in a
worktree of the project with the files of commit ``3ac3432`` and a build
folder of its own (its logs name that folder), and the build was then moved
into the project's build; the content stamps of every stage matched the
project's files there. The ECO and final stages ran in the project's build
at commit ``4231753``. The sign-off run is ``signoff_top3``; the lane's run
beside it is ``signoff_lane6``, on the lane of ``lane_vt_eco``.

Stages
------

Setup at SS; hold at FF unless named. From the stages' JSON files and logs
in ``build/veleta``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold
     - other
   * - placement
     - -95.8 ps / -17.2 ns
     - not timed
     - 69,149 cells, SLVT 10.9%, utilization 63.4%
   * - clock tree, repaired
     - -130.3 ps / -125.2 ns
     - +7.9 ps
     - latency 464.8 ps, skew 199.8 ps at SS; 76,004 cells
   * - global route
     - -327.5 ps / -370.4 ns
     - -50.2 ps
     - overflow 1,819 (2,174 in ``make_signoff``)
   * - repaired and routed again
     - -207.3 ps / -184.3 ns
     - -43.6 ps; -76.2 ps at SS
     - overflow 1,971 (1,629)
   * - detailed route
     - 
     - 
     - 39,562 violations after the initial pass, then 10,624, 9,910, 2,095,
       1,540 and 1,463 after the fifth repair pass; the stage took 108 min
   * - extracted, before the ECO
     - -274.8 ps
     - -47.5 ps; -79.0 ps at SS
     -
   * - ECO, final (extracted)
     - -228.5 ps / -59.3 ns
     - -47.5 ps; -79.0 ps at SS
     - 6,962 cells swapped to SLVT, SLVT 21.5%; latency 532.7 ps, skew
       240.4 ps at SS

The tree builder's list now holds ``cfg_clk_main``, its three splits and all
34 register-file clock gates behind them (715 nets in ``make_signoff``, 739
now).

The worst hold path at SS runs through the scan input of a data cache tail
register whose gated clock leaf net carries 97 ps of wire delay (292 ps of
slew at the pin); no cell swap reaches that. The top's flow has no hold
repair after the tree: on the tree database of ``top_freeze`` it had run 45
minutes without finishing its first iteration.

Overflow and routing
--------------------

The global router's overflow sits on M4 and M6, the horizontal layers,
between x = 150 and 210 um and y = 60 and 180 um: the two bank channels and
the band over the banks, where each channel takes the pins of two data banks
and two offset banks. After repair and the second global route it rose from
1,819 to 1,971 (it fell from 2,174 to 1,629 in ``make_signoff``). Routes that
the router took round that area made long nets: in ``make_signoff`` a data
cache tail register drove 62 fF at 802 ps of slew into the output stage.

A trial of a partial placement blockage (45%) over the bank area, in the
floorplan, ran beside this build and was stopped: its placement stage's
detailed placement had not finished after 21 minutes, where this build's
whole placement stage took 4 minutes. Why the legalizer stalled was not
found; the trial was not committed, and its global route was never reached.

Sign-off
--------

``signoff run signoff/veleta.toml -j 8`` (run ``signoff_top3``, about
98 minutes). Its summary lines::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  structure    7 of 7 items passed, 105 s
   PASS  bench        15 of 15 items passed, 116 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    4 of 4 items passed, 209 s
   PASS  placement    4 of 4 items passed, 233 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  grid         7 of 7 items passed, 500 s
   PASS  gatesim      24 of 24 items passed, 771 s
   PASS  equiv        6 of 6 items passed, 836 s
   PASS  rtl          6 of 6 items passed, 894 s
   PASS  mutants      2 of 2 items passed, 1188 s
   OPEN  lvs          6 of 7 items passed, 1687 s
   PASS  parasitics   3 of 3 items passed, 1809 s
   OPEN  electrical   3 of 13 items passed, 1809 s
   OPEN  slack        35 of 42 items passed, 1813 s
   PASS  corners      11 of 11 items passed, 1814 s
   PASS  power        3 of 3 items passed, 1906 s
   PASS  macros       15 of 15 items passed, 3208 s
   PASS  exceptions   3 of 3 items passed, 3276 s
   OPEN  clocks       11 of 16 items passed, 3278 s
   PASS  constrained  19 of 19 items passed, 3278 s
   PASS  sdc          20 of 20 items passed, 3280 s
   OPEN  drc          3 of 14 items passed, 3723 s
   FAIL  ir           2 of 3 items passed, 4050 s
   OPEN  routing      3 of 31 items passed, 5826 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       22 of 25 items passed, 0 s
   SIGNOFF FAIL veleta (not signed off): 21 passed; failed: ir; open: routing, drc, lvs, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

The lane's run ``signoff_lane6`` (about 27 minutes on four threads, beside
it) ended::

   SIGNOFF OPEN veleta_lane (not signed off): 22 passed; open: routing, ir, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Against ``signoff_top2`` (``make_signoff``):

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff_top2``
     - ``signoff_top3``
   * - setup at SS
     - -516.2 ps (5,078 of 28,985 endpoints)
     - -228.5 ps (1,226 of 28,986), from ``u_cache.u_bank2.read_pointer``
       to ``u_output3.request_row[7]``
   * - hold
     - -411.0 ps at SS, ``cfg_clk`` registers
     - -79.0 ps at SS (285 endpoints), -40.9 ps at TT, -47.5 ps at FF
   * - clock slew at TT
     - 591.7 ps, 258 pins
     - 190.1 ps at a data cache tail register, 67 pins
   * - port skew on ``clk`` / ``cfg_clk`` at SS
     - 113.0 / 227.8 ps
     - 112.9 ps (``clk_phase_q`` early) / passes
   * - slew pins at SS
     - 1,107
     - 672, and 5 capacitance pins
   * - LVS shorts
     - 2,228
     - 126
   * - DRC markers in 208 windows
     - 2,667 of 12 rules
     - 283 of 11 rules, 24 of them M9.W.5 (M9 straps 10 um wide, the rule
       allows 2 um)
   * - router violations
     - 30,466
     - 1,505, 1,499 of them over and between the banks
   * - IR drop
     - 7.82% VDD, 9.92% VSS
     - 1.55% VDD, 2.03% VSS: passes the top's 2.5%

Own checks on this build: ``make check-scan`` passes on both final netlists
(4 lane chains with 6,378 flops; 8 top chains through the lanes with 38,523),
``make check-x-reset`` passes, and ``scripts/check_floorplan.py`` passes on
the lane's globally placed and final databases and the top's final database (spares
2.36% and 2.32%, farthest cell 17.0 and 24.8 um, channels 9.98 um, aspect
1.301). ``make check-flat-timing`` on ``signoff_lane6`` and ``signoff_top3``
fails on setup -228.5 ps and hold -79.0 ps at slow and hold -47.5 ps at fast;
across the lane boundary it reads setup -166.8 ps and hold +15.7 ps at slow
and hold -7.7 ps at fast. Its B0 margin is 170.3 ps in each of the four lane
copies, which passes. Its planted case (the core clock cut to 700 ps, ``make
test-check-flat-timing``) failed on setup and on the B0 margin (-72.7 ps in
each lane copy), as it must. ``make check-ir-split`` passes: 2.00% on VDD and
2.67% on VSS, lane and top together, under 3%.

The ``veleta:ir`` pending row has been removed, since nothing fails under it.
