// While a start is pending, a lane holds no output beat, whatever the idle inputs of the job control say.
module start_quiet (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,

  // job control
  input  logic         start_request,
  input  logic [3:0]   lane_enable,
  input  logic [7:0]   len_limit,
  input  logic [23:0]  dict_base,
  input  logic [23:0]  heap_base,
  input  logic [95:0]  col_base,
  input  logic [107:0] out_base,
  input  logic [3:0]   lane_idle,
  input  logic         cache_idle,
  input  logic [3:0]   writes_quiet,
  input  logic [3:0]   stat_fetch,
  input  logic [7:0]   stat_dup,
  input  logic [2:0]   over_limit_count,
  input  logic         read_error,
  input  logic         write_error,
`ifdef PLANTED
  input  logic         free_drained,
`endif

  // lanes
  input  logic [3:0]   row_valid,
  input  logic [255:0] row_id,
  input  logic [7:0]   row_keep,
  input  logic [3:0]   row_last,
  input  logic [3:0]   col_req_ready,
  input  logic [3:0]   col_fill_valid,
  input  logic [255:0] col_fill_data,
  input  logic [3:0]   lkup_ready,
  input  logic [3:0]   ret_valid,
  input  logic [19:0]  ret_tag,
  input  logic [31:0]  ret_length,
  input  logic [95:0]  ret_offset,
  input  logic [511:0] ret_data,

  // output stages
  input  logic [3:0]   ofs_ready,
  input  logic [7:0]   tail_req_grant,
  input  logic [7:0]   tail_rsp_valid,
  input  logic [7:0]   tail_rsp_hit,
  input  logic [1023:0] tail_rsp_data,
  input  logic [3:0]   beat_grant
);

  logic         job_start;
  logic [3:0]   run;
  logic [107:0] job_out_base;
  logic [3:0]   drained;

  // JOB CONTROL
  // lane_idle is left free, which covers the RTL and the mutant alike. The cache
  // and the write master are left out, and their inputs to the control are free.
  veleta_control u_control (
    .clk, .rst_n, .scan_en, .start_request, .lane_enable, .len_limit, .dict_base, .heap_base, .col_base, .out_base,
    .job_start, .run, .job_len_limit (), .job_dict_base (), .job_heap_base (), .job_col_base (), .job_out_base,
`ifdef PLANTED
    .lane_idle, .cache_idle, .output_drained ({drained[3:1], free_drained}), .writes_quiet, .stat_fetch, .stat_dup,
`else
    .lane_idle, .cache_idle, .output_drained (drained), .writes_quiet, .stat_fetch, .stat_dup,
`endif
    .over_limit_count, .read_error, .write_error,
    .status_busy (), .status_lane_done (), .status_over_limit (), .status_error (), .fetch_count (), .dup_count (),
    .over_limit_total ()
  );

  // RESET AT THE START
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk)
    if (!rst_n && reset_edges != 2'd2)
      reset_edges <= reset_edges + 2'd1;

  always_comb
    if (reset_edges != 2'd2)
      assume (!rst_n);

  always_comb
    assume (!scan_en);

  // JOB CONTROL INVARIANTS
  logic       start_pending;
  logic       busy;
  logic [3:0] lane_done;
  logic [3:0] enabled;

  assign start_pending = u_control.start_pending;
  assign busy          = u_control.status_busy;
  assign lane_done     = u_control.status_lane_done;
  assign enabled       = u_control.job_lane_enable;

`ifndef PLANTED
  always_comb
    if (reset_edges == 2'd2) begin
      if (start_pending)
        assert (busy && run == 4'd0 && lane_done == 4'd0);
      if (!busy)
        assert (run == 4'd0);
      for (int lane = 0; lane < 4; lane++)
        if (run[lane])
          assert (enabled[lane] && !lane_done[lane]);
    end
`endif

  // LANES AND OUTPUT STAGES
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic         out_valid;
    logic         out_ready;
    logic [1:0]   out_keep;
    logic         out_last;
    logic [15:0]  out_length;
    logic [47:0]  out_offset;
    logic [255:0] out_data;

    veleta_lane dut (
      .clk, .rst_n, .scan_en, .test_mode, .scan_in, .scan_out (),
      .job_start, .run (run[l]),
      .row_valid (row_valid[l]), .row_ready (), .row_id (row_id[64*l +: 64]), .row_keep (row_keep[2*l +: 2]),
      .row_last (row_last[l]),
      .col_req_valid (), .col_req_ready (col_req_ready[l]), .col_req_page (),
      .col_fill_valid (col_fill_valid[l]), .col_fill_ready (), .col_fill_data (col_fill_data[64*l +: 64]),
      .lkup_valid (), .lkup_ready (lkup_ready[l]), .lkup_code (), .lkup_tag (),
      .ret_valid (ret_valid[l]), .ret_tag (ret_tag[5*l +: 5]), .ret_length (ret_length[8*l +: 8]),
      .ret_offset (ret_offset[24*l +: 24]), .ret_data (ret_data[128*l +: 128]),
      .out_valid, .out_ready, .out_keep, .out_last, .out_length, .out_offset, .out_data,
      .stat_fetch (), .stat_dup (), .idle ()
    );

    veleta_output_stage u_stage (
      .clk, .rst_n, .scan_en, .job_start, .out_base (job_out_base[27*l +: 27]),
      .lane_valid (out_valid), .lane_ready (out_ready), .lane_keep (out_keep), .lane_last (out_last),
      .lane_length (out_length), .lane_offset (out_offset), .lane_data (out_data),
      .ofs_valid (), .ofs_ready (ofs_ready[l]), .ofs (), .ofs_keep (), .ofs_last (),
      .tail_req_valid (), .tail_req_row (), .tail_req_grant (tail_req_grant[2*l +: 2]),
      .tail_rsp_valid (tail_rsp_valid[2*l +: 2]), .tail_rsp_hit (tail_rsp_hit[2*l +: 2]),
      .tail_rsp_data (tail_rsp_data[256*l +: 256]),
      .beat_valid (), .beat_grant (beat_grant[l]), .beat_address (), .beat_data (), .beat_strobe (),
      .drained (drained[l])
    );

    // STATE
    logic closed;
    logic beat_valid;
    logic beat_last;
    logic skid_valid;
    logic skid_last;
    logic row_ready;
    logic ending;
    logic queue_empty;
    logic pair_valid;
    logic pair_last;
    logic queue_valid;
    logic queued_last;
    logic last_taken;

    assign closed      = dut.u_intake.closed;
    assign beat_valid  = dut.u_intake.beat_valid;
    assign beat_last   = dut.u_intake.beat_last;
    assign skid_valid  = dut.u_intake.skid_valid;
    assign skid_last   = dut.u_intake.skid_last;
    assign row_ready   = dut.u_intake.row_ready;
    assign ending      = dut.u_order.ending;
    assign queue_empty = dut.u_order.occupancy == 7'd0;
    assign pair_valid  = u_stage.pair_valid;
    assign pair_last   = u_stage.pair_last;
    assign queue_valid = u_stage.queue_valid;
    assign queued_last = u_stage.queued_last;
    assign last_taken  = u_stage.last_taken;

    // The lane has handed its last beat to the output stage
    logic sent;

    assign sent = closed && !ending && queue_empty && !beat_valid && !skid_valid && !out_valid;

    // Nothing in the lane can reach the output stage, and the stage holds no beat of it
    logic quiet;

    assign quiet = !row_ready && !beat_valid && !skid_valid && queue_empty && !ending && !out_valid
                   && !pair_valid && !queue_valid;

    // INVARIANTS
    // The planted task gives the control a free drained for lane 0 and keeps only
    // the goal, which then fails with a start pending beside a held beat.
    always_comb
      if (reset_edges == 2'd2) begin
`ifndef PLANTED
        // lane intake and row order
        if (closed)
          assert (!row_ready);
        if (skid_valid)
          assert (!row_ready);
        if (skid_valid && skid_last)
          assert (closed);
        if (beat_valid && beat_last)
          assert (closed && !skid_valid);
        if (ending)
          assert (closed && !beat_valid && !skid_valid);
        if (out_valid && out_last)
          assert (closed && !ending && queue_empty && !beat_valid && !skid_valid);

        // output stage input
        assert (out_ready == !queue_valid);
        if (queue_valid)
          assert (pair_valid);
        if (pair_valid && pair_last)
          assert (!queue_valid && sent);
        if (queue_valid && queued_last)
          assert (sent);
        if (last_taken)
          assert (!pair_valid && !queue_valid && sent);

        // lane against the job control
        if (job_start || !run[l])
          assert (quiet);
`endif

        // The term of idle that the mutant drops
        if (start_pending)
          assert (!out_valid);
      end
  end

endmodule
