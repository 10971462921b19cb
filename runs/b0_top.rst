B0 top from the routed A0 top
=============================

Run ``b0_top``: ``make b0-top THREADS=4`` at commit ``4667295`` on the final
database of run ``top_grt_incremental``, with the B0 lane of run
``b0_lane_remap`` placed through A0's abstract, then
``scripts/compare_gds.py`` on both top GDS files,
``scripts/check_floorplan.py`` on the B0 database and ``signoff run
signoff/veleta_b0.toml -j 8 --record`` (sign-off ``signoff_top_b0_1``).

Change (b) took 20 spare gates and the spare flop ``spare_8_5_SDFHx1_0``,
within the 30 gates allowed, and 50 nets routed again with every other net
held, to no violation::

    ECO bank compares on _18507_ _18487_ _45391_ _45381_
    ECO change (b): 20 gates, flop spare_8_5_SDFHx1_0
    ECO 0 routing violations remain, see eco_b0_drc.rpt

The GDS comparison passes, with changes on M2 to M7 only::

    GDS layer M2 differs in 2 cells (and M3, M4, M5; M6 and M7 in 1)
    GDS PASS build/b0/veleta/6_final.gds keeps every base layer and placement of build/veleta/6_final.gds

Spare coverage after B0, with the taken spares counted as logic, misses on
three items: the spares are 1.95% of cell area (as in A0, whose ECO stage
grew the cell area), and with 7 NAND2 and 7 NOR2 spares taken, cells lie up
to 38.2 um from a free NAND2x1 and 37.3 um from a free NOR2x1, over 25 um.
The net at the keep-out's edge is A0's and is also there.

The B0 top inherits A0's figures (setup -148.9 ps at SS and 109 route
violations after the ECO stage), so it cannot pass where A0 fails.

Built again on the top of run top_eco_repair
--------------------------------------------

``make b0-top THREADS=4`` on the final database of run ``top_eco_repair``
took the same 20 spare gates and spare flop and routed its nets to no
violation. ``make check-b0-gds`` passes again at both levels (the top
differs on M2 to M7 only). ``make check-floorplan-b0-top`` still misses on
reach: the spare share is now 2.10%, but with 7 NAND2 and 7 NOR2 spares
taken near the register block, cells lie up to 38.2 um from a free NAND2x1
and 37.3 um from a free NOR2x1. The 30 sets that A0's ECO stage added went
to the points farthest from any free spare in A0, and none of them came
near the register block.

Its sign-off ``signoff run signoff/veleta_b0.toml -j 6 --record``
(``signoff_top_b0_3``) was killed by the kernel for memory 30 minutes in,
beside A0's sign-off and a CI run, after 17 checks. Frozen (no cell added,
moved or resized, clock tree, placement, base layers, pins and outline
kept), equivalence, gate-level simulation, mutants, grid and power pass;
slack, electrical and LVS fail with A0's figures (setup -148.7 ps at SS,
hold -42.4 ps at FF on the spare flop scan path, 11 slew pins at SS, 8
shorts). The checks it had not reached were started again alone (``--only``
with an output folder of its own): SDC, exceptions, constrained and macros
pass, and clocks (port skew 80.0 ps) and IR drop (3.06% on VDD) fail with
A0's figures. DRC, routing and levels had not reported after 64 minutes,
when that run was stopped at the end of the working session; they have not
been run on this B0 top.
