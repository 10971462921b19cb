// The intake with and without the reset of closed, side by side, in a lane that runs only after a job_start.
module intake_closed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_start,
  input  logic        run,
  input  logic        row_valid,
  input  logic [63:0] row_id,
  input  logic [1:0]  row_keep,
  input  logic        row_last,
  input  logic [1:0]  beat_taken,
  input  logic        beat_done
);

  // BOTH INTAKES
  logic        row_ready [2];
  logic        beat_valid [2];
  logic [63:0] beat_id [2];
  logic [1:0]  beat_keep [2];
  logic        beat_last [2];
  logic        skid_valid [2];

  veleta_lane_intake u_reset (
    .clk, .rst_n, .job_start, .run, .row_valid, .row_ready (row_ready[0]), .row_id, .row_keep, .row_last,
    .beat_valid (beat_valid[0]), .beat_id (beat_id[0]), .beat_keep (beat_keep[0]), .beat_last (beat_last[0]),
    .beat_taken, .beat_done, .skid_valid (skid_valid[0])
  );

  veleta_lane_intake_mutant u_mutant (
    .clk, .rst_n, .job_start, .run, .row_valid, .row_ready (row_ready[1]), .row_id, .row_keep, .row_last,
    .beat_valid (beat_valid[1]), .beat_id (beat_id[1]), .beat_keep (beat_keep[1]), .beat_last (beat_last[1]),
    .beat_taken, .beat_done, .skid_valid (skid_valid[1])
  );

  // RESET AT THE START
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk)
    if (!rst_n && reset_edges != 2'd2)
      reset_edges <= reset_edges + 2'd1;

  always_comb
    if (reset_edges != 2'd2)
      assume (!rst_n);

  // Both power up alike
  always_comb
    if (reset_edges == 2'd0) begin
      assume (u_reset.beat_valid == u_mutant.beat_valid);
      assume (u_reset.skid_valid == u_mutant.skid_valid);
      assume (u_reset.closed == u_mutant.closed);
      assume (u_reset.row_ready == u_mutant.row_ready);
      assume (u_reset.beat_id == u_mutant.beat_id);
      assume (u_reset.beat_keep == u_mutant.beat_keep);
      assume (u_reset.beat_last == u_mutant.beat_last);
      assume (u_reset.skid_id == u_mutant.skid_id);
      assume (u_reset.skid_keep == u_mutant.skid_keep);
      assume (u_reset.skid_last == u_mutant.skid_last);
    end

  // The top raises run only with job_start (control_start)
  logic started;

  always_ff @(posedge clk)
    if (!rst_n)
      started <= 1'b0;
    else if (job_start)
      started <= 1'b1;

`ifndef PLANTED
  always_comb
    if (run)
      assume (started || job_start);
`endif

  // SAME STATE BUT CLOSED
  // Everything but closed matches from power-up, in reset too. After the
  // reset, closed may differ only until the first job_start.
  always_comb begin
    assert (row_ready[0] == row_ready[1]);
    assert (beat_valid[0] == beat_valid[1]);
    assert (skid_valid[0] == skid_valid[1]);
    assert (beat_id[0] == beat_id[1]);
    assert (beat_keep[0] == beat_keep[1]);
    assert (beat_last[0] == beat_last[1]);
    assert (u_reset.skid_id == u_mutant.skid_id);
    assert (u_reset.skid_keep == u_mutant.skid_keep);
    assert (u_reset.skid_last == u_mutant.skid_last);
    if (reset_edges == 2'd2 && u_reset.closed != u_mutant.closed)
      assert (!started && !u_reset.closed);
  end

endmodule
