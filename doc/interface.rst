veleta-lmg interface
====================

This page gives every port and register of the engine (``veleta``) and of
its lane partition (``veleta_lane``), the formats of the data structures in
memory, and the outcome wherever two requests can meet on one address or
resource. The behaviour behind the ports is in the specification
(``doc/specification.rst``). All ports are synchronous to ``clk`` unless a
table says otherwise. Multi-lane buses are packed with lane 0 in the lowest
bits.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - Core clock, 943 ps.
   * - ``clk_phase``
     - in
     - 1
     - High in the core cycle that starts at each AXI4-Lite clock edge. It is
       registered inside and enables the gate that makes ``cfg_clk``, so
       ``cfg_clk`` rises on the core edge that ends each high cycle of
       ``clk_phase``.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion. Also ARESETn of both
       ``mem_`` interfaces.
   * - ``cfg_rst_n``
     - in
     - 1
     - AXI4-Lite reset, active low, asynchronous assertion. Also ARESETn of
       the ``cfg_`` interface.

The outside AXI4-Lite master runs on the same phase as ``cfg_clk``: its clock
edges fall on the core edges at which ``cfg_clk`` rises. With
``clk_phase`` high in core cycle [2k, 2k+1) the internal enable is high in
[2k+1, 2k+2) and ``cfg_clk`` rises at core edges 2k+2, which are the outside
master's edges.

Minimum reset lengths: ``rst_n`` low for 8 core cycles, ``cfg_rst_n`` low
for 8 AXI4-Lite cycles (16 core cycles), both with ``clk`` and
``clk_phase`` running. Each reset is synchronized to its clock inside; the
logic leaves reset two of its clock edges after the port rises. Every
handshake output is low from the first rising edge of its clock after its
reset port falls. A core reset ends the job: a handshake taken at the last
edges before it, a write response included, is not counted after it, and
the next job runs as after power-up.

Row-ID links and offset replies (west)
--------------------------------------

One link per lane, ``l`` = 0 to 3. Bits for lane ``l`` sit at
``[64*l +: 64]``, ``[2*l +: 2]`` and ``[l]``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``row_valid``
     - in
     - 4
     - Beat valid.
   * - ``row_ready``
     - out
     - 4
     - Beat accepted when valid and ready are high at a rising edge. Low
       while the core is in reset, while the lane is not enabled by the
       running job, and after the job's last beat.
   * - ``row_id``
     - in
     - 256
     - Two 32-bit row IDs per lane; bits [31:0] of a lane's field are the
       older row.
   * - ``row_keep``
     - in
     - 8
     - Per row: 1 if the row is present. A beat with keep 00 is not allowed
       except with ``row_last``.
   * - ``row_last``
     - in
     - 4
     - Last beat of the lane's job.
   * - ``row_ofs_valid``
     - out
     - 4
     - Offset reply valid.
   * - ``row_ofs_ready``
     - in
     - 4
     - Offset reply accepted.
   * - ``row_ofs``
     - out
     - 256
     - Two 32-bit end offsets per lane, in the order of the rows.
   * - ``row_ofs_keep``
     - out
     - 8
     - Per offset: 1 if present. A reply never carries a row of a later beat
       ahead of an earlier one.
   * - ``row_ofs_last``
     - out
     - 4
     - The reply holds the last row of the lane's job. After an empty last
       beat (keep 00) it comes with the last row if that has not left, else
       on a reply with keep 00.

The end offset of a row is the byte count of all strings of the lane's job up
to and including that row, so the first row's string starts at offset 0 of
the lane's output buffer and a null row repeats the previous end offset.

AXI4 read master (south)
------------------------

A standard AXI4 read master, 256-bit data, 32-bit addresses. Only the signals
below exist; the slave must take ARCACHE 0011, ARPROT 000, ARLOCK 0 and
ARQOS 0.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``mem_arvalid``, ``mem_arready``
     - out, in
     - 1, 1
     - Read address handshake.
   * - ``mem_araddr``
     - out
     - 32
     - Always 256-byte aligned.
   * - ``mem_arid``
     - out
     - 4
     - Requester: 0 to 3 column pages of lanes 0 to 3, 4 to 7 offset pages
       of cache banks 0 to 3, 8 dictionary heap lines.
   * - ``mem_arlen``, ``mem_arsize``, ``mem_arburst``
     - out
     - 8, 3, 2
     - Always 7 (8 beats), 5 (32 bytes) and INCR.
   * - ``mem_rvalid``, ``mem_rready``
     - in, out
     - 1, 1
     - Read data handshake.
   * - ``mem_rdata``
     - in
     - 256
     - Byte ``i`` of the beat is bits [8i+7:8i].
   * - ``mem_rid``, ``mem_rresp``, ``mem_rlast``
     - in
     - 4, 2, 1
     - Beats of different IDs may interleave. A response other than OKAY
       sets STATUS.error; the data is used as returned.

