Rebuild at PENDING_DEPTH 21 with the registered return tag
==========================================================

Both levels were rebuilt from a clean clone of commit 008ac10 with
``make lane top pictures`` (6 threads), after the lane RTL registered its
return tag, the pending depth went to 21 and the data cache became four
identical copies. This run gives the current figures and the pictures in
``runs/``.

Lane
----

Synthesis gave 27,716 cells (25,462 without buffers and ties) and 4,108 um2,
against the planned 27,000. The outline follows as before::

   FLOOR cell area 4107.6 um2, macro area 1264.0 um2, core 95.040 x 105.840 um, die 99.360 x 110.160 um
   SPARE 16 clusters of 7 sets, 784 cells, 107.8 um2 against 4624.0 um2 of logic (2.33%)
   SCAN 4 chains over 6333 flops and 0 lane chains, 109 lockup latches

The return-tag paths that set the earlier miss are gone. Repair closed the
last 21 ps, and the worst endpoints are now the output register's offset and
data bits behind the head pointer::

   u_order.out_offset[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  889.40  887.94    1.46 (MET)

The one-cycle probe path, read from the filter regfile through the compare to
the classify register, has 196 ps of slack, above the 120 ps kept for the B0
change (a)::

   u_classify.class_duplicate[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  884.15  687.67  196.48 (MET)

Top
---

Synthesis gave 52,344 cells (47,188 without buffers and ties), under the
54,000 that the size check allows but 2.6 times the planned 18,000. The die
shrank with the lane to 336.960 x 259.200 um (1.300:1), spine 122.240 um.

Repair took the top to -100 ps and -102 ns and stopped
(``[WARNING RSZ-0062] Unable to repair all setup violations``). The worst
endpoint is the write master's outstanding-beat counter, fed through
``mem_bid`` after its 500 ps input delay, then a data bank's address and the
output stages' byte slots::

   u_write_master.outstanding[10]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  890.30  990.38 -100.08 (VIOLATED)
   u_cache.u_data_cache.u_data1.u_macro/addr_in[7] (fakeram_256x128)  863.00  960.69  -97.69 (VIOLATED)
   u_output2.g_slot[2].g_byte[27].stored[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  880.89  964.75  -83.86 (VIOLATED)

The write master now registers the B channel (commit after 008ac10); the
data-bank address and the byte slots need RTL work that has not been done.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, earlier RTL
     - lane, this run
     - top, earlier RTL
     - top, this run
   * - synthesized cells
     - 36,095
     - 27,716
     - 57,393
     - 52,344
   * - placed cells
     - 40,072
     - 29,269
     - 67,241
     - 62,489
   * - WNS (ns)
     - -0.063
     - +0.0015
     - -0.154
     - -0.100
   * - TNS (ns)
     - -10.83
     - 0.00
     - -25.40
     - -102.31
   * - SLVT share
     - 19.2%
     - 10.9%
     - 10.6%
     - 12.3%
   * - utilization after placement
     - 64.6%
     - 62.0%
     - 70.6%
     - 71.8%

Not run: clock tree, routing, hold, IR drop. Timing is with ideal clocks and
placement parasitics at SS; figures through SRAMs are estimates.

Top with the registered write response
--------------------------------------

The top alone was then rebuilt in the same clone with the write master's
registered B channel (commit eb4e249), using the lane views above
(``make THREADS=8 top``). Synthesis gave 51,307 cells (46,281 without
buffers and ties). Repair now stops at -69 ps and -49.7 ns, and the worst
endpoints are the output stages' running offset and byte slots::

   u_output1.ofs[61]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  884.58  953.17  -68.59 (VIOLATED)
   u_output3.g_slot[1].g_byte[11].stored[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  889.99  956.54  -66.55 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - top, combinational write response
     - top, registered write response
   * - WNS (ns)
     - -0.100
     - -0.069
   * - TNS (ns)
     - -102.31
     - -49.72
   * - placed cells
     - 62,489
     - 61,336
   * - SLVT share
     - 12.3%
     - 11.6%

The goal of a placed top within 5% of the period (-47 ps) is still missed by
22 ps. The output stage's offset adder and byte alignment are next.
