Lane sign-off on the frozen RTL
===============================

Run ``signoff_lane2``: ``signoff run signoff/veleta_lane.toml -j 6 --record
--out build/signoff/veleta_lane`` on the lane of run ``lane_freeze`` (its
database, GDS and final netlist, and the RTL of the freeze commit), after
``signoff/pending`` had been brought up to date from a first run on the same
lane. It took 19 minutes beside the top's sign-off run and wrote the lane's
figures to ``runs/signoff.csv``. The verdict is SIGNOFF OPEN: every item that
fails is on the pending list, so the lane is not signed off.

The checks, as printed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 21 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  design       14 of 14 items passed, 46 s
   OPEN  lvs          6 of 7 items passed, 161 s
   PASS  crossings    2 of 2 items passed, 219 s
   OPEN  electrical   7 of 13 items passed, 232 s
   PASS  parasitics   3 of 3 items passed, 233 s
   PASS  corners      11 of 11 items passed, 234 s
   OPEN  slack        33 of 36 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 349 s
   PASS  rtl          6 of 6 items passed, 483 s
   OPEN  clocks       8 of 10 items passed, 521 s
   PASS  exceptions   3 of 3 items passed, 521 s
   PASS  constrained  19 of 19 items passed, 521 s
   PASS  sdc          20 of 20 items passed, 522 s
   PASS  macros       11 of 11 items passed, 534 s
   PASS  bench        14 of 14 items passed, 657 s
   PASS  power        3 of 3 items passed, 723 s
   PASS  coverage     3 of 3 items passed, 773 s
   OPEN  routing      3 of 27 items passed, 835 s
   OPEN  ir           1 of 2 items passed, 871 s
   PASS  gatesim      22 of 22 items passed, 988 s
   OPEN  drc          3 of 8 items passed, 1021 s
   OPEN  mutants      1 of 2 items passed, 1151 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN veleta_lane (not signed off): 19 passed; open: mutants, routing, ir, drc, lvs, slack, clocks, electrical

Against the first full run (``signoff_lane``)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff_lane``
     - ``signoff_lane2``
   * - equiv, rtl, gatesim
     - 2 registers differ, 7 bench runs fail on the final netlist
     - pass
   * - structure
     - ``lkup_tag[5]`` constant, scan-out ties
     - pass
   * - setup at SS
     - -151.7 ps, 463 endpoints
     - -74.9 ps, 234 endpoints
   * - hold at FF
     - +3.7 ps
     - -6.0 ps, 7 endpoints
   * - clocks
     - slew 124 ps at TT, port skew 69.8 ps
     - slew 72.2 ps at TT (3 pins), port skew passes (36.0 ps)
   * - electrical
     - 403 slew pins at SS, 232 ports without a buffer
     - 74 slew pins at SS, port buffers pass
   * - IR drop
     - 0.47%
     - 0.678% on VSS
   * - router violations, LVS shorts, DRC markers
     - 4,478, 278, 141
     - 3,245, 209, 86
   * - mutants
     - 86.7%
     - 83.3% (25 of 30)

The two registers that differed in ``signoff_lane`` now match, in equiv,
rtl and the gate-level bench. Their logic was rewritten by the row-order
queue change before freeze, and repair ran without pin swaps, so the run
does not show which of the two removed the difference; its cause stays
unexplained. A SAT check of the two registers' D cones between every pair of
stage netlists of the earlier lane, made in a scratch folder, had found no
change at all.

What is open
------------

- ``slack``: code bank output through the set hash and the 128-way in-flight
  selection to ``u_filter.probe_in_flight[1]`` (-74.9 ps); hold -6.0 ps at FF
  on SRAM inputs and one scan input.
- ``clocks``: clock slew 72.2 ps at TT on ``scan_lockup_84/CLK`` and two
  more pins.
- ``electrical``: the clock gates' SE pins on ``scan_en`` reach 393 ps of
  slew, since repair after global routing leaves nets under case analysis
  alone; 74 pins over at SS in all.
- ``ir``: 0.678% on VSS at ``sram_clock_buffer_5``, one of the SRAM clock
  buffers added in this pass, beside a regfile.
- ``routing``, ``drc``, ``lvs``: the router's remaining violations (two
  passes only).
- ``mutants``: survivors in ``u_intake.closed``'s reset term, the
  ``out_valid`` term of ``idle``, entry 18's way compare in the pending
  table's owns-clear and one filter set's age update.

Our own checks on the same lane: ``scripts/scan_shift/check_scan.py
veleta_lane --netlist build/veleta_lane/6_final.v`` shifted 6,346 flops
through the 4 chains (SCAN PASS, 86 s); ``scripts/check_floorplan.py`` on the
final database found spares at 1.77% of cell area, under the 2% target
(farthest cell 17.5 um from a spare of its type), because the cell area grew
from 4,938 to 5,299 um2 after the spares were sized at global placement.
