Top ECO repair in one-corner sessions (run top_eco_repair)
==========================================================

The top of run ``top_grt_incremental`` reached sign-off (``signoff_top6``)
with four classes of miss that the ECO stage can reach on the routed
database (``runs/top_grt_incremental.rst``): 84 LVS shorts from the ECO
stage's own route, hold into cfg_clk (-65.9 ps at SS, -55.0 ps at FF), 25
pins over the slew limit at SS with a clock net among them, and spares at
1.95% of cell area. This run keeps that top's routed database and the first
two parts of its ECO stage (the electrical session and the SLVT swaps, whose
result is now ``5_3_eco_swaps.odb``) and adds a third part,
``flow/veleta/eco_repair.tcl``, run by make once with the fast corner alone
and once with the slow corner alone.

Causes and fixes
----------------

- Hold into cfg_clk. The flow's two-corner sessions leave every hold check
  into cfg_clk to sign-off (``constraints/veleta.func.sdc``), because
  OpenSTA gives the generated clock the slow latency at the fast corner too
  when both are loaded. The misses are scan inputs of configuration
  registers whose launch and capture flops hang on different copies of the
  split cfg_clk gate, 175 ps apart at SS. Each one-corner session repairs
  hold in both modes to 5 ps without that false path.
- Route. 89 of the electrical session's 109 violations were M2 shorts
  between a new hold buffer's net and a held net over the new cell's pins.
  Every net named in a violation, on either side, is routed again, and new
  or resized cells are legalised with a free site on each side. Where a
  round leaves a new cell on a net in violation, it is placed again with two
  free sites on each side.
- Clock slew. The clock net from ``wire26468`` (a BUFx16f at x = 110 um) ran
  105 um west to 13 reply clock gates of the output stages and four leaf
  buffers (391 ps at ``clkbuf_leaf_111_clk/A`` at TT). The slow session
  gives each clock net with a pin over the limit a leaf buffer at the centre
  of its far loads, and then runs ``repair_design`` for the data nets.
- Keep-out. ``net23737`` runs from ``wire23753`` at (152.87, 197.91) um west
  of the monitor keep-out to one load at (185.81, 178.47) um under it. Its
  global route, which the incremental global router keeps because the net's
  pins do not change, takes M6 through the gcell column that holds the
  window's west edge, and the V6 via on the nearest M7 track puts the M6 end
  0.011 um into the window. The net gets a buffer 3 um outside the window's
  south-west corner, so that both new nets route clear of it. While the
  stage routes, a strip around the window is blocked on M1 to M6 as well.
- Spares. The slow session adds sets of the six gate types, each at the
  placeable point farthest from a free NAND2x1, until spares are 2.1% of
  cell area.

Results
-------

The fast session took 29 minutes and the slow one 15, beside nothing else::

    ECO 5_3_eco_repair_fast: before, setup 86.6 ps, hold -55.0 ps in the functional mode and -19.5 ps in shift, at fast
    [INFO RSZ-0032] Inserted 71 hold buffers.
    ECO 5_3_eco_repair_fast: keep-out net net23737, 1 of 1 loads moved to eco_keepout_133367 at 165.48 191.40 um
    ECO 5_3_eco_repair_fast: routing rounds (nets routed, violations left): 311 2 4 3
    ECO 5_3_eco_repair_slow: before, setup -148.5 ps, hold 14.0 ps in the functional mode and 18.8 ps in shift, at slow
    ECO 5_3_eco_repair_slow: 28 slew and 0 capacitance pins over their limits before repair
    ECO 5_3_eco_repair_slow: clock net net26452 from wire26468, 17 of 18 loads moved to eco_clock_133368 at 4.08 187.25 um
    ECO 5_3_eco_repair_slow: 11 slew and 0 capacitance pins over their limits after (new nets unextracted)
    ECO 5_3_eco_repair_slow: 30 spare sets added, spare share 2.10% of cell area, from 1.95%
    ECO 5_3_eco_repair_slow: routing rounds (nets routed, violations left): 47 3 5 4

.. list-table::
   :header-rows: 1

   * - figure
     - before (``top_grt_incremental``)
     - after
   * - router violations
     - 109 (89 shorts)
     - 3 (2 shorts, 1 spacing)
   * - shapes in the keep-out
     - 1 (net23737 on M6)
     - 0
   * - spare share, farthest cell from a free spare
     - 1.95%, 22.1 um
     - 2.10%, 22.0 um
   * - cells
     - 81,451
     - 81,741

``scripts/check_floorplan.py`` on the final database passes all 2,688
items. The three violations left are:

- two M2 shorts between the tie nets of added spare sets
  (``spare_eco_27_zero_0`` at (180.8, 190.5) um, ``spare_eco_29_zero_0`` at
  (181.4, 8.7) um) and signal nets beside them. The sets went to the
  placeable points farthest from a free spare, which here are crowded rows
  at the keep-out's south edge and at the die's south edge; moving their
  cells again with two free sites on each side did not clear them;
