Lookup tag sized from the pending depth
=======================================

The lane numbers its pending entries 0 to ``PENDING_DEPTH`` - 1, but its
``lkup_tag`` and ``ret_tag`` ports were 6 bits wide. At depth 21 synthesis
tied ``lkup_tag[5]`` low through a buffer, which the structure check reports
as a constant lane output. At the top the bit went through the lookup queues
and the cache banks back to ``ret_tag``, and the 32 lookup-queue flops that
stored it have no timing arc in the lane's view.

The tag is now ceil(log2(``PENDING_DEPTH``)) bits wide. The depth is set once,
in the package ``veleta_pkg``, which gives the lane's parameter its default
and the top its ``TAG_WIDTH``. The top still passes no parameter to the lane
instances. The row-order queue keeps 6-bit entry numbers, so the classify
stage widens the entry number into it.

Both levels were synthesized with ``make THREADS=4 build/veleta_lane/1_synth.v
build/veleta/1_synth.v``. The earlier figures are from the netlists of the
parent commit. The lane keeps its flops, and its tag ports are 5 bits::

   output [4:0] lkup_tag;
   input [4:0] ret_tag;

.. list-table::
   :header-rows: 1

   * - figure
     - lane, 6-bit tag
     - lane, 5-bit tag
     - top, 6-bit tag
     - top, 5-bit tag
   * - synthesized cells
     - 28,422
     - 28,317
     - 51,539
     - 50,696
   * - flops
     - 6,221
     - 6,221
     - 10,179
     - 10,131
   * - area with macros (um2)
     - 5,427.7
     - 5,404.8
     - 14,149.7
     - 14,064.6
   * - output bits on a tie cell
     - 5
     - 4
     - 52
     - 52

The top loses 48 flops: 32 in the lookup queues, 8 crossbar and first-row
tag registers in the cache banks and 8 return-buffer entries. The four
constant lane outputs left are ``scan_out[0..3]``, which are tied until the
chains are stitched. The bench passes at both levels, and the RTL elaborates
without width warnings at depths 16, 21, 32, 33 and 48.

Not run: placement and the later stages, so the structure and constrained
checks have not been repeated on a final netlist. Both levels still have to
be rebuilt.
