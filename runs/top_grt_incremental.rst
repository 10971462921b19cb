Top global route stage that keeps its repaired routes
=====================================================

Run ``top_grt_incremental``: the top of run ``top_grt_rebuild`` from its tree
database, with the global route stage changed at commit ``6a373b8`` and run
by ``make top-route THREADS=8`` (global route) and ``THREADS=10`` (detailed
route).

Cause and change
----------------

In run ``top_grt_rebuild`` the stage repaired on the first global route and
then routed everything again from scratch. That second route found new
detours around the bank columns and took setup from -148.4 ps back to
-425.8 ps. The stage now follows the stock flow's order at the top: the
resizer routes each net it changes as it goes, and only the cells that
legalisation moves are routed again, by ``global_route -start_incremental``
and ``-end_incremental`` around ``detailed_placement``, after repair_design
and again after repair_timing. Detailed routing follows the routes that the
repair was judged on. The first route also no longer favours critical nets
(``-critical_nets_percentage 0``), which gave -490.0 ps against -629.1 ps
in the earlier trial. The lane's branch is unchanged, and its global route
database came out byte for byte the same.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS
     - other
   * - first global route
     - -490.0 ps
     - hold -56.1 ps at FF; 1,377,556 um; 19 minutes
   * - repair_design, moved cells routed again
     - -350.9 ps
     - 560 slew and 62 capacitance pins; 1,027 buffers in 517 nets,
       258 cells resized; 4,571 nets routed again; 80 minutes
   * - repair_timing (200 iterations), moved cells routed again
     - -140.8 ps / -266.9 ns (4,656 endpoints)
     - 1,531 cells resized (1,466 to a faster threshold); 263 nets routed
       again; overflow 0; hold -60.5 ps at SS and -44.2 ps at FF
   * - stage
     - -140.8 ps
     - 80,220 cells, utilization 64.8%; 2 h 3 min (1 h 55 min before)

The worst path is now logic, not wire: from ``u_cache.u_bank3.read_pointer``
through the data cache's bank arbitration into
``u_cache.u_data_cache.g_data[1].lost[2]``, 17 cells. The endpoints that
miss lie in the output stages (123), the data cache (39), the control (15)
and ``u_regs`` on ``cfg_clk`` (10). The tail register nets that detoured in
run ``top_grt_rebuild`` were buffered by repair_design and kept their routes.

repair_design is still the slow step: 80 minutes for 1,027 buffers.

Detailed route
--------------

``make top-route THREADS=10`` on this database, beside two sign-off runs and
a formal run, with the router's pass limit at 20:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time
   * - first
     - 37,975
     - 52 min
   * - 1 to 3
     - 8,296, 7,397, 435
     - 55, 32, 15 min
   * - 4 to 6
     - 18, 5, 5
     - 6 min in all
   * - 7 to 20
     - 2
     - a few minutes
   * - stage
     - 2
     - 2 h 53 min, peak 37.9 GB

The two left are at the west edge of the monitor keep-out (x = 168.48 um)::

    violation type: Metal Spacing  net:net24141  (168.4670, 198.8640) - (168.4800, 198.8820) on Layer M2
    violation type: Short          net:net23737  (168.4800, 196.2240) - (168.4910, 196.2560) on Layer M6

The ECO stage now routes again, with every other net held, each net that the
router left with a violation. Its electrical session found on the extracted
routes::

    ECO electrical: 161 pin checks over 95% of their limit, on 28 nets
    ECO electrical: worst hold -73.4 ps in the functional mode, -28.1 ps in shift
    ECO electrical: after hold repair, worst hold 5.0 ps in the functional mode, 5.2 ps in shift (unextracted new nets)

It added 27 buffers for slew and capacitance and 1,204 hold buffers and
resized cells (1,231 in all), and routed the 2,329 touched nets again with
every other net held. That route went from 2,719 violations after its first
pass to 109 after its tenth and last: 89 shorts between a touched net and
another, 10 end-of-line keep-out, 7 spacing, 2 end-of-line spacing and one
cut short, spread over x = 100 to 300 um. The two nets at the keep-out's
edge still have their violations. The threshold swaps then ran on the
extracted database:

::

    ECO before: setup -266.5 ps at slow, hold 0.1 ps at fast and 4.4 ps at slow
    ECO setup round 1: 5365 paths under 5 ps, 8088 cells swapped, setup -174.1 ps at slow, hold -4.7 ps at fast and 4.4 ps at slow
    ECO after: 11267 cells swapped to SLVT (31 undone for hold), SLVT 27.20% of cells, setup -148.9 ps at slow, hold 0.1 ps at fast and 4.4 ps at slow

