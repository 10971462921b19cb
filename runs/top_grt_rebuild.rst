Top rebuilt to global route on the current lane views
=====================================================

Run ``top_grt_rebuild``: the top of run ``top_bank_m6`` built again from its
global placement on the early views of the lane of run ``lane_fanout_hold``
(its tree stage, which ``lane_eco_electrical`` kept), with ``make top-grt
THREADS=8`` at commit ``e994057``. The route stage no longer repairs hold at
the top: that repair had not ended its first iteration after 40 minutes in
run ``top_bank_m6``, and hold is now repaired in the ECO stage on the routed
database. Detailed routing was not started, because setup is far from met.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold
     - other
   * - global placement
     -
     -
     - 26 minutes on 8 threads; 8 scan chains over 12,971 flops and the 16
       lane chains, 554 lockup latches
   * - placement
     - -75.0 ps / -3.4 ns
     -
     - 72,478 cells, SLVT 11.8%, utilization 63.6%
   * - clock tree, repaired
     - -75.5 ps / -42.3 ns (-192.4 ps before repair)
     - +8.0 ps at FF, +11.4 ps at SS
     - 1,220 gate copies, 1,768 gates sized, 170 gate copies of port
       registers one level up; latency 430.5 ps, skew 151.6 ps at SS;
       4,558 hold buffers; 13.5 minutes
   * - first global route (17 extra passes, overflow 0)
     - -629.1 ps
     - -71.3 ps at FF
     - 22 minutes
   * - repair_design on it
     - -416.7 ps / -552.7 ns
     -
     - 528 slew and 66 capacitance pins; 970 buffers in 481 nets, 251 cells
       resized; 52 minutes
   * - repair_timing on it (200 iterations)
     - -148.4 ps / -329.9 ns (4,686 endpoints)
     -
     - 1,670 cells resized, mostly to SLVT
   * - second global route (overflow 0), the stage's result
     - -425.8 ps / -620.6 ns
     - -70.7 ps at FF, -57.4 ps at SS
     - 14 minutes; the whole stage took 1 h 55 min

Findings
--------

- **The stage's full second global route undoes its repair.** The route is
  made again from scratch after repair (incremental routing had stopped
  repair_timing with GRT-0228 earlier), and it found new detours. Setup went
  from -148.4 ps after repair back to -425.8 ps, and 528 slew pins were back
  at up to 942 ps. The -147 ps of run ``top_bank_m6`` was read before that
  second route, which it never reached.
- **repair_design is slow on global-route parasitics.** Each repeater makes
  the global router route its nets again (``updateDirtyRoutes`` under
  ``resizeToTargetSlew``, read in a debugger), so 970 buffers took
  52 minutes.
- **The worst nets detour around the bank columns.** The data cache's tail
  registers sit in the bank channels and drive AND gates of the output
  stages in the next channels, across a data bank. Each data bank with its
  offset bank above forms a column from y = 43 to about 160 um that blocks
  M1 to M4, so a horizontal wire across it can only use M6. Net ``_10740_``
  from ``g_tail_data[1].stored_data[99]`` at (155.7, 120.2) um to four
  AND2 loads at x = 179 to 209 um, y = 120 um went north on M7 to
  y = 214 um, crossed on M2 and M4 at y = 216 to 221 um and came back down:
  a 100 um detour, 62.4 fF and 818 ps of slew at the register. The output
  stages themselves are spread from x = 2 to 270 um and y = 8 to 223 um.
- **The clock root is long on the global routes.** The root net
  ``clknet_0_clk`` carries 54 to 61 fF on the global routes against 16 fF
  at the tree stage, and the first level of the tree takes 106 to 168 ps
  instead of about 30. The tail registers are then clocked about 180 ps
  after the output stage registers that capture their data. The root buffer
  stands at (180.9, 138.8) um and its two loads at x = 146.3 and 214.5 um on
  the same row, so the net is a 68 um straight line, but it runs over the
  offset banks (y = 129.6 to 171.6 um), and the global route gave it about
  330 um of guides, 150 um of them on M7. Power takes 10.7% of M6 in that
  band. We expect the rest of M6 there to be taken by the horizontal
  traffic between the lanes and the cache, since M6 is the only horizontal
  layer over a bank, but the congestion map was not read by region.

Trials on the same tree database
--------------------------------

From ``5_1_cts.odb`` of this run, in scratch folders on 4 threads, first
global route only (before repair):

.. list-table::
   :header-rows: 1

   * - global route
     - runtime
     - setup at SS / hold at FF
   * - the stage's (timing-driven, 5% critical nets by default)
     - 22 min
     - -629.1 / -71.3 ps
   * - ``-critical_nets_percentage 0``
     - 14.7 min
     - -490.0 / -56.1 ps
   * - the same, with clock nets on M6 and M7 only
     - 12.7 min
     - -477.8 / -65.3 ps
   * - ``-critical_nets_percentage 0`` on a new floorplan with a 10 um gap
       between each data bank and its offset bank (from the synthesized
       netlist, through placement -64.7 ps and the tree -82.7 ps)
     - 9.9 min
     - -459.1 / -58.7 ps

The gap shortened the global routes by 3.4% (1,331,240 against 1,377,556 um)
and gained 31 ps, but the worst path is the same kind (a tail register of the
third data bank to output stage 2), and the clock root, placed by the tree at
y = 139.3 um, still lies over the offset banks with 56 fF. The floorplan of
that trial was a scratch copy and is not committed.

The first two trials' repair_design was stopped after 10 to 20 minutes, still in its
first pass, as slow as the stage's. With clock nets on M6 and M7 the root net
still carried 56 fF. The guides of the root net were read from a third trial
(the second's route, written before repair).

What comes next: repair that the final route keeps (repair on the route
that detailed routing will follow, without a fresh route afterwards); the
output stages and the tail registers placed so that their nets do not cross
a bank column; horizontal room across the bank columns (a gap between each
data bank and its offset bank, or M2 and M4 channels); and the clock root
kept off the bank band.
