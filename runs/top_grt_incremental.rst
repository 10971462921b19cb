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

Trial: clock root above the offset banks
----------------------------------------

On a copy of the same tree database, the root buffer and its two loads
were moved from y = 138.8 um (over the offset banks) to y = 174.6 um, just
north of them, before the first global route. The first level of the tree
then took 70 ps instead of 159 ps, but the first global route read
-540.0 ps (against -490.0 ps), because the data nets routed differently. The
move was not kept. It belongs in the tree stage, where the tree is balanced
around it.
