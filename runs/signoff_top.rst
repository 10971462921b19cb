Top sign-off, first full run
============================

Run ``signoff_top``: ``signoff run signoff/veleta.toml -j 8 --record --out
build/signoff/veleta`` at commit ``da102ad`` on the top of run
``top_freeze`` (its database, GDS and final netlist, with the routed lane's
views and GDS of run ``lane_freeze``). It took 73 minutes, most of them in the
DRC windows and the routing check, and wrote the top's figures to
``runs/signoff.csv``. The verdict is SIGNOFF FAIL.

The checks, as printed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  bench        14 of 14 items passed, 100 s
   FAIL  structure    7 of 8 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 208 s
   PASS  crossings    4 of 4 items passed, 211 s
   PASS  grid         7 of 7 items passed, 418 s
   FAIL  gatesim      22 of 23 items passed, 667 s
   FAIL  equiv        5 of 6 items passed, 933 s
   PASS  mutants      2 of 2 items passed, 1004 s
   PASS  placement    4 of 4 items passed, 1356 s
   FAIL  rtl          5 of 6 items passed, 1532 s
   FAIL  parasitics   0 of 3 items passed, 1658 s
   FAIL  electrical   1 of 13 items passed, 1660 s
   OPEN  slack        30 of 42 items passed, 1663 s
   PASS  corners      11 of 11 items passed, 1664 s
   OPEN  lvs          5 of 7 items passed, 1692 s
   PASS  power        3 of 3 items passed, 1926 s
   OPEN  macros       14 of 15 items passed, 3003 s
   PASS  exceptions   3 of 3 items passed, 3029 s
   FAIL  constrained  19 of 20 items passed, 3030 s
   FAIL  clocks       9 of 16 items passed, 3030 s
   PASS  sdc          20 of 20 items passed, 3032 s
   OPEN  ir           0 of 2 items passed, 3202 s
   OPEN  drc          3 of 22 items passed, 3435 s
   OPEN  routing      2 of 43 items passed, 4354 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL veleta (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure, parasitics, clocks, electrical, constrained

Reading the failures
--------------------

- ``structure``, ``gatesim`` and ``constrained`` fail only on their pending
  rows, which the run asked to remove: the constant AXI fields and register
  address bits are now listed under ``[[allow]]``, the scan-out ties are gone,
  and the 5-bit tag leaves no flop without an arc. The rows are removed.
- ``equiv`` and ``rtl`` found 16 of 1,984 macro inputs different, the lanes'
  ``scan_in`` pins, which stitching moves from their ties to the chains. They
  reach only SI pins inside the lane, so ``[[inserted]]`` now holds them at 0
  for the comparison. With that, ``--only equiv`` and ``--only rtl`` pass
  (runs in ``build/signoff/veleta.equiv`` and ``veleta.rtl``).
- ``parasitics``, ``lvs`` and ``routing``: 2,616 nets open at the lane pins.
  The lane's pins moved between the early views that the top was routed on
  and the routed lane (see ``top_freeze``). Besides, 4,037 shorts in LVS and
  43,913 router violations from the single router pass.
- ``slack``: setup -555.0 ps at SS on 5,737 of 28,995 endpoints, from a cache
  bank's entry to the data cache's ``access_valid``; hold -256.8 ps at SS and
  -151.2 ps at FF on ``cfg_clk`` register paths through SI, which the flow
  leaves to sign-off (``VELETA_TWO_CORNERS``).
- ``clocks``: clock slew 355.7 ps at TT (552 of 13,570 pins over 60 ps), port
  skew 109.7 ps on ``clk`` and 139.8 ps on ``cfg_clk``. Extracted latency is
  797 ps with 383 ps of skew.
- ``electrical``: 1,245 pins over the slew limit at SS, 37 over their
  capacitance limit; the top is not repaired after global routing.
- ``macros``: the database keeps the early lane abstract as a second library
  beside the routed one that its instances use, and the check compares the
  early one (667 details, the pin positions among them).
- ``ir``: 7.82% on VDD and 9.90% on VSS at ``u_lane1`` against the top's
  2.5%. Not diagnosed yet.
- ``drc``: 3,137 markers in the 208 windows that the deck ran, 837 of them
  M4 bends, from the unfinished routing.
- ``levels``: the lane's own run is OPEN, and its RTL changed after that
  run (the per-way recoding before freeze); the lane is being run again.

Passed: lock, size (55,637 synthesized cells), design, bench, coverage,
crossings, grid, mutants, placement, corners, power (261.8 mW), exceptions,
sdc and goals.

Our own checks on the same top
------------------------------

- Scan shift through every chain of the final netlist, lanes included
  (``scripts/scan_shift/check_scan.py veleta --netlist build/veleta/6_final.v
  --lane-netlist build/veleta_lane/6_final.v``): SCAN PASS, 8 chains, 38,395
  flops, 108 s.
- ``scripts/check_floorplan.py`` on the final database: 2,685 checks pass;
  spares 2.28% of cell area, the farthest cell 24.5 um from a spare of its
  type; channels 9.98 um; aspect 1.301.
- ``make check-flat-timing`` on both levels' runs fails, as it must here:
  1,040 drivers of loaded nets have no parasitics (the open nets), setup
  -555.0 ps and hold -256.8 ps at slow, hold -151.2 ps at fast. Across the
  lane boundary the worst setup is -418.7 ps, from a cache bank into a lane's
  pending table, and the worst hold -99.2 ps, from a lane's ``out_data`` into
  the output stage's input register.
