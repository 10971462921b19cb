Lane density, fanout and input hold budget
==========================================

Run ``lane_density``: the lane from global placement to global routing with
the stages of commit 5df0c4d, ``make THREADS=8 lane-route``. It followed run
``lane_route``, whose first detailed pass left 18,871 violations.

Diagnosis of ``lane_route``
---------------------------

Cell area per 10 x 10 um bin after the tree, read from ``5_1_cts.odb`` (bins
of about 100 um2; the code buffer SRAMs fill x = 2 to 10 um and the filter
regfiles x = 21 to 30 um)::

   density 0.68, lane_route          density 0.60, lane_density
   y\x  0  10  20  30  40  50  60  70  80  90      0  10  20  30  40  50  60  70  80  90
   90   0  63  74  69  64  61  71  70  87  59     10  61  64  70  56  56  79  67  79  47
   50   .   9   .  49  60  64  76  71  81  58      .  37   .  42  57  55  73  68  73  47
   10   .  15  46  79  79  67  77  68  88  56      .  60  52  63  65  61  69  62  80  48

At 0.68 the placer packed the logic into the right half and left the channel
beside the code buffer nearly empty (9 to 35%). The tree and 1,733 hold
buffers then raised the right columns to 77 to 88%, where the router could
not reach the M1 pins: most violations were M2 end-of-line keep-outs and
shorts.

The hold buffers came from the lane's input budget. With a minimum input
delay of 0 at the lane's mean register clock, every short path from an input
to an SRAM data pin (50 ps of hold in the SRAM view) got about three BUFx2::

   col_fill_data[63] (in) -> hold5585 -> hold4276 -> hold5586 -> u_code_buffer.g_bank[1].u_bank.u_macro/wd_in[31]

Those buffers cost 160 ps at SS on the same inputs' long paths, which the top
then loses on its paths into the lane (``u_lane1/ret_data`` was the top's
worst endpoint at placement against views from the lane's tree). Every lane
input is driven at the top from a register, an SRAM or a port buffer, so the
lane now counts on 50 ps of clock-to-output at its inputs; the top's hold
against the lane views and the flat timing check hold that budget.

Changes
-------

- Lane global placement density 0.60 (``flow/global.tcl``).
- Lane input minimum delay 50 ps in both modes
  (``constraints/veleta_lane.func.sdc``, ``constraints/veleta_lane.shift.sdc``).
- Placement repair splits nets at 24 sinks and 60 um (``flow/place.tcl``).
- Hold repair with ``-max_buffer_percent 50``. With the stock limit, repair
  stopped after 40 buffers at -31 ps on 64 SRAM data pins::

     [WARNING RSZ-0064] Unable to repair all hold checks within margin.
     [INFO RSZ-0032] Inserted 40 hold buffers.

  With the delay cells (HB*) freed it stopped the same way (224 resized,
  3 buffers, -48 ps), so they stay barred.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_route`` (0.68)
     - ``lane_density`` (0.60)
   * - setup WNS at SS after placement (ps)
     - -2.3
     - -7.4
   * - hold buffers in the tree stage
     - 1,733
     - 788
   * - utilization after the tree
     - 66.8%
     - 65.8%
   * - setup WNS at SS after the tree (ps)
     - -2.6
     - -3.4
   * - hold WNS at FF after the tree (ps)
     - -1.0
     - +6.0
   * - global route usage M2 / M3
     - 49% / 54%
     - 57% / 62%
   * - global route wire length (um)
     - 323,239
     - 364,085
   * - setup WNS at SS at global route, before repair (ps)
     - -61.8
     - -431.8
   * - setup WNS at SS at global route, after repair (ps)
     - -17.1
     - -136.7
   * - setup TNS at SS at global route, after repair (ns)
     - -0.65
     - -2.23

The spread placement routes with no overflow, but with 13% more wire and with
the worst paths much longer. The worst path runs from the filter's probe
register through both regfile copies' compares to the classify register::

   clkbuf_1_1__f_u_filter.probe_clk_split2/Y   25.56  14.94  25.89  386.40 ^
   u_filter.probe_set[0]$_DFF_P_/CLK          151.76         50.40  436.80 ^
   ...
   _41479_/Y (AO21x1_ASAP7_75t_R)       23.48 279.64 125.06 1155.53 v
   _41487_/Y (OA211x2_ASAP7_75t_R)       0.71  29.58 169.67 1325.21 v
   ...
   -431.75   slack (VIOLATED)

Two causes show in it: single-sink nets of 12 to 23 fF (about 100 um of M2
and M3) across the lane, and the gated probe register's clock, 88 to 140 ps
later than the classify register's. A trial in a scratch folder at density
0.64 (same changes otherwise) gave -277 ps at global route, with the same
path worst (probe launch at 383 ps against capture at 294 ps, and 172 ps of
wire on one net). Raising the M2 and M3 adjustments to 0.5 and 0.4, to push
the long wires to M4 and M5, did not converge in global routing within 27
passes and was stopped.

The detailed route of this run and what it left are in ``lane_route2``.
