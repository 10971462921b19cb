`timescale 1ns/1ps

module veleta_tb;
  import veleta_tb_pkg::*;
  import veleta_tb_tests_pkg::*;
`ifdef VELETA_B0
  import veleta_tb_b0_tests_pkg::*;
`endif

  // CLOCK, PHASE AND RESETS

  real period_ns = 0.943;
  logic clk = 0;
  logic clk_phase = 0;
  logic checks_on = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int cfg_low_edges = 0;
  logic core_in_reset;
  logic cfg_in_reset;
  string test_name = "workload";
  longint max_cycles = 120000;

  initial begin
    longint period_ps;
    longint high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1;
      #(real'(high_ps) / 1000.0) clk = 0;
    end
  end

  always @(posedge clk) begin
    core_edge <= core_edge + 1;
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    core_high_edges <= rst_n ? core_high_edges + 1 : 0;
    if (core_edge[0] == 0)
      cfg_low_edges <= cfg_rst_n ? 0 : cfg_low_edges + 1;
    if (core_low_edges >= 3 && cfg_low_edges >= 3)
      checks_on <= 1;
    if (core_edge >= max_cycles)
      fail("watchdog", $sformatf("run %s still going after %0d core cycles", test_name, max_cycles));
  end

  // The core's handshake outputs are registers with a synchronous reset, so
  // they must be low in every cycle from the first edge that samples rst_n
  // low to the edge at which the logic leaves reset, the second edge that
  // samples it high again.
  assign core_in_reset = core_low_edges >= 1 || core_high_edges == 1;
  assign cfg_in_reset = cfg_low_edges >= 3;

  always @(negedge clk)
    -> negedge_tick;

  // High in the core cycle that starts at each AXI4-Lite edge (even core edges)
  always @(negedge clk)
    clk_phase <= core_edge[0];

  // DEVICE

  logic [3:0] row_valid;
  logic [3:0] row_ready;
  logic [255:0] row_id;
  logic [7:0] row_keep;
  logic [3:0] row_last;
  logic [3:0] row_ofs_valid;
  logic [3:0] row_ofs_ready;
  logic [255:0] row_ofs;
  logic [7:0] row_ofs_keep;
  logic [3:0] row_ofs_last;

  logic mem_arvalid;
  logic mem_arready;
  logic [31:0] mem_araddr;
  logic [3:0] mem_arid;
  logic [7:0] mem_arlen;
  logic [2:0] mem_arsize;
  logic [1:0] mem_arburst;
  logic mem_rvalid;
  logic mem_rready;
  logic [255:0] mem_rdata;
  logic [3:0] mem_rid;
  logic [1:0] mem_rresp;
  logic mem_rlast;
  logic mem_awvalid;
  logic mem_awready;
  logic [31:0] mem_awaddr;
  logic [1:0] mem_awid;
  logic [7:0] mem_awlen;
  logic [2:0] mem_awsize;
  logic [1:0] mem_awburst;
  logic mem_wvalid;
  logic mem_wready;
  logic [255:0] mem_wdata;
  logic [31:0] mem_wstrb;
  logic mem_wlast;
  logic mem_bvalid;
  logic mem_bready;
  logic [1:0] mem_bid;
  logic [1:0] mem_bresp;

  logic cfg_awvalid = 0;
  logic cfg_awready;
  logic [7:0] cfg_awaddr = 0;
  logic cfg_wvalid = 0;
  logic cfg_wready;
  logic [31:0] cfg_wdata = 0;
  logic [3:0] cfg_wstrb = 0;
  logic cfg_bvalid;
  logic cfg_bready = 0;
  logic [1:0] cfg_bresp;
  logic cfg_arvalid = 0;
  logic cfg_arready;
  logic [7:0] cfg_araddr = 0;
  logic cfg_rvalid;
  logic cfg_rready = 0;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;

  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  veleta dut (
    .clk(clk),
    .clk_phase(clk_phase),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_id(row_id),
    .row_keep(row_keep),
    .row_last(row_last),
    .row_ofs_valid(row_ofs_valid),
    .row_ofs_ready(row_ofs_ready),
    .row_ofs(row_ofs),
    .row_ofs_keep(row_ofs_keep),
    .row_ofs_last(row_ofs_last),
    .mem_arvalid(mem_arvalid),
    .mem_arready(mem_arready),
    .mem_araddr(mem_araddr),
    .mem_arid(mem_arid),
    .mem_arlen(mem_arlen),
    .mem_arsize(mem_arsize),
    .mem_arburst(mem_arburst),
    .mem_rvalid(mem_rvalid),
    .mem_rready(mem_rready),
    .mem_rdata(mem_rdata),
    .mem_rid(mem_rid),
    .mem_rresp(mem_rresp),
    .mem_rlast(mem_rlast),
    .mem_awvalid(mem_awvalid),
    .mem_awready(mem_awready),
    .mem_awaddr(mem_awaddr),
    .mem_awid(mem_awid),
    .mem_awlen(mem_awlen),
    .mem_awsize(mem_awsize),
    .mem_awburst(mem_awburst),
    .mem_wvalid(mem_wvalid),
    .mem_wready(mem_wready),
    .mem_wdata(mem_wdata),
    .mem_wstrb(mem_wstrb),
    .mem_wlast(mem_wlast),
    .mem_bvalid(mem_bvalid),
    .mem_bready(mem_bready),
    .mem_bid(mem_bid),
    .mem_bresp(mem_bresp),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ROW LINKS AND MEMORY

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    veleta_row_source #(.LANE(lane)) u_source (
      .clk(clk),
      .checks_on(checks_on),
      .in_reset(core_in_reset),
      .reset_low(!rst_n),
      .flush(flush),
      .row_valid(row_valid[lane]),
      .row_ready(row_ready[lane]),
      .row_id(row_id[64 * lane +: 64]),
      .row_keep(row_keep[2 * lane +: 2]),
      .row_last(row_last[lane]),
      .row_ofs_valid(row_ofs_valid[lane]),
      .row_ofs_ready(row_ofs_ready[lane]),
      .row_ofs(row_ofs[64 * lane +: 64]),
      .row_ofs_keep(row_ofs_keep[2 * lane +: 2]),
      .row_ofs_last(row_ofs_last[lane])
    );
  end

  veleta_axi_memory u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .checks_on(checks_on),
    .in_reset(core_in_reset),
    .mem_arvalid(mem_arvalid),
    .mem_arready(mem_arready),
    .mem_araddr(mem_araddr),
    .mem_arid(mem_arid),
    .mem_arlen(mem_arlen),
    .mem_arsize(mem_arsize),
    .mem_arburst(mem_arburst),
    .mem_rvalid(mem_rvalid),
    .mem_rready(mem_rready),
    .mem_rdata(mem_rdata),
    .mem_rid(mem_rid),
    .mem_rresp(mem_rresp),
    .mem_rlast(mem_rlast),
    .mem_awvalid(mem_awvalid),
    .mem_awready(mem_awready),
    .mem_awaddr(mem_awaddr),
    .mem_awid(mem_awid),
    .mem_awlen(mem_awlen),
    .mem_awsize(mem_awsize),
    .mem_awburst(mem_awburst),
    .mem_wvalid(mem_wvalid),
    .mem_wready(mem_wready),
    .mem_wdata(mem_wdata),
    .mem_wstrb(mem_wstrb),
    .mem_wlast(mem_wlast),
    .mem_bvalid(mem_bvalid),
    .mem_bready(mem_bready),
    .mem_bid(mem_bid),
    .mem_bresp(mem_bresp)
  );

  // AXI4-LITE MONITOR

  bit cfg_aw_fire = 0;
  bit cfg_w_fire = 0;
  bit cfg_b_fire = 0;
  bit cfg_ar_fire = 0;
  bit cfg_r_fire = 0;
  logic [31:0] cfg_read_data = 0;
  logic [1:0] cfg_read_resp = 0;
  logic [1:0] cfg_write_resp = 0;
  bit cfg_b_waiting = 0;
  bit cfg_r_waiting = 0;
  logic [33:0] cfg_r_held = 0;
  logic [1:0] cfg_b_held = 0;
  int cfg_writes_owed = 0;
  int cfg_reads_owed = 0;
  bit cfg_aw_seen = 0;
  bit cfg_w_seen = 0;

  // Handshakes are sampled at the bench's AXI4-Lite edges, the even core edges.
  always @(posedge clk) begin
    if (core_edge[0] == 0) begin
      cfg_aw_fire = cfg_awvalid && cfg_awready;
      cfg_w_fire = cfg_wvalid && cfg_wready;
      cfg_b_fire = cfg_bvalid && cfg_bready;
      cfg_ar_fire = cfg_arvalid && cfg_arready;
      cfg_r_fire = cfg_rvalid && cfg_rready;
      cfg_read_data = cfg_rdata;
      cfg_read_resp = cfg_rresp;
      cfg_write_resp = cfg_bresp;
      if (checks_on && cfg_in_reset && (cfg_awready || cfg_wready || cfg_bvalid || cfg_arready || cfg_rvalid))
        fail("cfg_reset", "an AXI4-Lite ready or valid output is high in reset");
      if (!cfg_rst_n) begin
        cfg_writes_owed = 0;
        cfg_reads_owed = 0;
        cfg_aw_seen = 0;
        cfg_w_seen = 0;
      end else if (checks_on) begin
        if (cfg_b_waiting && (!cfg_bvalid || cfg_bresp !== cfg_b_held))
          fail("cfg_b_stable", "BVALID or BRESP changed before BREADY");
        if (cfg_r_waiting && (!cfg_rvalid || {cfg_rresp, cfg_rdata} !== cfg_r_held))
          fail("cfg_r_stable", "RVALID, RDATA or RRESP changed before RREADY");
        if (cfg_aw_fire)
          cfg_aw_seen = 1;
        if (cfg_w_fire)
          cfg_w_seen = 1;
        if (cfg_aw_seen && cfg_w_seen) begin
          cfg_writes_owed++;
          cfg_write_edge = core_edge;
          cfg_aw_seen = 0;
          cfg_w_seen = 0;
        end
        if (cfg_ar_fire) begin
          cfg_reads_owed++;
          cfg_read_edge = core_edge;
        end
        if (cfg_bvalid && cfg_writes_owed == 0)
          fail("cfg_b_unowed", "BVALID with no write completed");
        if (cfg_rvalid && cfg_reads_owed == 0)
          fail("cfg_r_unowed", "RVALID with no read address taken");
        if (cfg_b_fire)
          cfg_writes_owed--;
        if (cfg_r_fire)
          cfg_reads_owed--;
      end
      cfg_b_waiting = cfg_rst_n && cfg_bvalid && !cfg_bready;
      cfg_b_held = cfg_bresp;
      cfg_r_waiting = cfg_rst_n && cfg_rvalid && !cfg_rready;
      cfg_r_held = {cfg_rresp, cfg_rdata};
    end else begin
      cfg_aw_fire = 0;
      cfg_w_fire = 0;
      cfg_b_fire = 0;
      cfg_ar_fire = 0;
      cfg_r_fire = 0;
    end
  end

  // AXI4-LITE MASTER

  int cfg_timeout = 4000;
  int cfg_handshake_edges = 0;

  // Waits for the half cycle after the next AXI4-Lite edge.
  task automatic after_cfg_edge();
    do @(negedge clk); while (core_edge[0] != 1);
  endtask

  task automatic drive_cfg_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, bit prompt, output bit okay);
    bit aw_done = 0;
    bit w_done = 0;
    int second_delay = prompt ? 0 : $urandom_range(2);
    bit address_first = 1'($urandom);
    int waited = 0;
    okay = 0;
    cfg_handshake_edges = 0;
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = strobe;
    cfg_awvalid = address_first || second_delay == 0;
    cfg_wvalid = !address_first || second_delay == 0;
    cfg_bready = prompt || 1'($urandom);
    while (!(aw_done && w_done)) begin
      after_cfg_edge();
      if (!cfg_rst_n)
        break;
      waited++;
      if (cfg_aw_fire)
        aw_done = 1;
      if (cfg_w_fire)
        w_done = 1;
      if (aw_done)
        cfg_awvalid = 0;
      if (w_done)
        cfg_wvalid = 0;
      if (waited >= second_delay) begin
        cfg_awvalid = !aw_done;
        cfg_wvalid = !w_done;
      end
      if (waited > cfg_timeout)
        fail("cfg_timeout", $sformatf("write to %02h not taken", address));
    end
    cfg_handshake_edges = waited;
    while (cfg_rst_n) begin
      if (cfg_b_fire) begin
        okay = 1;
        if (cfg_write_resp != 0)
          fail("cfg_bresp", $sformatf("write to %02h answered %0d", address, cfg_write_resp));
        break;
      end
      cfg_bready = prompt || 1'($urandom) || waited > 4;
      after_cfg_edge();
      waited++;
      if (waited > cfg_timeout)
        fail("cfg_timeout", $sformatf("write to %02h got no response", address));
    end
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_bready = 0;
    cfg_awaddr = 8'($urandom);
    cfg_wdata = $urandom;
    cfg_wstrb = 4'($urandom);
  endtask

  task automatic drive_cfg_read(logic [7:0] address, output logic [31:0] data, output bit okay);
    int waited = 0;
    okay = 0;
    data = 0;
    cfg_handshake_edges = 0;
    cfg_araddr = address;
    cfg_arvalid = 1;
    cfg_rready = 1'($urandom);
    while (cfg_rst_n) begin
      after_cfg_edge();
      waited++;
      if (cfg_ar_fire)
        break;
      if (waited > cfg_timeout)
        fail("cfg_timeout", $sformatf("read of %02h not taken", address));
    end
    cfg_handshake_edges = waited;
    cfg_arvalid = 0;
    cfg_araddr = 8'($urandom);
    while (cfg_rst_n) begin
      if (cfg_r_fire) begin
        okay = 1;
        data = cfg_read_data;
        if (cfg_read_resp != 0)
          fail("cfg_rresp", $sformatf("read of %02h answered %0d", address, cfg_read_resp));
        break;
      end
      cfg_rready = 1'($urandom) || waited > 4;
      after_cfg_edge();
      waited++;
      if (waited > cfg_timeout)
        fail("cfg_timeout", $sformatf("read of %02h got no data", address));
    end
    cfg_arvalid = 0;
    cfg_rready = 0;
  endtask

  // One process drives every transfer; tests queue requests and wait for
  // their turn. Verilator expands a task at each call, so the protocol
  // code must not be called from the tests directly.
  initial begin : cfg_master
    cfg_request_t request;
    forever begin
      @(negedge clk);
      while (cfg_queue.size() > 0) begin
        request = cfg_queue.pop_front();
        if (request.write)
          drive_cfg_write(request.address, request.data, request.strobe, request.prompt, cfg_reply_okay);
        else
          drive_cfg_read(request.address, cfg_reply_data, cfg_reply_okay);
        cfg_reply_edges = cfg_handshake_edges;
        cfg_served++;
      end
    end
  end

  // MAIN

  initial begin
    int seed;
`ifdef VELETA_B0
    bit handled;
`endif
    void'($value$plusargs("test=%s", test_name));
    // The fills run measures slow dictionaries for a few million cycles
    if (test_name == "fills")
      max_cycles = 8000000;
    void'($value$plusargs("max_errors=%d", max_errors));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    trace = $test$plusargs("trace");
    veleta_tests::power_up();

`ifdef VELETA_B0
    veleta_b0_tests::run(test_name, handled);
    if (!handled)
      veleta_tests::run(test_name);
`else
    veleta_tests::run(test_name);
`endif

    veleta_tests::cycles(20);
    if (error_count == 0) begin
      $display("run %s: %0d core cycles, %0d read beats", test_name, core_edge, read_beats);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