At most one burst per ID is outstanding, so at most nine in all.

AXI4 write master (south)
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``mem_awvalid``, ``mem_awready``
     - out, in
     - 1, 1
     - Write address handshake.
   * - ``mem_awaddr``
     - out
     - 32
     - Always 32-byte aligned.
   * - ``mem_awid``
     - out
     - 2
     - Lane number.
   * - ``mem_awlen``, ``mem_awsize``, ``mem_awburst``
     - out
     - 8, 3, 2
     - Always 0 (one beat), 5 (32 bytes) and INCR.
   * - ``mem_wvalid``, ``mem_wready``
     - out, in
     - 1, 1
     - Write data handshake.
   * - ``mem_wdata``, ``mem_wstrb``, ``mem_wlast``
     - out
     - 256, 32, 1
     - One beat per address; ``mem_wlast`` is always 1.
   * - ``mem_bvalid``, ``mem_bready``
     - in, out
     - 1, 1
     - Write response handshake.
   * - ``mem_bid``, ``mem_bresp``
     - in
     - 2, 2
     - A response other than OKAY sets STATUS.error.

The address and data of a beat are offered in the same cycle; either channel
may be accepted first. Beats of one lane are issued in output order with one
ID, so the slave keeps their order. A partial beat can be followed by a
second beat to the same address with the other byte strobes.

AXI4-Lite slave (east)
----------------------

Clocked by ``cfg_clk``. 32-bit data, 8-bit addresses; byte strobes are
honoured on every writable register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr``
     - in, out, in
     - 1, 1, 8
     - Write address.
   * - ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata``, ``cfg_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - Write data.
   * - ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp``
     - out, in, out
     - 1, 1, 2
     - Write response, always OKAY.
   * - ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr``
     - in, out, in
     - 1, 1, 8
     - Read address.
   * - ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata``, ``cfg_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - Read data, always OKAY.

One write and one read are handled at a time. A write completes when both its
address and its data have arrived, in either order.

Test
----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; also opens every clock gate.
   * - ``test_mode``
     - in
     - 1
     - Held high in scan modes; opens the ``cfg_clk`` gate.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains. Outputs are 0 in the RTL; chains are stitched in the
       layout.

Registers
---------

Addresses are byte offsets on the AXI4-Lite slave. Address bits [1:0] are
ignored. Unlisted addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CTRL
     - RW
     - 0
     - [0] start: writing 1 starts a job when the engine is idle and is
       ignored otherwise; reads 0. [7:4] lane_enable.
   * - 0x04
     - STATUS
     - RO; [8] W1C in B0
     - 0
     - [0] busy. [7:4] lane_done. [8] over_limit (reserved in A0, reads 0;
       sticky in B0, see below). [9] error.
   * - 0x08
     - LEN_LIMIT
     - RW
     - 0xff
     - [7:0] string length limit.
   * - 0x0C
     - DICT_BASE
     - RW
     - 0
     - [31:8] offset table base; [7:0] read 0.
   * - 0x10
     - HEAP_BASE
     - RW
     - 0
     - [31:8] string heap base; [7:0] read 0.
   * - 0x20 + 4l
     - COL_BASE[l]
     - RW
     - 0
     - [31:8] column base of lane ``l``; [7:0] read 0.
   * - 0x30 + 4l
     - OUT_BASE[l]
     - RW
     - 0
     - [31:5] output buffer base of lane ``l``; [4:0] read 0.
   * - 0x40 + 4l
     - FETCH_COUNT[l]
     - RO
     - 0
     - Lookups issued by lane ``l`` in the current or last job.
   * - 0x50 + 4l
     - DUP_COUNT[l]
     - RO
     - 0
     - Rows of lane ``l`` classified as duplicates.
   * - 0x60
     - OVER_LIMIT_COUNT
     - RO
     - 0
     - Lookups whose offset-table entry has a length above the limit, each
       counted once.

CTRL, LEN_LIMIT, the bases and lane_enable are reset by ``cfg_rst_n``.
STATUS, the counters and the copies of the bases used by a job are in the
core and reset by ``rst_n``. A start copies LEN_LIMIT, DICT_BASE, HEAP_BASE,
COL_BASE, OUT_BASE and lane_enable into the core and clears the counters,
STATUS.lane_done, STATUS.error and, in B0, STATUS.over_limit. busy rises
in the core cycle after the start reaches the core and falls when every
enabled lane is done. A lane is done when the write response of its last
output beat has arrived and its last offset reply has been accepted. When
the job's last handshake is an offset reply taken after every write
response has arrived, busy falls at the first core edge after that reply.
A start is judged once, in the core cycle that begins at the AXI4-Lite edge
at which ``cfg_bvalid`` rises for its write, and is taken only if busy is
low in that cycle. A start whose ``cfg_bvalid`` edge comes two or more core
edges before the core logic leaves reset is lost; a later one is judged as
above. lane_done of a lane that the job does not enable reads 0. A start
with lane_enable 0 clears the counters and STATUS like any other, and busy
falls again.

