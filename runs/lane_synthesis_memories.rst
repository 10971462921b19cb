Lane synthesis: register arrays left as memories
=================================================

The first synthesis of ``veleta_lane`` stopped at the end of the ORFS script,
in its ``check -assert``::

   Warning: Cell veleta_lane.u_order.queue_entry is an unmapped internal cell of type $mem_v2.
   Warning: Cell veleta_lane.u_pending.entry_code is an unmapped internal cell of type $mem_v2.
   Warning: Cell veleta_lane.u_pending.entry_data is an unmapped internal cell of type $mem_v2.
   ...
   ERROR: Found 6 problems in 'check -assert'.

Cause
-----

The slang frontend offers every unpacked array to memory inference. The
pending table and the row-order queue write each entry under its own clock
gate (``u_alloc_gate``, ``u_result_gate``, ``u_entry_gate``), so the inferred
memories have one write clock per entry, and ``memory_map`` refuses them::

   Not mapping memory \u_pending.entry_data in module \veleta_lane (write clock 1 is incompatible with other clocks).

Fix
---

The lane and the top have no array that is meant as a memory: every SRAM is a
macro behind its wrapper. Both configurations now pass
``SYNTH_SLANG_ARGS = --no-implicit-memories``, so the arrays are elaborated as
flops from the start. The per-entry
clock gates stay as the RTL wrote them.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - unmapped ``$mem_v2`` cells
     - 6
     - 0
   * - cells
     - no netlist
     - 36,095
   * - flops (``DFFHQNx1``)
     - no netlist
     - 8,659
   * - clock gates (``ICGx1``)
     - no netlist
     - 131
   * - cell area without macros
     - no netlist
     - 5,556 um2

Not checked here: whether the flops that replace the arrays are equivalent to
the RTL. That is the ``equiv`` check of sign-off, which has not been run.
