Lane routing, first pass
========================

The lane with its output register on a data enable (commit 629c615, stages
as of commit d88123f) was taken from its clock tree into routing with
``make THREADS=8 ROUTE_PASSES=1 lane``. Global routing on M2 to M5, with
adjustments of 0.3, 0.15, 0.1 and 0.1, had no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              213433        105629           49.49%             0 /  0 /  0
   M3              365171        196462           53.80%             0 /  0 /  0
   M4              288921         99342           34.38%             0 /  0 /  0
   M5              278319         37614           13.51%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route
     - global route, repaired
   * - setup WNS at SS (ps)
     - -2.6
     - -61.8
     - -17.1
   * - setup TNS at SS (ns)
     - -0.005
     - not kept
     - -0.65
   * - hold WNS at FF (ps)
     - -1.0
     - -14.9
     - +7.7

The detailed router's first pass took 32 minutes on 8 threads and left
18,871 violations, most of them end-of-line keep-outs, spacing and shorts on
M2 and M3::

   [INFO DRT-0199]   Number of violations = 18871.
   eolKeepOut           0   4980      0   1147      0   1113      0     75
   Short                0   1441     86    838     19    549     15     67

M2 and M3 carry half of their capacity at global route, and the lane sits at
66.8% utilization after the tree, with M1 to M5 only. The next pass was still
running when this record was written, so the lane has no routed database,
GDS or routed views yet, and no sign-off run. The next steps are to lower the
lane's density after the tree (hold buffers took it from 62% to 67%) or
widen its die within the 54% starting utilization, and to judge that at
global route with M2 demand as the figure.
