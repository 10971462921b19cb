`timescale 1ns/1ps

package veleta_tb_pkg;

  // REPORTING

  int error_count = 0;
  bit trace = 0;
  int max_errors = 1;
  longint core_edge = 0;

  function automatic void fail(string check, string message);
    error_count++;
    $display("ERROR at %0.3f ns, core edge %0d, %s: %s", $realtime, core_edge, check, message);
    if (error_count == max_errors) begin
      $display("BENCH FAIL %s", check);
      $finish;
    end
  endfunction

  // REGISTER MAP

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] LEN_LIMIT = 8'h08;
  localparam logic [7:0] DICT_BASE = 8'h0C;
  localparam logic [7:0] HEAP_BASE = 8'h10;
  localparam logic [7:0] COL_BASE = 8'h20;
  localparam logic [7:0] OUT_BASE = 8'h30;
  localparam logic [7:0] FETCH_COUNT = 8'h40;
  localparam logic [7:0] DUP_COUNT = 8'h50;
  localparam logic [7:0] OVER_LIMIT_COUNT = 8'h60;

  localparam int PENDING_DEPTH = veleta_pkg::PENDING_DEPTH;

  // BENCH CONTROL

  logic rst_n = 0;
  logic cfg_rst_n = 0;
  logic flush = 0;
  event negedge_tick;

  typedef struct {
    bit write;
    bit prompt;         // both write channels at once, ready for the response
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } cfg_request_t;

  cfg_request_t cfg_queue [$];
  int cfg_tickets = 0;
  int cfg_served = 0;
  logic [31:0] cfg_reply_data = 0;
  bit cfg_reply_okay = 0;
  int cfg_reply_edges = 0;
  longint cfg_write_edge = 0;   // core edge of the last write's handshake, address and data both taken
  longint cfg_read_edge = 0;    // core edge of the last read address handshake

  // MEMORY

  // Sparse store of 32-byte words, keyed by address[31:5]. Unwritten words
  // read a pattern of their address so that a stray read is never all zeros.
  logic [255:0] memory_words [int unsigned];

  function automatic logic [255:0] read_beat(logic [31:0] address);
    int unsigned key = address[31:5];
    if (memory_words.exists(key))
      return memory_words[key];
    return {8{address[31:5], 5'h15}};
  endfunction

  function automatic logic [7:0] read_byte(logic [31:0] address);
    logic [255:0] beat = read_beat(address);
    return beat[8 * address[4:0] +: 8];
  endfunction

  function automatic void write_byte(logic [31:0] address, logic [7:0] value);
    logic [255:0] beat = read_beat(address);
    beat[8 * address[4:0] +: 8] = value;
    memory_words[address[31:5]] = beat;
  endfunction

  function automatic logic [31:0] read_word(logic [31:0] address);
    logic [31:0] value;
    for (int i = 0; i < 4; i++)
      value[8 * i +: 8] = read_byte(address + i);
    return value;
  endfunction

  function automatic void write_word(logic [31:0] address, logic [31:0] value);
    for (int i = 0; i < 4; i++)
      write_byte(address + i, value[8 * i +: 8]);
  endfunction

  // JOB COPIES

  logic [31:0] job_col_base [4];
  logic [31:0] job_out_base [4];
  logic [31:0] job_dict_base = 0;
  logic [31:0] job_heap_base = 0;
  logic [7:0] job_len_limit = 8'hff;
  logic [3:0] job_lane_enable = 0;
  bit job_armed = 0;
  bit job_error_expected = 0;

  // ROW LINKS

  typedef struct packed {
    logic [31:0] row0;
    logic [31:0] row1;
    logic [1:0] keep;
    logic last;
    logic probe;        // isolated hit whose latency is measured
    logic [15:0] gap;   // idle cycles before the beat is offered
  } beat_t;

  beat_t beat_queue [4][$];
  int ofs_ready_percent = 100;
  int reply_hold_edges = -1;    // replies held until this many edges after the next AXI4-Lite write
  longint reply_hold_mark = 0;  // edge of the write before that one
  int row_valid_percent = 100;

  // Row links as sampled at the last edge
  logic [3:0] row_ready_seen = 0;
  logic [3:0] row_taken_seen = 0;
  int ready_idle_edges [4];   // row_ready high while row_valid is low
  int skid_edges [4];         // row_ready low after a beat taken: the skid entry holds it

  // EXPECTED RESULTS PER LANE

  logic [31:0] expected_ends [4][$];
  logic [7:0] expected_bytes [4][$];
  bit byte_written [4][$];
  logic [31:0] running_end [4];
  bit last_accepted [4];
  bit last_replied [4];
  longint last_accept_edge [4];
  longint last_reply_edge [4];
  int replies_taken [4];
  int rows_accepted [4];
  int nonnull_rows [4];
  int distinct_codes [4];
  int bytes_expected [4];
  int bytes_written [4];
  int writes_issued [4];
  int writes_acked [4];
  bit lane_wrote [4];
  logic [31:0] lane_last_address [4];
  int over_rows = 0;
  int over_distinct = 0;
  bit seen_code [longint unsigned];
  bit seen_over_code [longint unsigned];
  int exact_fetch [4];
  int exact_dup [4];
  int exact_over = -1;
  int column_bursts [4];

  // MEASUREMENT

  bit measure_rows = 0;
  bit measure_bytes = 0;
  longint measure_edges [$];
  int measure_amounts [$];
  longint probe_edge [4];
  logic [31:0] probe_address [4];
  bit probe_armed [4];
  int probe_latency [4];

  // MEMORY SLAVE SETTINGS

  int read_latency_min = 4;
  int read_latency_max = 4;
  int ar_ready_percent = 100;
  int r_valid_percent = 100;
  bit r_interleave = 0;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int b_delay_max = 0;
  int read_error_countdown = -1;
  int write_error_countdown = -1;
  bit hold_enable = 0;
  logic [31:0] hold_address = 0;
  int hold_id = 0;
  bit hold_seen = 0;
  longint read_beats = 0;
  longint read_bursts [9];      // read addresses taken per ARID over the run
  bit rready_seen = 0;          // mem_rready at the last edge
  bit bready_seen = 0;
  bit ar_taken_seen = 0;
  bit b_taken_seen = 0;          // a write response taken at the last edge
  int b_taken_id = 0;           // and its BID
  bit read_mid_burst = 0;
  bit write_owed = 0;
  bit w_offered = 0;
  longint r_wait_edges = 0;     // edges that the offered read beat has waited for RREADY
  int r_wait_id = 0;

  function automatic void clear_lane(int lane);
    expected_ends[lane].delete();
    expected_bytes[lane].delete();
    byte_written[lane].delete();
    running_end[lane] = 0;
    last_accepted[lane] = 0;
    last_replied[lane] = 0;
    last_accept_edge[lane] = -1;
    last_reply_edge[lane] = -1;
    rows_accepted[lane] = 0;
    nonnull_rows[lane] = 0;
    distinct_codes[lane] = 0;
    bytes_expected[lane] = 0;
    bytes_written[lane] = 0;
    writes_issued[lane] = 0;
    writes_acked[lane] = 0;
    lane_wrote[lane] = 0;
    exact_fetch[lane] = -1;
    exact_dup[lane] = -1;
    probe_armed[lane] = 0;
    probe_latency[lane] = -1;
    column_bursts[lane] = 0;
  endfunction

  function automatic void clear_job();
    for (int lane = 0; lane < 4; lane++)
      clear_lane(lane);
    seen_code.delete();
    seen_over_code.delete();
    over_rows = 0;
    over_distinct = 0;
    exact_over = -1;
    job_error_expected = 0;
  endfunction

  function automatic bit lane_complete(int lane);
    return last_replied[lane] && expected_ends[lane].size() == 0 && bytes_written[lane] == bytes_expected[lane]
           && writes_acked[lane] == writes_issued[lane];
  endfunction

  // A beat taken at a row_ port: the rows' strings and end offsets, read
  // from memory through the job's copies of the bases.
  function automatic void accept_beat(int lane, beat_t beat, longint edge_index);
    for (int slot = 0; slot < 2; slot++) begin
      logic [31:0] row;
      logic [31:0] column;
      logic [31:0] entry;
      logic [29:0] code;
      logic [31:0] start;
      int length;
      longint unsigned key;
      if (!beat.keep[slot])
        continue;
      row = slot ? beat.row1 : beat.row0;
      column = read_word(job_col_base[lane] + 32'(4 * row));
      code = column[29:0];
      length = 0;
      start = running_end[lane];
      rows_accepted[lane]++;
      if (!column[31]) begin
        entry = read_word(job_dict_base + {code, 2'b00});
        length = entry[31:24];
        for (int i = 0; i < length; i++) begin
          expected_bytes[lane].push_back(read_byte(job_heap_base + {8'h00, entry[23:0]} + 32'(i)));
          byte_written[lane].push_back(0);
        end
        nonnull_rows[lane]++;
        key = {32'(lane), 2'b00, code};
        if (!seen_code.exists(key)) begin
          seen_code[key] = 1;
          distinct_codes[lane]++;
        end
        if (length > job_len_limit) begin
          over_rows++;
          if (!seen_over_code.exists(key)) begin
            seen_over_code[key] = 1;
            over_distinct++;
          end
        end
      end
      running_end[lane] = start + 32'(length);
      bytes_expected[lane] += length;
      expected_ends[lane].push_back(running_end[lane]);
      if (beat.probe && length > 0) begin
        probe_armed[lane] = 1;
        probe_edge[lane] = edge_index;
        probe_address[lane] = job_out_base[lane] + start;
      end
    end
    if (beat.last) begin
      last_accepted[lane] = 1;
      last_accept_edge[lane] = edge_index;
    end
    if (measure_rows) begin
      measure_edges.push_back(edge_index);
      measure_amounts.push_back(int'(beat.keep[0]) + int'(beat.keep[1]));
    end
  endfunction

  // One output beat of lane awid: every strobed byte must be a string byte
  // not written before, with its expected value.
  function automatic void check_write(logic [1:0] awid, logic [31:0] address, logic [255:0] data, logic [31:0] strobe,
                                      longint edge_index);
    int lane = awid;
    int count = 0;
    if (!job_lane_enable[lane])
      fail("write_lane", $sformatf("write with AWID %0d, a lane that the job does not enable", lane));
    for (int i = 0; i < 32; i++) begin
      logic [31:0] position;
      if (!strobe[i])
        continue;
      position = address + 32'(i) - job_out_base[lane];
      if (position >= 32'(expected_bytes[lane].size())) begin
        fail("write_outside", $sformatf("lane %0d writes byte %08h, position %0d, outside its %0d string bytes",
             lane, address + 32'(i), position, expected_bytes[lane].size()));
        continue;
      end
      if (byte_written[lane][position])
        fail("write_twice", $sformatf("lane %0d writes byte %08h twice", lane, address + 32'(i)));
      if (data[8 * i +: 8] !== expected_bytes[lane][position])
        fail("write_data", $sformatf("lane %0d byte %08h is %02h, expected %02h", lane, address + 32'(i),
             data[8 * i +: 8], expected_bytes[lane][position]));
      byte_written[lane][position] = 1;
      bytes_written[lane]++;
      count++;
    end
    writes_issued[lane]++;
    if (measure_bytes) begin
      measure_edges.push_back(edge_index);
      measure_amounts.push_back(count);
    end
  endfunction

  // Rows or bytes per cycle between the first and last event, less a
  // margin at each end so that filling and draining the pipeline is not
  // counted against the sustained rate.
  function automatic real steady_rate(int margin);
    longint first;
    longint last;
    longint amount = 0;
    if (measure_edges.size() == 0)
      return 0.0;
    first = measure_edges[0] + margin;
    last = measure_edges[$] - margin;
    if (last <= first) begin
      first = measure_edges[0];
      last = measure_edges[$];
    end
    foreach (measure_edges[i])
      if (measure_edges[i] >= first && measure_edges[i] <= last)
        amount += measure_amounts[i];
    return real'(amount) / real'(last - first + 1);
  endfunction

  // CODES

  function automatic logic [6:0] filter_set(logic [29:0] code);
    return code[6:0] ^ code[13:7] ^ code[20:14] ^ code[27:21];
  endfunction

  // A random code with the given filter set and cache bank.
  function automatic logic [29:0] code_in_set(logic [6:0] set_index, logic [1:0] bank);
    logic [29:0] code;
    do begin
      code = 30'($urandom);
      code[6:0] = set_index ^ code[13:7] ^ code[20:14] ^ code[27:21];
    end while (code[7:6] != bank);
    return code;
  endfunction

endpackage
