// A lane's run rises only with job_start, so a lane never runs on state from before a reset.
module control_start (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start_request,
  input  logic [3:0]   lane_enable,
  input  logic [7:0]   len_limit,
  input  logic [23:0]  dict_base,
  input  logic [23:0]  heap_base,
  input  logic [95:0]  col_base,
  input  logic [107:0] out_base,
  input  logic [3:0]   lane_idle,
  input  logic         cache_idle,
  input  logic [3:0]   output_drained,
  input  logic [3:0]   writes_quiet,
  input  logic [3:0]   stat_fetch,
  input  logic [7:0]   stat_dup,
  input  logic [2:0]   over_limit_count,
  input  logic         read_error,
  input  logic         write_error
);

  logic       job_start;
  logic [3:0] run;

  veleta_control dut (
    .clk, .rst_n, .scan_en, .start_request, .lane_enable, .len_limit, .dict_base, .heap_base, .col_base, .out_base,
    .job_start, .run, .job_len_limit (), .job_dict_base (), .job_heap_base (), .job_col_base (), .job_out_base (),
    .lane_idle, .cache_idle, .output_drained, .writes_quiet, .stat_fetch, .stat_dup, .over_limit_count,
    .read_error, .write_error,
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

  // JOB STARTS SINCE RESET
  logic started;

  always_ff @(posedge clk)
    if (!rst_n)
      started <= 1'b0;
    else if (job_start)
      started <= 1'b1;

  always_comb
    if (reset_edges == 2'd2 && run != 4'd0)
`ifdef PLANTED
      assert (started);
`else
      assert (started || job_start);
`endif

endmodule
