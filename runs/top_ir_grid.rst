Data bank grid trials (run top_ir_grid)
======================================

Sign-off reads the top's static drop at 3.06% on VDD and 2.77% on VSS
(``signoff_top8``), against the top's 2.5% share. Both worst nodes are data
banks: ``u_data3`` on VDD and ``u_data0`` on VSS, at the bank's centre line
(x at the bank's middle, y = 85.104 um). This run looks for the grid change
that cures it.

Method
------

A copy of the final top of run ``top_eco_repair`` had every VDD and VSS
special wire and supply pin deleted, and the grid part of
``flow/veleta/pdn.tcl`` (from the supplies to ``pdngen``, with its strap
clearance check) run again with one change at a time. Sign-off's own IR
scripts, with only the database path and working folder changed, then read
the drop. With the grid unchanged the rebuild gives the same 166,140 supply
shapes, and the voltages equal sign-off's byte for byte. Each reading took
about 4 minutes and 4.3 GB. No trial was routed or checked for DRC.

Where the drop builds up
------------------------

Each data bank draws 11.0 mW, 15.7 mA per net, which sign-off injects at the
middles of its 110 M4 pin strips. The current climbs three 0.12 um M5
straps to the M6 straps every 21.6 um, and runs along M6 to the one M7
strap of its net over the bank. The middle M5 strap carries 9.2 mA, the
outer two 2.2 and 4.3 mA. Cutting the resistance of layers in turn, about
8 mV of the 21.4 mV at bank 3 builds up on M4 to M5 and another 8 mV on M6
to M7; V5 takes 1.3 mV.

Trials
------

.. list-table::
   :header-rows: 1

   * - grid over the data banks
     - worst bank, VDD
     - worst bank, VSS
     - supply tracks over a bank, M5 / M6 / M7
   * - as built
     - 3.06% (21.4 mV)
     - 2.77% (19.4 mV)
     - 24 / 44 / 30
   * - M6 straps centred on the bank
     - 2.98%
     - 2.75%
     - 24 / 48 / 30
   * - M5 every 2.7 um
     - 2.56%
     - 2.36%
     - 48 / 44 / 30
   * - M5 0.216 um wide
     - 2.53%
     - 2.29%
     - 36 / 44 / 30
   * - M5 0.312 um wide
     - 2.42%
     - 2.21%
     - 48 / 44 / 30
   * - M6 0.544 um wide
     - 2.63%
     - 2.38%
     - 24 / 76 / 30
   * - M5 0.216 um and M6 0.544 um wide
     - 2.18%
     - 2.00%
     - 36 / 76 / 30
   * - own M7 straps, 0.544 um every 5.4 um
     - 2.40%
     - 1.91%
     - 24 / 44 / 60
   * - a pair of 0.288 um M7 straps over each M5 pair
     - 2.17%
     - 2.07%
     - 24 / 44 / 36
   * - M5 0.216 um wide and a pair of 0.288 um M7 straps over each M5 pair
     - 1.78% (12.4 mV)
     - 1.70% (11.9 mV)
     - 36 / 44 / 36

The last grid leaves M6, the only horizontal signal layer over the banks,
as it is, and costs 12 M5 and 6 M7 tracks a bank. It is on the branch
``ret-head`` (commit ``9c0f81e``) for the next build of the top, and has run
through ``flow/veleta/pdn.tcl`` on the top's floorplan with the clearance
check passing.

With the banks cured, the top's worst nodes become lane terminals, which no
trial changed: ``u_lane3`` at 2.40% (16.8 mV) on VSS and ``u_lane2`` at
2.02% on VDD. With the lane's own 0.461% and 0.447%, the two levels then
add up to 2.86% and 2.47%, under the 3% of the IR split. Routability of the
wider M5 and the new M7 has not been judged.
