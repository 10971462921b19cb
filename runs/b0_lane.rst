B0 lane from the signed-off A0 lane
===================================

Run ``b0_lane``: ``make b0-lane THREADS=4`` on the final database of run
``lane_eco_electrical`` (sign-off ``signoff_lane9``), then ``signoff run
signoff/veleta_lane_b0.toml -j 8 --record`` (sign-off ``signoff_lane_b0_1``,
21 minutes), ``scripts/compare_gds.py`` on both GDS files and
``scripts/check_floorplan.py`` on the B0 database.

Script changes
--------------

The lane's ECO script finds its signals by simulating register words over
1,024 random patterns, and it stopped three times on the rebuilt A0 netlist:

- Synthesis had kept only one polarity of the insert's set in each slot and of
  ``insert_way``. The missing polarity is now made by a spare inverter.
- The cone check failed on ``u_classify.class_insert_way[1]`` for 11 of 1,024
  patterns. The script had taken the scan input of that register as the only
  load of ``probe_age[1]`` that reaches the way registers, and moved it; the
  real load sat behind an inverter that also feeds the age flop's own next
  state. Loads are now searched through buffers and inverters, and never on a
  flop. ``move_load`` now refuses a scan pin, because the cone check runs with
  scan off and would not see a broken chain.

The B0 sign-off configurations were missing A0's port budgets, allowed
latches and unread inputs, crossings and power sources. They are now written
from A0's by ``scripts/b0_config.py`` (``make b0-configs``), and CI checks
that the committed ones are current.

Results
-------

::

    ECO change (a): 26 gates
    ECO the patched cone follows B0 in 8 registers over 1024 patterns
    ECO 0 routing violations remain, see eco_b0_drc.rpt
    GDS PASS build/b0/veleta_lane/6_final.gds keeps every base layer and placement of build/veleta_lane/6_final.gds

Change (a) took 26 spare gates (the specification estimates 19) and 60 nets,
routed without a violation; the script took 7.4 minutes. The GDS differs from A0's on M2
to M5 only.

Sign-off's verdict line::

    SIGNOFF FAIL veleta_lane_b0 (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

Frozen (ports, clock tree, placement, base layers, pins, pin order,
outline), the goals (no cell added, moved or resized), equivalence with the
B0 RTL, bench, gate-level simulation, mutants, LVS, DRC, routing, IR drop
(0.461%) and electrical pass. Hold passes with A0's +7.2 ps at FF.

Setup misses by 122.0 ps at SS on 295 of 14,441 endpoints, from
``u_classify.class_set[13]`` to ``u_filter.age[43]``. The change puts four
spare gates in series on the insert path: the second row's way (an AO21 deep
in the set compare) feeds the XOR, NAND and inverter that tell whether the
first row's insert took that way, and an XOR on the insert way's root then
corrects the way that the filter's age and way registers are written with.
The same path has 32.8 ps of slack in A0, so B0 adds about 155 ps. The A0
ECO stage keeps margin only on the probe path into the classify registers
(180.5 ps), not on this insert path out of them. In A0 the launching
classify register is also clocked 130 ps after the capturing age register
(320 against 190 ps of latency): it sits behind a clock gate copy and one
more tree level.

What comes next: A0 must carry margin for this path too. The ECO stage's B0
margin covers only the probe path into the classify registers; it should
also cover the paths from the classify registers through the insert way and
the owned-slot terms to the filter's age and way registers, and the tree
should not clock the classify registers 130 ps after the filter's. Both are
A0 changes, so the lane is built again from its tree stage. A trial of the
first part, on a copy of the routed A0 lane with the ECO stage swapping toward
160 ps on every path from the classify registers to the filter's registers,
found 19.3 ps on the worst of them before the swaps and 15.2 ps after 537
more swaps (882 in all, SLVT 15.45%), so swaps alone do not make the room;
the tree has to. Within B0 alone no fix is open: the path needs about 155 ps more than A0 has, and a
metal-only revision cannot swap thresholds or sizes.

Spare coverage after B0, with the taken spares counted as logic: 2.05% of
cell area carried, 26 taken, every cell within 22.7 um of a free spare of each
type (the AO22 reach grew from 17.3 um).

Not done: the B0 top, and therefore the B0 hand-off and the flat check of the
probe path in the four lane copies.

Remapped ECO
------------

Run ``b0_lane_remap``: the same A0 lane and ``make b0-lane THREADS=4`` at
commit ``55d4f42``, with the ECO script mapped again for the insert path,
then ``signoff run signoff/veleta_lane_b0.toml -j 4 --record``.

Change (a) makes B0 simpler than A0 in two places, and the new mapping uses
that instead of correcting A0's nets with spares:

- The insert way of the second slot is ``class_insert_way[1]`` itself. The
  way root's input that read A0's ``second_way`` now reads the register, so
  no spare gate lies on the way path.
- ``second_taken`` is A0's own set compare with its ``last_valid`` input
  replaced by ``last_valid & (last_way == class_insert_way[1])``, made from
  registers by a spare XOR2 and NOR2 off the set's path. One spare AO22 at
  the owns root then gates the second slot's insert.
- The hold of ``class_insert_way[1]`` is a rewire of its mux input to the
  register's own output.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0, run ``b0_lane``
     - B0, run ``b0_lane_remap``
   * - spare gates
     -
     - 26
     - 23
   * - worst setup at SS
     - +2.3 ps
     - -122.0 ps (295 endpoints)
     - +2.5 ps
   * - ``class_set[13]`` to ``u_filter.age[43]``
     - +32.8 ps
     - -122.0 ps
     - +143.3 ps
   * - worst path through the owns root
     - +153.4 ps
     -
     - +47.7 ps
   * - hold at FF
     - +7.2 ps
     - +7.2 ps
     - +7.2 ps

The path figures other than the worst come from OpenROAD STA at SS on a
trial extraction of the same database. The script also refuses to run if a
compare cell that it changes feeds live logic, and checks the owns and way
roots against B0 over 1,024 patterns. Both checks were seen to fail on a
broken copy of the script. Two choices are tied to this A0 database: the
slot enable is a NAND2 and an inverter beside its register, because as an
AO22 in the next spare cluster its wire coupled into the
``u_filter.probe_age[0]`` logic and took that path from 8.7 to -2.9 ps, and
the spares are taken in an order with which the router left no short.

::

    ECO change (a): 23 gates
    GDS layer M2 differs in 1 cells (and M3, M4, M5)
    GDS PASS build/b0/veleta_lane/6_final.gds keeps every base layer and placement of build/veleta_lane/6_final.gds
    B0 lane abstract equals A0's
    FLOORPLAN spare AO22x1: 107 free, 10 taken, farthest cell 22.7 um
    1443 passed, 0 failed

Sign-off ``signoff_lane_b0_2`` failed only on the pending row of the old
miss, which no longer failed (setup +2.474 ps, hold +7.183 ps), so the row
was removed. The repeat ``signoff_lane_b0_3`` was ended by the kernel's
out-of-memory killer beside the top's detailed route, and
``signoff_lane_b0_4`` then gave::

    SIGNOFF PASS veleta_lane_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
 A0's cells
``_48470_`` (the old ``second_way`` AO21) and ``_48469_`` now drive nothing
and only load the compare nets. Paths near the filter with under 10 ps in A0
lost up to 1 ps to coupling from the ECO wires.
