Top ECO stage with kept guides (run top_eco_guides)
===================================================

Sign-off of run ``top_eco_repair`` (``signoff_top8``) left four misses that
belong to the ECO stage's last parts rather than to the placed and routed
top: 8 LVS shorts, 11 router violations, a hold miss on one spare flop's
scan path (-14.3 ps at SS, -42.4 ps at FF) and a spare reach of 38.2 um
after B0. This run keeps the routed database and the first two ECO parts
(``5_3_eco_swaps.odb``) and changes the one-corner repair
(``flow/veleta/eco_repair.tcl``) and the last route
(``flow/veleta/eco_opens.tcl``).

Causes and fixes
----------------

- Guides. ``route_touched`` (``flow/eco_route.tcl``) clears the guides of
  every net that it holds, and a later round then left 95 nets without a
  wire. Neither taking a pin off and putting it back, nor
  ``set_nets_to_route``, nor moving a cell and back gave such a net a new
  guide from the incremental global router in a trial on the lane. The
  stage now reads back the routed database's guides (``5_2_route.guide``,
  written by ``flow/veleta/route_guides.tcl``), keeps the newer guides of
  nets that the electrical part routed, and keeps every held net's guides
  through each round (``flow/veleta/eco_guides.tcl``). A net of a later
  round takes its guides from its own wire.
- Shorts under held wires. The six LVS shorts of the spare tie nets were M2
  wires of held nets over the M2 pins of an added XOR2x1 spare. The router
  does not report a held wire over a pin of a cell placed after it, so it
  named two of the six. Every net whose wire reaches into a new cell's pin
  layers is now routed again with it (51 nets in the slow session). On the
  final database of ``top_eco_repair`` the same search finds all six
  neighbours named by sign-off, among 41 nets.
- Hold. The slow session now runs first, so the fast session repairs hold on
  the extracted route of the slow session's clock buffer. Before, that
  buffer came after the fast session's hold repair and delayed the capture
  clock of the spare flop.
- M3 spacing to VSS. ``_07922_`` reached the A pin of the electrical
  part's hold buffer ``hold32914`` beside a VSS via stack. Buffers of the
  earlier parts (``hold*``, ``eco_*``) on a net that stays in violation are
  now placed again with two free sites on each side, as the session's own
  new cells were.
- B0 reach. The spare top-up counts the eight free NAND2x1 nearest to the
  status register's read path (``u_control.u_over_limit_tie``) as taken,
  because B0 takes seven there.

Three tries
-----------

The first two tries of the repair stopped in the slow session's second
routing round, 40 minutes in, with the router's DRT-0218 ("Guide is not
connected to design") on ``_46243_`` and ``net24238``, the nets of a cell on
a net in violation that the round had placed again. Taking those nets'
guides from their own wires did not cure it. The pins of ``_82884_`` and
``_89270_`` lay outside their guides (DRT-0215). Each session now routes
once, ``cover_pins`` checks every pin's own box against the net's guides,
and the last stage (``flow/veleta/eco_opens.tcl``) routes the nets of the
fast session's report again on their own guides, with no cell moved. The
weakness stays: a round that moves cells loses the global router's guides
for their nets.

Results
-------

The stage from ``5_3_eco_swaps.odb`` took 37 minutes for the slow session,
25 for the fast one and 11 for the last route, on 8 threads::

    ECO 5_3_eco_repair_slow: guides of the routed database read back, 2329 nets keep newer ones, 0 nets with two pins or more have none:
    ECO 5_3_eco_repair_slow: clock net net26452 from wire26468, 17 of 18 loads moved to eco_clock_133296 at 4.08 187.25 um
    ECO 5_3_eco_repair_slow: 30 spare sets added, spare share 2.10% of cell area, from 1.95%
    ECO 5_3_eco_repair_slow: 51 nets run into the pin layers of new or resized cells and are routed again
    ECO 5_3_eco_repair_slow: routing rounds (nets routed, violations left): 290 3
    ECO 5_3_eco_repair_fast: before, setup 94.3 ps, hold -42.3 ps in the functional mode and -42.3 ps in shift, at fast
    [INFO RSZ-0032] Inserted 134 hold buffers.
    ECO 5_3_eco_repair_fast: routing rounds (nets routed, violations left): 264 20
    ECO opens: 0 signal nets with two pins or more and no wire:
    ECO opens: 0 open nets and 29 reported nets routed, 0 still without a wire, 4 routing violations

