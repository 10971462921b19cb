`timescale 1ns/1ps

module veleta_axi_memory
  import veleta_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checks_on,
  input  logic         in_reset,       // core logic held in reset at this edge

  input  logic         mem_arvalid,
  output logic         mem_arready,
  input  logic [31:0]  mem_araddr,
  input  logic [3:0]   mem_arid,
  input  logic [7:0]   mem_arlen,
  input  logic [2:0]   mem_arsize,
  input  logic [1:0]   mem_arburst,
  output logic         mem_rvalid,
  input  logic         mem_rready,
  output logic [255:0] mem_rdata,
  output logic [3:0]   mem_rid,
  output logic [1:0]   mem_rresp,
  output logic         mem_rlast,

  input  logic         mem_awvalid,
  output logic         mem_awready,
  input  logic [31:0]  mem_awaddr,
  input  logic [1:0]   mem_awid,
  input  logic [7:0]   mem_awlen,
  input  logic [2:0]   mem_awsize,
  input  logic [1:0]   mem_awburst,
  input  logic         mem_wvalid,
  output logic         mem_wready,
  input  logic [255:0] mem_wdata,
  input  logic [31:0]  mem_wstrb,
  input  logic         mem_wlast,
  output logic         mem_bvalid,
  input  logic         mem_bready,
  output logic [1:0]   mem_bid,
  output logic [1:0]   mem_bresp
);

  // READ BURSTS, ONE PER ID

  bit burst_busy [16];
  logic [31:0] burst_address [16];
  int burst_beat [16];
  longint burst_due [16];
  logic [255:0] burst_data [16][8];
  int current_id = -1;

  // WRITE QUEUES

  typedef struct packed {
    logic [31:0] address;
    logic [1:0] id;
  } address_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] strobe;
  } data_t;

  typedef struct packed {
    logic [1:0] id;
    logic [63:0] due;
  } response_t;

  address_t address_queue [$];
  data_t data_queue [$];
  response_t response_queue [$];

  // HANDSHAKES SEEN AT THE LAST EDGE

  bit ar_taken = 0;
  bit r_taken = 0;
  bit aw_taken = 0;
  bit w_taken = 0;
  bit b_taken = 0;

  // PROTOCOL STATE

  bit ar_pending = 0;
  logic [48:0] ar_held;
  bit aw_pending = 0;
  logic [46:0] aw_held;
  bit w_pending = 0;
  logic [288:0] w_held;

  initial begin
    mem_arready = 0;
    mem_rvalid = 0;
    mem_rdata = 0;
    mem_rid = 0;
    mem_rresp = 0;
    mem_rlast = 0;
    mem_awready = 0;
    mem_wready = 0;
    mem_bvalid = 0;
    mem_bid = 0;
    mem_bresp = 0;
    for (int id = 0; id < 16; id++) begin
      burst_busy[id] = 0;
      burst_beat[id] = 0;
      burst_due[id] = 0;
    end
  end

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic void drop_all();
    for (int id = 0; id < 16; id++)
      burst_busy[id] = 0;
    current_id = -1;
    address_queue.delete();
    data_queue.delete();
    response_queue.delete();
    ar_pending = 0;
    aw_pending = 0;
    w_pending = 0;
    read_mid_burst = 0;
    hold_seen = 0;
  endfunction

  function automatic void check_read_address();
    int id = mem_arid;
    logic [31:0] page;
    if (mem_araddr[7:0] != 0)
      fail("ar_align", $sformatf("ARADDR %08h is not 256-byte aligned", mem_araddr));
    if (mem_arlen != 7 || mem_arsize != 5 || mem_arburst != 1)
      fail("ar_burst", $sformatf("ARLEN %0d ARSIZE %0d ARBURST %0d", mem_arlen, mem_arsize, mem_arburst));
    if (id > 8)
      fail("ar_id", $sformatf("ARID %0d", id));
    else if (burst_busy[id])
      fail("ar_outstanding", $sformatf("second burst for ARID %0d while one is outstanding", id));
    if (id >= 4 && id <= 7) begin
      page = (mem_araddr - job_dict_base) >> 8;
      if (page[1:0] != 2'(id - 4))
        fail("ar_offset_bank", $sformatf("offset page %08h read under ARID %0d", mem_araddr, id));
    end
    if (id == 8 && (mem_araddr - job_heap_base) % 256 != 0)
      fail("ar_heap", $sformatf("heap line %08h is not a line of the heap", mem_araddr));
  endfunction

  // EDGE: HANDSHAKES AND CHECKS

  always @(posedge clk) begin
    ar_taken = mem_arvalid && mem_arready;
    r_taken = mem_rvalid && mem_rready;
    aw_taken = mem_awvalid && mem_awready;
    w_taken = mem_wvalid && mem_wready;
    b_taken = mem_bvalid && mem_bready;
    w_offered = rst_n && mem_wvalid;
    r_wait_edges = rst_n && mem_rvalid && !mem_rready ? r_wait_edges + 1 : 0;
    r_wait_id = mem_rid;
    rready_seen = mem_rready;
    bready_seen = mem_bready;
    ar_taken_seen = ar_taken;
    b_taken_seen = rst_n && b_taken;
    b_taken_id = int'(mem_bid);

    if (checks_on && in_reset && (mem_arvalid || mem_awvalid || mem_wvalid || mem_rready || mem_bready))
      fail("mem_reset", "a mem_ valid or ready output is high while the core is in reset");

    if (!rst_n) begin
      drop_all();
    end else if (checks_on) begin
      // Latency probe: the W beat offered now pairs with the oldest open AW
      if (mem_wvalid && data_queue.size() == 0 && (address_queue.size() > 0 || mem_awvalid)) begin
        automatic address_t offered = address_queue.size() > 0 ? address_queue[0] : '{mem_awaddr, mem_awid};
        automatic int lane = offered.id;
        if (probe_armed[lane] && offered.address == {probe_address[lane][31:5], 5'h00}
            && mem_wstrb[probe_address[lane][4:0]]) begin
          probe_latency[lane] = int'(core_edge - probe_edge[lane]);
          probe_armed[lane] = 0;
        end
      end

      // Stability while valid waits for ready
      if (ar_pending && (!mem_arvalid || {mem_araddr, mem_arid, mem_arlen, mem_arsize, mem_arburst} !== ar_held))
        fail("ar_stable", "read address changed or dropped before ARREADY");
      if (aw_pending && (!mem_awvalid || {mem_awaddr, mem_awid, mem_awlen, mem_awsize, mem_awburst} !== aw_held))
        fail("aw_stable", "write address changed or dropped before AWREADY");
      if (w_pending && (!mem_wvalid || {mem_wdata, mem_wstrb, mem_wlast} !== w_held))
        fail("w_stable", "write data changed or dropped before WREADY");

      if (trace && ar_taken)
        $display("%0d AR id %0d addr %08h", core_edge, mem_arid, mem_araddr);
      if (trace && r_taken)
        $display("%0d R id %0d last %0d", core_edge, mem_rid, mem_rlast);
      if (trace && aw_taken)
        $display("%0d AW id %0d addr %08h", core_edge, mem_awid, mem_awaddr);
      if (trace && w_taken)
        $display("%0d W strb %08h", core_edge, mem_wstrb);
      if (trace && b_taken)
        $display("%0d B id %0d", core_edge, mem_bid);

      if (ar_taken) begin
        check_read_address();
        if (mem_arid <= 8) begin
          burst_busy[mem_arid] = 1;
          burst_address[mem_arid] = mem_araddr;
          burst_beat[mem_arid] = 0;
          burst_due[mem_arid] = core_edge + $urandom_range(read_latency_max, read_latency_min);
          for (int beat = 0; beat < 8; beat++)
            burst_data[mem_arid][beat] = read_beat(mem_araddr + 32'(32 * beat));
          if (hold_enable && mem_araddr == hold_address && int'(mem_arid) == hold_id)
            hold_seen = 1;
          if (mem_arid < 4)
            column_bursts[mem_arid]++;
          read_bursts[mem_arid]++;
        end
      end

      if (r_taken) begin
        read_beats++;
        burst_beat[mem_rid]++;
        read_mid_burst = burst_beat[mem_rid] != 8;
        if (burst_beat[mem_rid] == 8) begin
          burst_busy[mem_rid] = 0;
          current_id = -1;
        end
      end

      if (aw_taken) begin
        if (mem_awaddr[4:0] != 0)
          fail("aw_align", $sformatf("AWADDR %08h is not 32-byte aligned", mem_awaddr));
        if (mem_awlen != 0 || mem_awsize != 5 || mem_awburst != 1)
          fail("aw_burst", $sformatf("AWLEN %0d AWSIZE %0d AWBURST %0d", mem_awlen, mem_awsize, mem_awburst));
        address_queue.push_back('{mem_awaddr, mem_awid});
      end
      if (w_taken) begin
        if (!mem_wlast)
          fail("w_last", "WLAST low on a one-beat burst");
        data_queue.push_back('{mem_wdata, mem_wstrb});
      end
      while (address_queue.size() > 0 && data_queue.size() > 0) begin
        automatic address_t address = address_queue.pop_front();
        automatic data_t data = data_queue.pop_front();
        automatic int lane = address.id;
        if (lane_wrote[lane] && address.address < lane_last_address[lane])
          fail("w_order", $sformatf("lane %0d writes %08h after %08h", lane, address.address, lane_last_address[lane]));
        lane_wrote[lane] = 1;
        lane_last_address[lane] = address.address;
        check_write(address.id, address.address, data.data, data.strobe, core_edge);
        response_queue.push_back('{address.id, 64'(core_edge + $urandom_range(b_delay_max, 0))});
      end
      write_owed = address_queue.size() > 0 || data_queue.size() > 0 || response_queue.size() > 0;

      if (b_taken)
        writes_acked[mem_bid]++;
    end

    ar_pending = rst_n && mem_arvalid && !mem_arready;
    ar_held = {mem_araddr, mem_arid, mem_arlen, mem_arsize, mem_arburst};
    aw_pending = rst_n && mem_awvalid && !mem_awready;
    aw_held = {mem_awaddr, mem_awid, mem_awlen, mem_awsize, mem_awburst};
    w_pending = rst_n && mem_wvalid && !mem_wready;
    w_held = {mem_wdata, mem_wstrb, mem_wlast};
  end

  // HALF CYCLE: DRIVE THE SLAVE OUTPUTS

  always @(negedge clk) begin
    if (!rst_n) begin
      mem_arready <= 0;
      mem_rvalid <= 0;
      mem_awready <= 0;
      mem_wready <= 0;
      mem_bvalid <= 0;
    end else begin
      mem_arready <= chance(ar_ready_percent);
      mem_awready <= chance(aw_ready_percent);
      mem_wready <= chance(w_ready_percent);

      if (!mem_rvalid || r_taken) begin
        automatic int chosen = -1;
        automatic int candidates [$];
        for (int id = 0; id < 16; id++)
          if (burst_busy[id] && burst_due[id] <= core_edge
              && !(hold_enable && burst_address[id] == hold_address && id == hold_id))
            candidates.push_back(id);
        if (current_id >= 0 && burst_busy[current_id] && !r_interleave)
          chosen = current_id;
        else if (candidates.size() > 0)
          chosen = r_interleave ? candidates[$urandom_range(candidates.size() - 1)] : candidates[0];
        if (chosen >= 0 && burst_due[chosen] <= core_edge && chance(r_valid_percent)) begin
          current_id = chosen;
          mem_rvalid <= 1;
          mem_rid <= 4'(chosen);
          mem_rdata <= burst_data[chosen][burst_beat[chosen]];
          mem_rlast <= burst_beat[chosen] == 7;
          mem_rresp <= 0;
          if (read_error_countdown == 0) begin
            mem_rresp <= 2'b10;
            job_error_expected = 1;
          end
          if (read_error_countdown >= 0)
            read_error_countdown--;
        end else begin
          mem_rvalid <= 0;
          mem_rdata <= {8{32'($urandom)}};
          mem_rid <= 4'($urandom);
          mem_rlast <= 1'($urandom);
        end
      end

      if (!mem_bvalid || b_taken) begin
        if (response_queue.size() > 0 && response_queue[0].due <= core_edge) begin
          automatic response_t response = response_queue.pop_front();
          mem_bvalid <= 1;
          mem_bid <= response.id;
          mem_bresp <= 0;
          if (write_error_countdown == 0) begin
            mem_bresp <= 2'b10;
            job_error_expected = 1;
          end
          if (write_error_countdown >= 0)
            write_error_countdown--;
        end else begin
          mem_bvalid <= 0;
          mem_bid <= 2'($urandom);
        end
      end
    end
  end

endmodule