STATUS.over_limit in B0 is set at the core edge after a lookup's
offset-table entry returns a length above the job's LEN_LIMIT copy, by the
compare that OVER_LIMIT_COUNT uses, and holds until it is
cleared. A write to STATUS with bit 8 at 1 and byte strobe 1 clears it;
other bits of STATUS ignore writes. The clear takes effect at the AXI4-Lite
edge that ends the write's cycle, the edge at which ``cfg_bvalid`` rises. A
start and ``rst_n`` also clear it, and ``cfg_rst_n`` leaves it.

Data formats in memory
----------------------

Column. Lane ``l`` reads row ``r`` at COL_BASE[l] + 4r as a little-endian
32-bit word: [29:0] code, [30] reserved (0), [31] null. A null row has an
empty string. The column is fetched in pages of 64 rows (256 bytes).

Offset table. Code ``c`` has a little-endian 32-bit entry at DICT_BASE + 4c:
[23:0] string offset from HEAP_BASE, [31:24] length in bytes (0 to 255). The
table is fetched in pages of 64 codes.

String heap. A string of up to 16 bytes lies inside one 16-byte aligned row of
the heap. A longer string starts on a 16-byte boundary. The heap is fetched
in lines of 256 bytes.

Output. Lane ``l`` writes the strings of its rows in row order, without gaps,
from OUT_BASE[l]. Bytes outside the strings are never written, since byte
strobes cover only string bytes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Two rows of one beat with the same code
     - One lookup; the other row is a duplicate of it and counts in
       DUP_COUNT. Both rows get the string.
   * - Two rows of one beat in the same code bank (same parity)
     - The older row is read first, the other in the next cycle. Output
       order is unchanged.
   * - A row whose column page is absent
     - It waits alone for the page fill; up to one such row per lane waits
       while later rows go on. While a row waits in the miss register, at
       most ``PENDING_DEPTH`` - 1 later rows pass the dispatcher; with the
       two beats that the intake holds, the link takes at most
       ``PENDING_DEPTH`` + 3. Output order is unchanged.
   * - A row probed while its code's lookup returns
     - A return written before the row's filter access edge leaves the code
       not in flight, so the row issues a new lookup. A return written at that
       edge or later, up to the row's classify cycle, makes the row a
       duplicate of that lookup, and it takes its result. Either way the row
       gets its string.
   * - A code whose earlier lookup is still in flight but whose filter way
       was taken by another code (A0)
     - The code is fetched again under a new pending entry. Each return
       completes only the entry named in its tag, and later duplicates join
       the newest entry.
   * - A new code whose filter set has both ways in flight (B0)
     - No way is taken. The code is fetched under a new pending entry that
       owns no way, and every later row of it is fetched again the same way
       until a way is free (duplicate fetch). Each return completes its own
       entry and clears no in-flight flop; the strings leave in row order.
   * - Two unique rows of different codes in one classify stage whose
       inserts would take the same way (B0)
     - The slot-0 (even) row of a stage is classified first. The first row
       takes the way. The second row is fetched without an insert, even when
       the other way is free.
   * - A write that clears STATUS.over_limit and an offset-table read above
       the limit in one core cycle (B0)
     - The bit is set. A read above the limit whose compare ends at the
       clearing edge or later survives the clear; one that ends earlier is
       cleared with it.
   * - Two lanes' lookups to one cache bank in one cycle
     - Served one per cycle, lanes in round-robin order. A lane's lookups to
       other banks are not held up.
   * - A lookup that misses in a bank (offset page or heap line)
     - That bank stops taking lookups until the fill returns, then serves
       the lookup again. Other banks go on.
   * - A first-row read and a tail read, or two output stages' tail reads,
       to one data bank in one cycle
     - One is served, the other retried in the next cycle; a request that
       lost is served before a newer one. A fill write takes the bank first.
   * - A column page fill while rows of that lane wait or stream
     - Fill words take the code banks first, and rows wait in those
       cycles; the waiting row goes on after the page's last word.
   * - A fill and a lookup for the same heap line or offset page
     - The line or page is marked absent from its first fill beat to its
       last. A read in that window misses and is retried after the fill.
   * - Fills from several requesters
     - Address requests are served round robin over the nine IDs, at most
       one burst per ID. Read beats are taken in the order they arrive.
   * - Output beats of several lanes
     - Round robin over lanes with a beat ready. Order within a lane is
       kept.
   * - Two output beats of one lane to one address
     - Issued in output order with the same ID; the strobes of the two
       beats never overlap.
   * - Writes and fills on overlapping addresses
     - The order is free. Software must not place an output buffer over a
       column, the offset table or the heap of the running job.
   * - A start while busy
     - Ignored.
   * - An AXI4-Lite write to a base during a job
     - Takes effect at the next start; the running job uses its copy.

