Lane ECO stage
==============

Run ``lane_vt_eco``: the ECO stage ``flow/eco.tcl`` (``5_3_eco``) on the
routed lane of run ``make_signoff``, in that build, followed by the final
stage, the lane's views and the lane's full sign-off run ``signoff_lane5``.
Since commit ``ace5664`` the stage is on the way to the final stage at both
levels.

What the stage does
-------------------

The stage extracts the routed database in an OpenROAD session of its own,
times it at both corners on that SPEF, and swaps the LVT and RVT cells on
every path that misses 5 ps of setup at SS to their SLVT twins, in rounds
until no such path has a cell left to swap. The kit's three flavours of a
cell have the same size, pins and obstructions in the LEF; only the
threshold implant layers differ. A swap therefore needs no placement or
routing change, and the router's result stands as it is.

Registers, clock gates, clock tree buffers, macros and the spares keep their
masters. On the lane the stage then swaps toward 130 ps on the probe path of
B0 change (a): from the probe registers and the filter regfiles to the
classify registers. A swapped cell on a path that misses hold at either
corner would be swapped back, and the swaps stop at 28% SLVT.

Result on the lane
------------------

From ``build/veleta_lane/logs/5_3_eco.log`` and ``5_3_eco.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - before (routed, extracted)
     - after the ECO stage
   * - setup at SS
     - -50.2 ps
     - +1.8 ps
   * - hold at FF / SS
     - +1.9 / +9.2 ps
     - +1.9 / +9.2 ps
   * - B0 probe-path margin at SS
     - 48.9 ps
     - 170.3 ps
   * - cells swapped to SLVT
     -
     - 510 (465 in the first setup round, 10 for B0, none undone for hold)
   * - SLVT share of cells
     - 12.9%
     - 14.47%

The sign-off run ``signoff_lane5`` on the result (about 25 minutes on four
threads) ended SIGNOFF FAIL only on ``record``, the setup figure that the ECO
changed, and was renewed by ``signoff run --only slack --record``. The
remaining misses are open rows of ``signoff/pending``:

- setup -13.4 ps at SS on 68 of 13,319 endpoints (-0.36 ns in all), from the
  input port ``row_valid`` to ``u_intake.skid_id[45]``. Every cell on that
  path is already SLVT. The stage's own timing had read +1.8 ps: sign-off
  takes the port budget from a register clocked 47 ps later than the
  capture register, and extracts the layout itself;
- routing (479 violations, as before), LVS (40 shorts), 22 slew pins, clock
  slew 78.4 ps on 9 pins and IR drop 0.645%: unchanged, since the stage
  changes no wire and no clock cell.

``make check-flat-timing`` now also judges the B0 margin in each lane copy
(commit ``74e0f94``). On the lane of ``signoff_lane4`` alone it read the same
48.9 ps from ``u_filter.probe_code[44]`` to ``u_classify.class_insert_way[1]``
and failed on it.

The earlier form of the stage
-----------------------------

Run ``lane_eco`` repaired with buffers and sizing (54 cells on the
``make_signoff`` lane, setup -1.8 ps estimated) and routed the touched nets
again. Its first version extracted in the same session, which drops the
router's patches, so the detailed router worked through the whole lane
(683,734 violations at 30% of its first pass). With extraction in a session
of its own, the router stopped 13 minutes in on
``[ERROR DRT-1231] Pin u_code_buffer.page_tag[136]$_DFFE_PP_/SE does not have
access point``. Neither attempt reached a routed database, and that form was
replaced by the swap, which needs no routing.
