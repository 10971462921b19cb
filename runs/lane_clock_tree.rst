Lane clock tree
===============

The lane was the first level through the new clock-tree stage (``flow/cts.tcl``).
Clock gates with more than 64 sinks are split by location into copies of at
most 32, the SRAM clock pins join the register tree after the build, and
setup and hold are repaired with both corners loaded (hold margin 10 ps).

The first tree left setup at -145 ps at SS, and global routing made it
-190 ps. The worst endpoints were the enables of the order unit's output clock
gate, which clocked the 325 flops of the lane's output register::

   u_order.u_output_gate.u_cell_split10/ENA (ICGx1_ASAP7_75t_R) 1001.78 1396.60 -394.82 (VIOLATED)

That enable depends on ``out_ready``, which reaches the lane late from the
top, and the gate is clocked 100 to 150 ps before its flops because it drives a
subtree of its own. Repair cannot recover both. The output register now loads
through a data enable (commit 629c615), and the lane was rebuilt from
synthesis with ``make THREADS=8 lane``.

.. list-table::
   :header-rows: 1

   * - figure, after the tree and repair
     - output register on a clock gate
     - output register on a data enable
   * - setup WNS / TNS at SS (ns)
     - -0.145 / -3.52
     - -0.003 / -0.005
   * - hold WNS at FF (ps)
     - +6.7
     - -1.0
   * - clock latency at SS / FF (ps)
     - 311 / 177
     - 305 / 172
   * - register skew at SS / FF (ps)
     - 62 / 37
     - 36 / 37
   * - cells (buffers)
     - 32,015 (5,866)
     - 32,788 (5,677)
   * - utilization
     - 66.5%
     - 66.8%

The lane's die grew by one 0.432 um step in x with the new synthesis
(99.792 x 110.160 um). Hold at FF is 1 ps short after the tree; routing
repairs it again. Timing is with placement parasitics.
