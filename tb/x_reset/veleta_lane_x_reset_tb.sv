`timescale 1ns/1ps

module veleta_lane_x_reset_tb;

  localparam int RESET_CYCLES = 8;    // rst_n minimum, core cycles
  localparam int WINDOW_CYCLES = 50;  // checked after the release

  logic clk;
  logic rst_n;
  int   cycle;
  int   failures;
  string reported[$];

  // CONTROL OUTPUTS
  logic       row_ready;
  logic       col_req_valid;
  logic       col_fill_ready;
  logic       lkup_valid;
  logic       out_valid;
  logic [1:0] out_keep;
  logic       out_last;
  logic       stat_fetch;
  logic [1:0] stat_dup;
  logic       idle;

  // The lane is stopped (run low) and every valid and ready into it is low.
  veleta_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (),
    .job_start      (1'b0),
    .run            (1'b0),
    .row_valid      (1'b0),
    .row_ready      (row_ready),
    .row_id         (64'd0),
    .row_keep       (2'd0),
    .row_last       (1'b0),
    .col_req_valid  (col_req_valid),
    .col_req_ready  (1'b0),
    .col_req_page   (),
    .col_fill_valid (1'b0),
    .col_fill_ready (col_fill_ready),
    .col_fill_data  (64'd0),
    .lkup_valid     (lkup_valid),
    .lkup_ready     (1'b0),
    .lkup_code      (),
    .lkup_tag       (),
    .ret_valid      (1'b0),
    .ret_tag        ('0),
    .ret_length     (8'd0),
    .ret_offset     (24'd0),
    .ret_data       (128'd0),
    .out_valid      (out_valid),
    .out_ready      (1'b0),
    .out_keep       (out_keep),
    .out_last       (out_last),
    .out_length     (),
    .out_offset     (),
    .out_data       (),
    .stat_fetch     (stat_fetch),
    .stat_dup       (stat_dup),
    .idle           (idle)
  );

  // Each output is reported at the first cycle in which it is unknown.
  task automatic expect_known(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      failures++;
      foreach (reported[index])
        if (reported[index] == name)
          return;
      reported.push_back(name);
      $display("X-RESET cycle %0d: %s is %0b", cycle, name, value);
    end
  endtask

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // RESET AND CHECK
  // rst_n is the synchronized core reset at the lane, so it is driven between clock edges.
  initial begin
    failures = 0;
    rst_n = 1'b0;

    #1;
    repeat (RESET_CYCLES - 1) @(negedge clk);

    for (cycle = RESET_CYCLES; cycle <= RESET_CYCLES + WINDOW_CYCLES; cycle++) begin
      @(negedge clk);
      #1;
      expect_known("row_ready", row_ready);
      expect_known("col_req_valid", col_req_valid);
      expect_known("col_fill_ready", col_fill_ready);
      expect_known("lkup_valid", lkup_valid);
      expect_known("out_valid", out_valid);
      expect_known("out_keep", out_keep);
      expect_known("out_last", out_last);
      expect_known("stat_fetch", stat_fetch);
      expect_known("stat_dup", stat_dup);
      expect_known("idle", idle);
      if (cycle == RESET_CYCLES)
        rst_n = 1'b1;
    end

    if (failures == 0) begin
      $display("X-RESET PASS veleta_lane: 10 control outputs known in cycles %0d to %0d", RESET_CYCLES, cycle - 1);
      $finish;
    end
    $display("X-RESET FAIL veleta_lane: %0d unknown samples of control outputs in cycles %0d to %0d", failures, RESET_CYCLES, cycle - 1);
    $fatal(1);
  end

endmodule
