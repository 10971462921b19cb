Design review
=============

The plan was read against the requirements by readers who had no part in it.
Each row is a fault shown with a concrete case, the fix now in the
specification, and the test or run that covers it. Rows R1 to R14 come from
the first reading; S1 to S5 from a second reading of the plan, each entered
here because it held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A duplicate of code C is probed while C's lookup returns. The return
       matched only table entries, so the row waits for a return that has
       passed and the lane stops.
     - critical
     - The in-flight flop is read in the compare cycle; a row that saw it set
       joins the owning entry, which cannot be freed before the row joins.
     - Murphi pipeline model; bench run ``races``.
   * - R2
     - An insert lands one cycle after its compare, so the next row misses
       it and the same code is fetched twice; equal codes in one beat too.
     - medium
     - Inserts forwarded from the classify stage and from the landing write;
       the two codes of the compare stage compared with each other.
     - Bench run ``races``: fetch count equals distinct codes.
   * - R3
     - A core reset in mid-traffic leaves code X valid and pending in the
       filter regfile, so the first row with X after the reset waits for
       ever.
     - critical
     - The qualifier is the in-flight flop, cleared by reset; stale regfile
       contents only cause a repeat lookup.
     - Bench run ``core_reset``; gate-level runs from random starts.
   * - R4
     - Four unique codes per cycle need an insert and a pending clear per
       cycle on one write port.
     - high
     - Pending clears go to flops; the regfile takes only inserts.
     - Bench run ``workload``.
   * - R5
     - A one-value column sends both codes of a beat to one filter bank.
     - high
     - Two identical regfile copies, one per row slot.
     - Bench run ``workload``.
   * - R6
     - The latency sum left out the return to the lane and the in-order
       release, and full-beat writes add cycles.
     - high
     - Thirteen-edge budget with same-cycle head release and partial beats.
     - Figure ``latency_cycles``.
   * - R7
     - Four random lookups meet in the banks; a plain crossbar saturates near
       2.6 per cycle.
     - high
     - Per-lane queues per bank; short strings in one 16-byte row.
     - Bench run ``bounds``.
   * - R8
     - A whole-window refill stalls a moving stream; rows 511 and 512 in one
       beat can evict their own window.
     - high
     - Eight 64-row pages with tags, prefetch, rows of a beat retire apart;
       the bounds of one row per cycle per lane and two rows per cycle over
       all lanes are stated.
     - Bench run ``bounds``.
   * - R9
     - The pending table alone is about 6,200 scan flops, so the planned lane
       outline starts at 62%.
     - high
     - Outline derived from the first synthesis at 54%.
     - Floorplan check script.
   * - R10
     - Change (b) as planned needs about 70 gates.
     - high
     - A0 keeps the compares and the status bit's read path.
     - B0 ECO run.
   * - R11
     - One source point per bump reads 2.7% of drop, over the top's share.
     - high
     - Split 0.5% lane and 2.5% top; bump points along the straps; dense
       mesh over the cache banks.
     - signoff ir at both levels.
   * - R12
     - ``cfg_clk`` divided inside has no defined phase at the boundary.
     - high
     - ``clk_phase`` registered as the gate enable.
     - Bench runs ``cfg_reset`` and ``reset_phase``; ``cfg_`` port timing.
   * - R13
     - A core reset in the middle of a burst leaves the slave owed beats.
     - high
     - ``rst_n`` is ARESETn of both ``mem_`` interfaces.
     - Bench run ``core_reset``: resets in a read burst with a write owed,
       with an output write offered, and in the half cycle after an edge
       that took a write response, each followed by a job on every lane.
   * - R14
     - ``cfg_rst_n`` alone clears the bases of a running job.
     - medium
     - The core copies bases and limits at start.
     - Bench run ``cfg_reset``.
   * - S1
     - In B0 an uninserted lookup has no way of its own, so its return
       clears the flop of whichever code holds way 0, and that code is then
       evicted while in flight.
     - high
     - Each pending entry has an owns-way bit (in A0), cleared when its way
       is taken and written 0 for an uninserted lookup, and it gates the
       clear.
     - Murphi pipeline model, B0 switch.
   * - S2
     - With ``clk_phase`` high in the cycle before each AXI4-Lite edge,
       ``cfg_clk`` runs in antiphase to the outside master, and timing and a
       bench that uses ``cfg_clk`` do not show it.
     - high
     - ``clk_phase`` is high in the core cycle that starts at each AXI4-Lite
       edge; the bench makes its own AXI4-Lite clock.
     - Every bench run drives its own AXI4-Lite clock; ``reset_phase``.
   * - S3
     - One code can hold two pending entries; matched by code, the first
       return completes both, and the next duplicate waits for ever.
     - critical
     - The lookup tag names the entry; a return completes only that entry;
       duplicates join only the current entry.
     - Murphi pipeline model; bench run ``races``.
   * - S4
     - Cached column and dictionary pages survive into the next job, which
       then reads old data.
     - high
     - A start clears every page and line tag.
     - Bench run ``jobs``.
   * - S5
     - A repeated long string is read from one data bank at 16 bytes per
       cycle.
     - high
     - Every data bank holds every cached heap row, and tail row R is read
       from data bank R[1:0]; tail reads two rows per cycle.
     - Figure ``bytes_per_cycle``.
