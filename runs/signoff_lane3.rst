Lane sign-off on the frozen RTL, with the evictions run
=======================================================

Run ``signoff_lane3``: ``signoff run signoff/veleta_lane.toml -j 6 --record
--out build/signoff/veleta_lane`` at commit ``a819ce7``, on the same lane as
``signoff_lane2`` (run ``lane_freeze``), after two changes: the frozen RTL,
whose filter codes its probe-edge flops with one ``always_ff`` per way, and
the bench run ``evictions``. It took 18 minutes and wrote the lane's figures
to ``runs/signoff.csv`` again. The verdict is SIGNOFF OPEN: 20 checks pass,
and routing, ir, drc, lvs, slack, clocks and electrical stay open with the
figures of ``signoff_lane2``, which did not change::

   PASS  rtl          6 of 6 items passed, 557 s
   PASS  equiv        6 of 6 items passed, 558 s
   PASS  bench        15 of 15 items passed, 700 s
   PASS  gatesim      24 of 24 items passed, 949 s
   PASS  mutants      2 of 2 items passed, 1072 s
   SIGNOFF OPEN veleta_lane (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical

The rtl check compares the lane's final netlist, built from the RTL of
``eb4bbc4``, with the frozen RTL, and passes. Mutants now reach 90.0%
(27 of 30, bar 85%), control 90.0%. The survivors left are
``u_intake.closed``'s reset term, the ``out_valid`` term of ``idle`` (both
believed unreachable, since a start is accepted only when they are 0) and
``!clear_way`` stuck at 1 for one filter set (set 94), which the ownership
rounds of ``evictions`` catch only when their random set is that one.

``make check-ir-split`` on this run and ``signoff_top`` fails, as it must:
the lane's 0.447% on VDD and 0.678% on VSS and the top's 7.818% and 9.898%
add up to 8.265% and 10.577%, over the 3% budget.
