Top synthesis: black-box lanes and size
=======================================

The top is synthesized with the four lanes as black boxes
(``SYNTH_BLACKBOXES = veleta_lane``), so that it can start before the lane
views exist. The first three attempts each stopped for a different reason.

Elaboration
-----------

The top's file lists name only the top and cache RTL, and the lanes' ports come
from the lane RTL, which also holds the regfile wrapper. slang then stopped::

   rtl/veleta_sram_128x64.sv:13:3: error: unknown module 'fakeregfile_128x64'

The regfile Liberty is now among the top's ``ADDITIONAL_LIBS``. It adds no
cell to the netlist.

Parameter on the black box
--------------------------

The netlist kept the lane parameter on each black-box instance
(``veleta_lane #(.PENDING_DEPTH(32'b...100000)) u_lane0``), and OpenSTA could
not read it::

   [ERROR STA-0171] /work/main/build/veleta/1_synth.v line 443763, syntax error

``flow/veleta/canonicalize.tcl`` now unsets ``PENDING_DEPTH`` on the
``veleta_lane`` cells before synthesis. The top never overrides it, so the
lane keeps its default of 32.

ORFS database step
------------------

ORFS's ``synth`` target ends by reading the netlist into a database, which
needs a LEF for every cell::

   [ERROR ORD-2013] instance u_lane0 LEF master veleta_lane not found.

The make rule now asks ORFS for ``1_2_yosys.v`` alone, and our own floorplan
stage reads the netlist with the lane's abstract.

Size
----

The first netlist that came out was four times the planned size of the top's
own logic. Without its 6,840 buffers and ties it held 63,750 cells, over the
1.5 x 36,000 that the size check allows for ``files.synth``. The RTL changed
while the top was being placed, and the second netlist, which the top placement
run uses, holds 51,689 cells without buffers and ties, just
inside that bound. Most cells outside the flops are the AO21/AND2/NAND2/OA211
trees of the byte alignment and the crossbars.

.. list-table::
   :header-rows: 1

   * - instance
     - flops, first netlist
     - flops, second netlist
   * - ``u_cache``
     - 5,157
     - 5,298
   * - ``u_output0`` to ``u_output3``
     - 1,290 each
     - 935 each
   * - ``u_write_master``
     - 663
     - 663
   * - ``u_control``
     - 569
     - 565
   * - ``u_regs``
     - 347
     - 343

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - first netlist
     - second netlist
   * - cells
     - about 18,000
     - 70,592
     - 57,393
   * - flops
     - no figure
     - 11,897
     - 10,610
   * - clock gates
     - no figure
     - 551
     - 587
   * - cell area without macros
     - about 2,200 um2
     - 9,189 um2
     - 7,956 um2
   * - SLVT share
     - under 32%
     - 12.2%
     - 14.3%

The size check of sign-off was not run on either netlist.
