// Job control on the core clock: start, register copies, run per lane, status and counters.
module veleta_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from the registers on cfg_clk
  input  logic         start_request,
  input  logic [3:0]   lane_enable,
  input  logic [7:0]   len_limit,
  input  logic [23:0]  dict_base,
  input  logic [23:0]  heap_base,
  input  logic [95:0]  col_base,
  input  logic [107:0] out_base,

  // job
  output logic         job_start,
  output logic [3:0]   run,
  output logic [7:0]   job_len_limit,
  output logic [23:0]  job_dict_base,
  output logic [23:0]  job_heap_base,
  output logic [95:0]  job_col_base,
  output logic [107:0] job_out_base,

  // engine state and events
  input  logic [3:0]   lane_idle,
  input  logic         cache_idle,
  input  logic [3:0]   output_drained,
  input  logic [3:0]   writes_quiet,
  input  logic [3:0]   stat_fetch,
  input  logic [7:0]   stat_dup,
  input  logic [2:0]   over_limit_count,
  input  logic         read_error,
  input  logic         write_error,

  // status and counters
  output logic         status_busy,
  output logic [3:0]   status_lane_done,
  output logic         status_over_limit,
  output logic         status_error,
  output logic [127:0] fetch_count,
  output logic [127:0] dup_count,
  output logic [31:0]  over_limit_total
);

  // START
  logic       start_seen;
  logic       start_pending;
  logic       start_accept;
  logic       launch;
  logic [3:0] job_lane_enable;

  assign start_accept = start_request && !start_seen && !status_busy;

  // A prefetch or line fill of the previous job can still be in flight when
  // busy falls. The launch waits for it, because the start clears the tags.
  assign launch = start_pending && cache_idle && &lane_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen    <= 1'b0;
      start_pending <= 1'b0;
      job_start     <= 1'b0;
    end else begin
      start_seen    <= start_request;
      start_pending <= start_accept || (start_pending && !launch);
      job_start     <= launch;
    end
  end

  // JOB COPIES
  logic copy_clk;

  veleta_clock_gate u_copy_clock_gate (
    .clk         (clk),
    .enable      (start_accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      job_lane_enable <= '0;
      job_len_limit   <= '0;
      job_dict_base   <= '0;
      job_heap_base   <= '0;
      job_col_base    <= '0;
      job_out_base    <= '0;
    end else begin
      job_lane_enable <= lane_enable;
      job_len_limit   <= len_limit;
      job_dict_base   <= dict_base;
      job_heap_base   <= heap_base;
      job_col_base    <= col_base;
      job_out_base    <= out_base;
    end
  end

  // RUN AND DONE
  logic [3:0] done_now;
  logic [3:0] lane_done_next;
  logic       finish;

  assign done_now       = run & output_drained & writes_quiet & {4{!job_start}};
  assign lane_done_next = status_lane_done | done_now;
  assign finish         = status_busy && !start_pending && !job_start && &(lane_done_next | ~job_lane_enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run              <= '0;
      status_busy      <= 1'b0;
      status_lane_done <= '0;
      status_error     <= 1'b0;
    end else begin
      if (launch) begin
        run <= job_lane_enable;
      end else begin
        run <= run & ~done_now;
      end
      if (start_accept) begin
        status_busy      <= 1'b1;
        status_lane_done <= '0;
        status_error     <= 1'b0;
      end else begin
        status_busy      <= status_busy && !finish;
        status_lane_done <= lane_done_next;
        status_error     <= status_error || read_error || write_error;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n || start_accept) begin
      fetch_count      <= '0;
      dup_count        <= '0;
      over_limit_total <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        fetch_count[32*lane +: 32] <= fetch_count[32*lane +: 32] + 32'(stat_fetch[lane]);
        dup_count[32*lane +: 32]   <= dup_count[32*lane +: 32] + 32'(stat_dup[2*lane +: 2]);
      end
      over_limit_total <= over_limit_total + 32'(over_limit_count);
    end
  end

  // OVER-LIMIT STATUS
  // The tie keeps STATUS[8] and its read path through synthesis. B0 moves
  // this net onto a spare flop that holds the sticky over-limit bit.
  TIELOx1_ASAP7_75t_R u_over_limit_tie (
    .L (status_over_limit)
  );

endmodule