The stage took 62 minutes. Extracted setup before the swaps (-266.5 ps) is
125 ps worse than the global route's -140.8 ps, and the swaps end 8 ps short
of it.
An earlier invocation of the same stage was stopped by ending make alone,
which left its OpenROAD sessions running beside the new ones, writing the
same files; those sessions were ended by their process ids, and the
electrical session's log holds output of both.

Final stage and sign-off
------------------------

The final stage wrote the GDS (81,451 cells, 12,402 um2 of cells, setup
-148.9 ps at SS on its own extraction). ``signoff run signoff/veleta.toml
-j 12 --record`` (sign-off ``signoff_top6``) had reported 20 checks 60
minutes in, when this record was written: lock, size, design, bench,
structure, placement, coverage, crossings, equivalence, grid, mutants,
gate-level simulation, RTL, power, macros, parasitics and corners pass, DRC
passes in its windows and fails only on the pending row of the old
markers, which was removed, and IR drop fails::

    fail drop/VDD: 3.0554 % (at most 2.5), 21.4 mV at u_cache.u_data_cache.u_data3.u_macro (225.96, 85.104)
    fail drop/VSS: 2.77 % (at most 2.5), 19.4 mV at u_cache.u_data_cache.u_data0.u_macro (135.8, 85.104)

SDC, exceptions and constrained then passed. The run was stopped 65 minutes
in (3,893 s) with routing and levels still running; by then it had
reported these misses::

    fail shorts: 84 shorts: _00070_ to net32151, _00270_ to net11721, _07925_ to net31731, _11492_ to net32929, _12538_ to net33126 and 79 more
    fail slew/func/SS: 25 pins over; worst _68174_/B 0.4037 ns (at most 0.32), _57445_/B 0.4036 ns (at most 0.32)
    fail slew/func/TT: 17 pins over; worst clkbuf_leaf_111_clk/A 0.3912 ns (at most 0.32), u_output1.u_reply_out_clock_gate.u_cell_split8/CLK 0.3911 ns (at most 0.32)
    fail setup/func/SS: -0.14892 ns (at least 0), u_cache.u_bank1.read_pointer$_SDFF_PN0_/QN to u_lane3/ret_tag[4]; 2671 of 29975 endpoints miss, by 106.3 ns in all
    fail hold/func/SS: -0.065909 ns (at least 0), u_regs.g_lane_base[2].g_col_byte[1].col_byte[2]$_DFF_P_/QN to u_regs.g_lane_base[2].g_col_byte[1].col_byte[1]$_DFF_P_/SI; 4 of 29975 endpoints miss, by 0.1009 ns in all
    fail hold/func/FF: -0.054995 ns (at least 0), u_regs.g_lane_base[2].g_col_byte[1].col_byte[2]$_DFF_P_/QN to u_regs.g_lane_base[2].g_col_byte[1].col_byte[1]$_DFF_P_/SI; 38 of 29975 endpoints miss, by 0.3374 ns in all
    fail port_skew/func/SS/clk: 0.12793 ns (at most 0.04715), u_output1.ofs[39]$_SDFF_PP0_/CLK at 0.736, mean 0.608; 332 of 904 port registers over

Each has a cause that the ECO stage can reach on this routed database:

- The 84 shorts are the ECO route's own: 89 of its 109 violations were M2
  shorts between a new hold buffer's net and a held net that runs over the
  new cell's pins, which the router could not move.
- Every hold miss is into cfg_clk, a scan input of a configuration register
  whose launch and capture flops hang on different copies of the split
  cfg_clk gate (175 ps apart at SS). The flow's two-corner sessions leave
  hold into cfg_clk to sign-off, so the ECO stage's hold repair never saw
  them.
- The clock pins over the slew limit are the loads of one clock net,
  driven by wire26468 (a BUFx16f at x = 110 um) across 105 um to the
  output stages' reply clock gates and four leaf buffers at the west edge.
  The electrical session skips clock nets.

Setup (-148.9 ps, as the ECO stage read it) and port skew (127.9 ps, up from
69.6 ps in ``signoff_top5``) are not ECO work: the first is the return path
of the data cache, the second the tree's clock to the output stages.
``scripts/check_floorplan.py`` on the final database fails on the spare
share (1.95%) and on one M6 shape of net23737 0.011 um inside the keep-out;
the spare reach passes (22.1 um).

Trial: clock root above the offset banks
----------------------------------------

On a copy of the same tree database, the root buffer and its two loads
were moved from y = 138.8 um (over the offset banks) to y = 174.6 um, just
north of them, before the first global route. The first level of the tree
then took 70 ps instead of 159 ps, but the first global route read
-540.0 ps (against -490.0 ps), because the data nets routed differently. The
move was not kept. It belongs in the tree stage, where the tree is balanced
around it.
