`timescale 1ns/1ps

module veleta_x_reset_tb;

  localparam int CORE_RESET_CYCLES = 8;   // rst_n minimum, core cycles
  localparam int CFG_RESET_CYCLES = 16;   // cfg_rst_n minimum, 8 AXI4-Lite cycles
  localparam int WINDOW_CYCLES = 50;      // checked after the later release

  logic clk;
  logic clk_phase;
  logic rst_n;
  logic cfg_rst_n;
  int   cycle;
  int   failures;
  string reported[$];

  // CONTROL OUTPUTS
  logic [3:0]  row_ready;
  logic [3:0]  row_ofs_valid;
  logic [7:0]  row_ofs_keep;
  logic [3:0]  row_ofs_last;
  logic        mem_arvalid;
  logic        mem_rready;
  logic        mem_awvalid;
  logic        mem_wvalid;
  logic [31:0] mem_wstrb;
  logic        mem_wlast;
  logic        mem_bready;
  logic        cfg_awready;
  logic        cfg_wready;
  logic        cfg_bvalid;
  logic [1:0]  cfg_bresp;
  logic        cfg_arready;
  logic        cfg_rvalid;
  logic [1:0]  cfg_rresp;

  // Every valid and ready into the engine is low. A ready held low keeps an output valid that lost
  // its reset at X, where a high ready would clear it in the first cycle.
  veleta dut (
    .clk           (clk),
    .clk_phase     (clk_phase),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .row_valid     (4'd0),
    .row_ready     (row_ready),
    .row_id        (256'd0),
    .row_keep      (8'd0),
    .row_last      (4'd0),
    .row_ofs_valid (row_ofs_valid),
    .row_ofs_ready (4'd0),
    .row_ofs       (),
    .row_ofs_keep  (row_ofs_keep),
    .row_ofs_last  (row_ofs_last),
    .mem_arvalid   (mem_arvalid),
    .mem_arready   (1'b0),
    .mem_araddr    (),
    .mem_arid      (),
    .mem_arlen     (),
    .mem_arsize    (),
    .mem_arburst   (),
    .mem_rvalid    (1'b0),
    .mem_rready    (mem_rready),
    .mem_rdata     (256'd0),
    .mem_rid       (4'd0),
    .mem_rresp     (2'd0),
    .mem_rlast     (1'b0),
    .mem_awvalid   (mem_awvalid),
    .mem_awready   (1'b0),
    .mem_awaddr    (),
    .mem_awid      (),
    .mem_awlen     (),
    .mem_awsize    (),
    .mem_awburst   (),
    .mem_wvalid    (mem_wvalid),
    .mem_wready    (1'b0),
    .mem_wdata     (),
    .mem_wstrb     (mem_wstrb),
    .mem_wlast     (mem_wlast),
    .mem_bvalid    (1'b0),
    .mem_bready    (mem_bready),
    .mem_bid       (2'd0),
    .mem_bresp     (2'd0),
    .cfg_awvalid   (1'b0),
    .cfg_awready   (cfg_awready),
    .cfg_awaddr    (8'd0),
    .cfg_wvalid    (1'b0),
    .cfg_wready    (cfg_wready),
    .cfg_wdata     (32'd0),
    .cfg_wstrb     (4'd0),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (1'b0),
    .cfg_bresp     (cfg_bresp),
    .cfg_arvalid   (1'b0),
    .cfg_arready   (cfg_arready),
    .cfg_araddr    (8'd0),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (1'b0),
    .cfg_rdata     (),
    .cfg_rresp     (cfg_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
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

  // CLOCKS
  // clk_phase is high in every even core cycle, so cfg_clk runs at half the core rate.
  initial begin
    clk = 1'b0;
    clk_phase = 1'b1;
    forever begin
      #5 clk = 1'b1;
      #1 clk_phase = ~clk_phase;
      #4 clk = 1'b0;
    end
  end

  // RESETS AND CHECK
  // Both resets are asserted at time 0 and each is released just after the falling edge that ends
  // its minimum length. Every control output is checked at each falling edge from the end of the
  // rst_n minimum, while rst_n is still low, until WINDOW_CYCLES after cfg_rst_n is released.
  initial begin
    failures = 0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;

    #1;
    repeat (CORE_RESET_CYCLES - 1) @(negedge clk);

    for (cycle = CORE_RESET_CYCLES; cycle <= CFG_RESET_CYCLES + WINDOW_CYCLES; cycle++) begin
      @(negedge clk);
      #1;
      expect_known("row_ready", row_ready);
      expect_known("row_ofs_valid", row_ofs_valid);
      expect_known("row_ofs_keep", row_ofs_keep);
      expect_known("row_ofs_last", row_ofs_last);
      expect_known("mem_arvalid", mem_arvalid);
      expect_known("mem_rready", mem_rready);
      expect_known("mem_awvalid", mem_awvalid);
      expect_known("mem_wvalid", mem_wvalid);
      expect_known("mem_wstrb", mem_wstrb);
      expect_known("mem_wlast", mem_wlast);
      expect_known("mem_bready", mem_bready);
      expect_known("cfg_awready", cfg_awready);
      expect_known("cfg_wready", cfg_wready);
      expect_known("cfg_bvalid", cfg_bvalid);
      expect_known("cfg_bresp", cfg_bresp);
      expect_known("cfg_arready", cfg_arready);
      expect_known("cfg_rvalid", cfg_rvalid);
      expect_known("cfg_rresp", cfg_rresp);
      if (cycle == CORE_RESET_CYCLES)
        rst_n = 1'b1;
      if (cycle == CFG_RESET_CYCLES)
        cfg_rst_n = 1'b1;
    end

    if (failures == 0) begin
      $display("X-RESET PASS veleta: 18 control outputs known in cycles %0d to %0d", CORE_RESET_CYCLES, cycle - 1);
      $finish;
    end
    $display("X-RESET FAIL veleta: %0d unknown samples of control outputs in cycles %0d to %0d", failures, CORE_RESET_CYCLES, cycle - 1);
    $fatal(1);
  end

endmodule
