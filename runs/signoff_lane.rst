Lane sign-off, first full run
=============================

Run ``signoff_lane``: ``signoff run signoff/veleta_lane.toml -j 6 --out
build/signoff/veleta_lane`` at commit 211acf5, on the routed lane of run
``lane_route2`` (its database, GDS and final netlist) and the lane RTL. It
took 24 minutes. The verdict is SIGNOFF FAIL. The pending list at the time
of the run still carried the earlier rows, so some items show as failed
rather than open; ``signoff/pending`` now lists every miss below with its
figure, except the IR row, which the run asked to remove (the lane's drop
is 0.47% against its 0.5%).

The checks, as printed::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 45 s
   FAIL  structure    5 of 7 items passed, 48 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 65 s
   OPEN  lvs          6 of 7 items passed, 214 s
   PASS  parasitics   3 of 3 items passed, 417 s
   FAIL  electrical   0 of 13 items passed, 418 s
   OPEN  slack        35 of 36 items passed, 419 s
   PASS  corners      11 of 11 items passed, 419 s
   PASS  crossings    2 of 2 items passed, 620 s
   PASS  macros       11 of 11 items passed, 799 s
   PASS  coverage     3 of 3 items passed, 882 s
   FAIL  equiv        5 of 6 items passed, 905 s
   OPEN  routing      3 of 26 items passed, 1014 s
   PASS  bench        14 of 14 items passed, 1018 s
   PASS  power        3 of 3 items passed, 1133 s
   PASS  exceptions   3 of 3 items passed, 1217 s
   PASS  constrained  19 of 19 items passed, 1218 s
   FAIL  clocks       5 of 10 items passed, 1218 s
   PASS  sdc          20 of 20 items passed, 1219 s
   FAIL  ir           2 of 3 items passed, 1266 s
   OPEN  gatesim      15 of 22 items passed, 1275 s
   OPEN  drc          3 of 11 items passed, 1312 s
   FAIL  rtl          4 of 6 items passed, 1368 s
   PASS  mutants      2 of 2 items passed, 1437 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL veleta_lane (not signed off): 16 passed; failed: equiv, rtl, structure, ir, clocks, ele

What failed, in the run's own words (shortened to the first items):

- ``equiv`` and ``rtl``: ``2 of 6342 registers' next states differ from the
  synthesised netlist: u_order.out_data[168], u_order.out_data[40]``. The
  gate-level bench on the final netlist fails with the same bits: ``write_data:
  lane 0 byte 60000140 is 85, expected 84`` (7 of the runs). The
  synthesized netlist passes every run. The stage that changed the two
  registers' logic is not located. A random simulation of the two
  registers' D-input cones, from the synthesized netlist and from the
  netlists of every later stage (400 vectors each, 5,000 for the final
  netlist's ``out_data[168]``), with a scratch script outside the
  repository, found no difference, so the cause may lie outside those cones.
  Repair has run without pin swaps since commit 0e7898c.
- ``structure``: ``constant_output: lkup_tag[5]`` (the known tag-width gap)
  and ``drivers: scan_out[0] ... scan_out[3]``: the tie that drove each
  scan-out port before stitching stayed on the port's old net, which kept the
  port's name. ``flow/scan_stitch.tcl`` now removes it (after this lane was
  built).
- ``slack``: ``setup/func/SS: -0.15166 ns, u_filter.probe_set[7]$_DFF_P_/QN to
  u_classify.class_insert_way[1]$_DFF_P_/D; 463 of 13245 endpoints miss``.
  Hold is met at every corner (+3.7 ps at FF).
- ``clocks``: clock-pin slew 124 ps at TT on the gated probe registers' leaf
  (limit 60), and port-register skew 69.8 ps at SS (limit 47.2).
- ``electrical``: 403 pins over the 320 ps slew limit at SS, the worst at
  679 ps, one output 1.7 fF over its limit, and ``232 ports meet logic with
  no buffer or pad between``: the lane flow buffers no ports yet.
- ``routing``, ``lvs``, ``drc``: the router's 4,478 violations, 622 routed
  shorts and 278 shorts in the GDS (VDD to VSS among them), and 141 DRC
  markers in 8 rules in the 36 windows that the deck ran.
- ``record``: ``runs/signoff.csv has no row for veleta_lane``; no run has
  been recorded yet.

Passed, among others: placement, grid, macros, parasitics, corners, sdc,
constrained, exceptions, crossings, power (42.5 mW on the workload),
bench (14 runs), coverage (100% of lines and branches) and mutants (86.7%,
control 90.0%). Our own checks on the same lane: ``make check-scan-lane``
shifted all 6,333 flops through the 4 chains of the final netlist, and
``scripts/check_floorplan.py`` on the final database found spares at 2.06%
of cell area, the farthest cell 18.1 um from a spare of its type.