The fast session now sees the hold miss that the slow session's clock buffer
makes (-42.3 ps, as ``signoff_top8`` read it) and repairs it, with 134 hold
buffers where the old order used 71. Its one round left 20 violations,
shorts between the new buffers' nets and held nets, and the last route took
them to 4:

- M3 spacing between ``_07922_`` and VSS at (164.51, 185.22) um, as before,
  since no second round moved ``hold32914``;
- M3 spacing between VDD and ``net33343`` at (137.70, 5.65) um, and an M3
  short between ``net18068`` and ``net32601`` at (137.20, 4.93) um, near the
  die's south edge;
- M2 spacing between ``net24141`` and the keep-out's obstruction at
  (168.47, 197.51) um.

The final top has 81,812 cells (12,432.9 um2, 64.9% of the core).
``scripts/check_floorplan.py`` on it passes (keep-out clean, spares 2.10%,
reach 22.0 um). On the B0 top built on it, the reach after B0 still misses:
38.2 um to a free NAND2x1 and 32.3 um to a free NOR2x1. B0 took only one
NAND2x1 of the set placed beside the status path's tie, and took both
NAND2x1 of sets farther east (``spare_9_4`` at x = 285 um), which the
top-up did not count as taken.

Sign-off
--------

``signoff run signoff/veleta.toml -j 8 --record`` on the final top
(``signoff_top9``, 2 h 8 min beside the B0 top's build and sign-off, flat
timing and a CI run) gives SIGNOFF OPEN with 23 checks passing::

    SIGNOFF OPEN veleta (not signed off): 23 passed; open: routing, ir, lvs, slack, clocks, electrical

    fail shorts: 1 shorts: net18068 to net32601
    fail rules/Metal_Spacing/M3: 2 in violations.txt: VDD and net33343 at 137.698 5.670 um, VSS and _07922_ at 164.512 185.220 um
    fail slew/func/SS: 11 pins over; worst _68174_/B 0.4038 ns (at most 0.32), _57445_/B 0.4037 ns (at most 0.32)
    fail setup/func/SS: -0.15179 ns (at least 0), u_cache.u_bank1.xbar_code[8]$_DFF_P_/QN to u_control.over_limit_total[17]$_SDFF_PP0_/D; 2698 of 29975 endpoints miss, by 107.1 ns in all
    fail port_skew/func/SS/clk: 0.080222 ns (at most 0.04715), u_output1.ofs[13]$_SDFF_PP0_/CLK at 0.6879, mean 0.6077; 320 of 904 port registers over
    fail drop/VDD: 3.0554 % (at most 2.5), 21.4 mV at u_cache.u_data_cache.u_data3.u_macro (225.96, 85.104)
    fail drop/VSS: 2.77 % (at most 2.5), 19.4 mV at u_cache.u_data_cache.u_data0.u_macro (135.8, 85.104)

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff_top8``
     - ``signoff_top9``
   * - LVS
     - 8 shorts, 0 opens
     - 1 short, 0 opens
   * - routing
     - 11 violations
     - 4 violations
   * - hold
     - -14.3 ps at SS, -42.4 ps at FF
     - met at SS, TT and FF
   * - setup at SS
     - -148.7 ps
     - -151.8 ps
   * - port skew
     - 80.0 ps
     - 80.2 ps
   * - slew pins at SS
     - 11
     - 11 (the same pins)
   * - IR drop, VDD / VSS
     - 3.06% / 2.77%
     - 3.06% / 2.77%
   * - DRC
     - pass
     - pass

The 11 slew pins are on the net of
``u_cache.u_data_cache.g_tail_data[1].stored_data[110]``, which crosses the
bank columns to four output-stage gates; the fast session's hold buffer
``hold33198`` loads it too, after the slow session's ``repair_design``.

The routing check's 4 violations are the 4 that the last route reported.
Flat timing on this top and ``signoff_lane10`` reads -185.0 ps of setup at
slow, and hold misses only across the lane boundary (-3.7 ps at slow,
-5.1 ps at fast); ``make check-ir-split`` fails at 3.50% and 3.23%.

Weaknesses
----------

- A round that moves cells loses the incremental global router's guides
  for their nets, so the stage routes once per session.
- The slow session writes a keep-out corner's coordinates into the
  ``corner`` field of its JSON report, because the detour loop reuses that
  variable name; the stage's own figures are not affected.
- The spare top-up does not know which spares B0 will take.
