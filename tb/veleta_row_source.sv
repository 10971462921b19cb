`timescale 1ns/1ps

module veleta_row_source
  import veleta_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        checks_on,
  input  logic        in_reset,
  input  logic        reset_low,      // rst_n low now: outputs may drop at once
  input  logic        flush,          // drop queued beats, as at a core reset

  output logic        row_valid,
  input  logic        row_ready,
  output logic [63:0] row_id,
  output logic [1:0]  row_keep,
  output logic        row_last,

  input  logic        row_ofs_valid,
  output logic        row_ofs_ready,
  input  logic [63:0] row_ofs,
  input  logic [1:0]  row_ofs_keep,
  input  logic        row_ofs_last
);

  beat_t current;
  int idle_left = 0;
  bit presenting = 0;
  bit beat_taken = 0;
  bit taken_before = 0;
  bit reply_waiting = 0;
  logic [66:0] reply_held;
  logic [66:0] reply_mask;

  initial begin
    row_valid = 0;
    row_id = 0;
    row_keep = 0;
    row_last = 0;
    row_ofs_ready = 0;
    current = '0;
  end

  function automatic void check_reply();
    replies_taken[LANE]++;
    for (int slot = 0; slot < 2; slot++) begin
      logic [31:0] value = row_ofs[32 * slot +: 32];
      if (!row_ofs_keep[slot])
        continue;
      if (expected_ends[LANE].size() == 0) begin
        fail("reply_extra", $sformatf("lane %0d replies offset %0d with no row waiting", LANE, value));
        continue;
      end
      if (value !== expected_ends[LANE][0])
        fail("reply_offset", $sformatf("lane %0d row %0d end offset %0d, expected %0d", LANE,
             rows_accepted[LANE] - expected_ends[LANE].size(), value, expected_ends[LANE][0]));
      void'(expected_ends[LANE].pop_front());
    end
    if (row_ofs_keep == 2'b00 && !row_ofs_last)
      fail("reply_empty", $sformatf("lane %0d reply with keep 00 and no last", LANE));
    if (last_replied[LANE])
      fail("reply_after_last", $sformatf("lane %0d reply after its last reply", LANE));
    if (row_ofs_last) begin
      if (!last_accepted[LANE])
        fail("reply_last_early", $sformatf("lane %0d last reply before its last beat was taken", LANE));
      else if (expected_ends[LANE].size() != 0)
        fail("reply_last_early", $sformatf("lane %0d last reply with %0d rows unanswered", LANE, expected_ends[LANE].size()));
      last_replied[LANE] = 1;
      last_reply_edge[LANE] = core_edge;
    end
  endfunction

  function automatic bit reply_on_hold();
    return reply_hold_edges >= 0 && (cfg_write_edge == reply_hold_mark || core_edge < cfg_write_edge + reply_hold_edges);
  endfunction

  // EDGE: HANDSHAKES AND CHECKS

  always @(posedge clk) begin
    beat_taken = row_valid && row_ready;
    row_ready_seen[LANE] = row_ready;
    row_taken_seen[LANE] = beat_taken;
    if (checks_on) begin
      if (row_ready && !row_valid)
        ready_idle_edges[LANE]++;
      if (taken_before && !row_ready && !reset_low)
        skid_edges[LANE]++;
      if (in_reset && (row_ready || row_ofs_valid))
        fail("row_reset", $sformatf("lane %0d row_ready or row_ofs_valid high in reset", LANE));
      if (row_ready && (!job_armed || !job_lane_enable[LANE] || last_accepted[LANE]))
        fail("row_ready", $sformatf("lane %0d row_ready high with no beat owed (armed %0d enable %b last taken %0d)",
             LANE, job_armed, job_lane_enable, last_accepted[LANE]));
      if (reply_waiting && !reset_low && (!row_ofs_valid || ({row_ofs_keep, row_ofs_last, row_ofs} & reply_mask) !== reply_held))
        fail("reply_stable", $sformatf("lane %0d reply changed or dropped before row_ofs_ready", LANE));
      if (trace && beat_taken)
        $display("%0d lane %0d beat %0d %0d keep %b last %0d", core_edge, LANE, current.row0, current.row1, current.keep, current.last);
      if (trace && row_ofs_valid && row_ofs_ready)
        $display("%0d lane %0d reply %0d %0d keep %b last %0d", core_edge, LANE, row_ofs[31:0], row_ofs[63:32], row_ofs_keep, row_ofs_last);
      if (beat_taken)
        accept_beat(LANE, current, core_edge);
      if (row_ofs_valid && row_ofs_ready)
        check_reply();
    end
    taken_before = beat_taken && !current.last;
    reply_waiting = checks_on && !in_reset && !reset_low && row_ofs_valid && !row_ofs_ready;
    reply_mask = {3'b111, {32{row_ofs_keep[1]}}, {32{row_ofs_keep[0]}}};
    reply_held = {row_ofs_keep, row_ofs_last, row_ofs} & reply_mask;
  end

  // HALF CYCLE: OFFER BEATS

  always @(negedge clk) begin
    if (flush) begin
      beat_queue[LANE].delete();
      presenting = 0;
      idle_left = 0;
    end else if (beat_taken) begin
      presenting = 0;
    end

    if (!presenting && beat_queue[LANE].size() > 0) begin
      if (idle_left == 0 && beat_queue[LANE][0].gap != 0) begin
        idle_left = beat_queue[LANE][0].gap;
        beat_queue[LANE][0].gap = 0;
      end
      if (idle_left > 0) begin
        idle_left--;
      end else if ($urandom_range(99) < row_valid_percent) begin
        current = beat_queue[LANE].pop_front();
        presenting = 1;
      end
    end

    row_valid <= presenting;
    if (presenting) begin
      row_id <= {current.row1, current.row0};
      row_keep <= current.keep;
      row_last <= current.last;
    end else begin
      row_id <= {$urandom, $urandom};
      row_keep <= 2'($urandom);
      row_last <= 1'($urandom);
    end
    row_ofs_ready <= $urandom_range(99) < ofs_ready_percent && !reply_on_hold();
  end

endmodule