- one M3 spacing violation between ``_07922_`` and VSS at (164.51,
  185.22) um, left over from the electrical session's route and unchanged by
  three rounds.

A second round routes the same nets again and can end worse than the first
(2 violations after the fast session's first round, 3 after its second), and
the stage keeps the last round. Both are weaknesses of the script.

Open nets
---------

Sign-off ``signoff_top7`` on this final database, stopped 24 minutes in
once the cause below was found, read::

    fail opens: 95 of 82928 nets open: _00070_ (_72287_/A on M1 at 238.653 184.275 um does not reach _67547_/A), ...
    fail shorts: 6 shorts: net13239 to spare_eco_7_zero_0, net22731 to spare_eco_8_zero_0, net11664 to spare_eco_21_zero_0, ...
    fail pins: 420 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_eco_0_tie_0/VDD, ...
    fail setup/func/SS: -0.14849 ns (at least 0), u_cache.u_bank1.read_pointer$_SDFF_PN0_/QN to u_lane3/ret_tag[4]; 2677 of 29975 endpoints miss
    fail hold/func/FF: -0.042259 ns (at least 0), spare_1_4_SDFHx1_0/QN to spare_0_5_SDFHx1_0/SI; 6 of 29975 endpoints miss
    fail slew/func/SS: 11 pins over; worst _68174_/B 0.4037 ns (at most 0.32), _57445_/B 0.4036 ns (at most 0.32)

The 95 open nets had no wire at all. Every one of them was a net that an
earlier route had held and that a routing round then routed again because a
report named it: ``route_touched`` in ``flow/eco_route.tcl`` clears the
guides of every held net, and the incremental global router gives no new
guide to a net whose pins did not change, so the detailed router skipped
them without a message. The 420 supply pins belong to the 210 cells of the
added spare sets, which were dont_touch before ``global_connect`` ran, and
``global_connect`` skips dont_touch cells.

A stage after the repair, ``flow/veleta/eco_opens.tcl``, connects the
supplies of such cells and gives every signal net with two pins or more and
no wire a guide over the box of its pins on M1 to M7, then routes those nets
with the others held::

    ECO opens: supplies connected on 210 cells
    ECO opens: 95 nets routed, 0 still without a wire, 3 routing violations

It took 17 minutes. Its three violations are two shorts between a newly
routed net and a held one and a spacing violation of a clock net
(``u_cache.u_lookup_xbar.g_lane[0].g_queue[3].u_queue.g_entry[0].u_clock_gate.gated_clk_split7``)
against the keep-out's west edge, since the box guides reach into the
window. The repair's own three violations remain as well. The lasting fix
belongs in ``flow/eco_route.tcl``, which should keep the guides of the nets
that it holds; that file is shared with the lane's ECO stage and was left as
it is in this run.

Sign-off
--------

``signoff run signoff/veleta.toml -j 8 --record`` on the final top
(``signoff_top8``, 87 minutes beside the B0 top's build and sign-off) gives
SIGNOFF FAIL with 22 checks passing::

    SIGNOFF FAIL veleta (not signed off): 22 passed; failed: levels; open: routing, ir, lvs, slack, clocks, electrical

``levels`` failed only on its stale pending row, which was removed: the top
is now judged on the lane's own passing sign-off.

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff_top6`` (before)
     - ``signoff_top8`` (after)
   * - LVS
     - 84 shorts
     - 8 shorts, no open
   * - routing
     - not reported
     - 11 violations
   * - DRC
     - pass
     - pass
   * - hold
     - -65.9 ps at SS, -55.0 ps at FF (cfg_clk)
     - -14.3 ps at SS, -42.4 ps at FF (one spare flop scan path)
   * - setup at SS
     - -148.9 ps
     - -148.7 ps
   * - port skew
     - 127.9 ps
     - 80.0 ps
   * - slew pins at SS
     - 25
     - 11
   * - IR drop, VDD and VSS
     - 3.06%, 2.77%
     - 3.06%, 2.77%

The new hold miss is the ECO stage's own: the slow session buffered the
output stages' clock net after the fast session had repaired hold, and the
spare flop ``spare_0_5_SDFHx1_0`` hangs behind that net. The buffer belongs
in the first session. The 11 slew pins were not changed by
``repair_design``, whose cause was not traced.

Attempts
--------

Three earlier invocations of this part were stopped before they ended. The
first, with a 0.1 um strip and without the detour and the padding, left 9
violations after its first round of 310 nets, 5 of them M2 shorts beside new
hold buffers and 4 on the keep-out nets, and its second round routed the
same nets to the same boxes. The second stopped on a missing net name after
``insert_buffer``, which appends a number to the name it is given (a dry run
of the slow session found it). The third, with the wider strip and the
padding but no detour, left 8 and then 16 violations on ``net23737``, which
showed that its guide had not changed, and its slow session stopped on
``ODB-0370`` when the dirty mark took off a dont_touch spare's pin.
