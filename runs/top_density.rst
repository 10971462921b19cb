Top placement density
=====================

The top missed the placement goal by 22 ps in run ``rebuild_depth21``, with
the output stages' running offset and byte slots as the worst endpoints. Two
changes were tried on the same floorplan and power grid.

First, the second end offset of a reply now adds its two lengths to the
running offset in carry-save form, so it no longer waits for the first sum.
Repair may also size scan flops and clock gates now, because the x1 flops that
the scan swap leaves drove long nets at 130 to 200 ps of slew. With both, the
top still stopped at -91 ps (``make THREADS=4 top``, synthesis 51,539 cells).
The worst paths were now the byte slots of ``u_output3``, and their delay was
in the wires::

   u_output3.fill_position[0]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L)     53.33
   _49013_/Y (XNOR2x2_ASAP7_75t_SL)        23.40 fF    68.56   256.32
   _51737_/Y (AO222x2_ASAP7_75t_R)          1.72 fF   107.57   684.48
   u_output3.g_slot[2].g_byte[2].stored[2]$_DFF_P_/D                   -91.08 (VIOLATED)

The cells of each output stage were spread over most of the die: those of
``u_output3`` from x = 2 to 307 um, with a standard deviation of 68 um. The
top's logic fills about a third of the free area around the lanes, and at a
target density of 0.45 the placer had pushed part of it out of the spine into
the edge channels and the band between the lane rows.

Second, global placement at the top was run again from the same power-grid
database with a target density of 0.62, everything else unchanged (4 threads).
Repair then started at -220 ps instead of -353 ps and ended at -11 ps, and
placement took 212 s instead of 1,289 s.

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.45
     - density 0.62
   * - WNS before repair (ns)
     - -0.353
     - -0.220
   * - WNS after repair (ns)
     - -0.091
     - -0.011
   * - TNS after repair (ns)
     - -72.27
     - -0.04
   * - placed cells
     - 61,718
     - 59,262
   * - SLVT share
     - 11.8%
     - 8.7%
   * - cell area (um2)
     - 10,040
     - 9,661

The worst endpoints are now two lane inputs (``u_lane1/ret_data[43]`` at
-11 ps) and a byte slot of ``u_output1`` at -4 ps. Global routing has not
been run on this placement yet, so its congestion in the spine is not known.
Both figures are with ideal clocks, placement parasitics and the lane's
placed timing views.