B0 revision
-----------

B0 has the same ports and register map. Two behaviours differ:

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
   * - Filter way taken by a unique row
     - The way that holds the code, else an invalid way, else the way not
       inserted last.
     - The way that holds the code, else an invalid way, else the way not in
       flight, else the way not inserted last. None when both ways are in
       flight, or when the first row of the same classify stage has just
       taken the chosen way.
   * - STATUS[8] over_limit (0x04)
     - Reserved, reads 0, writes ignored.
     - Sticky. Reset to 0 by ``rst_n``, kept by ``cfg_rst_n``. Set by an
       offset-table read above the limit, cleared by a start and by writing
       1 with byte strobe 1 (write-one-to-clear). A set in the clearing
       cycle wins.

A row that takes no way still gets its string in order. Its code is in
flight without a way, so FETCH_COUNT counts each such row and DUP_COUNT
does not.

Lane partition
--------------

``veleta_lane`` is placed four times. Its ports face the spine on one edge.
Every port is synchronous to ``clk``; ``rst_n`` here is the top's
synchronized core reset, taken as a synchronous input. ``PENDING_DEPTH``
(allowed 16 to 48) is its only parameter. Its default of 21 is set in the
package ``veleta_pkg``, and the top never overrides it but sizes its own tag
paths from the same package. A tag carries a pending-table entry number, so
the tag ports are ceil(log2(``PENDING_DEPTH``)) bits wide (TAG_WIDTH), which
is 4 at a depth of 16, 5 from 17 to 32 and 6 from 33 to 48.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Clock and synchronous active-low reset.
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - Test; ``scan_out`` is 0 in the RTL.
   * - ``job_start``
     - in
     - 1
     - One-cycle pulse at a job start; empties the column page tags. Given
       only while ``idle`` is high.
   * - ``run``
     - in
     - 1
     - The lane takes beats only while high. It stays high for the whole
       job of an enabled lane.
   * - ``row_valid``, ``row_ready``, ``row_id``, ``row_keep``, ``row_last``
     - in, out, in, in, in
     - 1, 1, 64, 2, 1
     - The lane's row-ID link, straight from the top's ports. ``row_ready``
       is low in reset, while ``run`` is low and after a beat with
       ``row_last`` until the next ``job_start``.
   * - ``col_req_valid``, ``col_req_ready``, ``col_req_page``
     - out, in, out
     - 1, 1, 26
     - Column page fill request: page number (row ID bits [31:6]). At most
       one outstanding.
   * - ``col_fill_valid``, ``col_fill_ready``, ``col_fill_data``
     - in, out, in
     - 1, 1, 64
     - Fill data, 32 pieces per page in row order: bits [31:0] the even
       row, [63:32] the odd row.
   * - ``lkup_valid``, ``lkup_ready``, ``lkup_code``, ``lkup_tag``
     - out, in, out, out
     - 1, 1, 30, 5
     - Lookup of a unique code; the tag is the pending-table entry
       (TAG_WIDTH bits).
   * - ``ret_valid``, ``ret_tag``, ``ret_length``, ``ret_offset``, ``ret_data``
     - in
     - 1, 5, 8, 24, 128
     - Lookup return, always taken: the entry, the string's length and heap
       offset, and the 16-byte heap row that holds the string's first byte.
   * - ``out_valid``, ``out_ready``, ``out_keep``, ``out_last``
     - out, in, out, out
     - 1, 1, 2, 1
     - Rows leaving in order, up to two per cycle. ``out_last`` marks the
       job's last row (or an empty last beat with keep 00). The lane uses
       ``out_ready`` combinationally, so the top drives it from a flop.
   * - ``out_length``, ``out_offset``, ``out_data``
     - out
     - 16, 48, 256
     - Per row ``i``: length [8i +: 8], heap offset [24i +: 24], heap row
       [128i +: 128]. Null rows have length 0.
   * - ``stat_fetch``, ``stat_dup``
     - out
     - 1, 2
     - Pulses: a lookup issued; the number of rows classified as duplicates
       in this cycle.
   * - ``idle``
     - out
     - 1
     - No row in the lane and no fill outstanding.
