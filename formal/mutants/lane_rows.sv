// Every row held in a lane stage owns an entry of the row-order queue.
module lane_rows (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  input  logic         job_start,
  input  logic         run,
  input  logic         row_valid,
  input  logic [63:0]  row_id,
  input  logic [1:0]   row_keep,
  input  logic         row_last,
  input  logic         col_req_ready,
  input  logic         col_fill_valid,
  input  logic [63:0]  col_fill_data,
  input  logic         lkup_ready,
  input  logic         ret_valid,
  input  logic [4:0]   ret_tag,
  input  logic [7:0]   ret_length,
  input  logic [23:0]  ret_offset,
  input  logic [127:0] ret_data,
  input  logic         out_ready
);

  veleta_lane dut (
    .clk, .rst_n, .scan_en, .test_mode, .scan_in, .scan_out (),
    .job_start, .run,
    .row_valid, .row_ready (), .row_id, .row_keep, .row_last,
    .col_req_valid (), .col_req_ready, .col_req_page (),
    .col_fill_valid, .col_fill_ready (), .col_fill_data,
    .lkup_valid (), .lkup_ready, .lkup_code (), .lkup_tag (),
    .ret_valid, .ret_tag, .ret_length, .ret_offset, .ret_data,
    .out_valid (), .out_ready, .out_keep (), .out_last (), .out_length (), .out_offset (), .out_data (),
    .stat_fetch (), .stat_dup (), .idle ()
  );

  // START
  // From reset for the base case, or for the step from any state that
  // meets the invariants, which must meet them again after a clock edge.
  logic       first = 1'b1;
  logic [1:0] reset_edges = 2'd0;
  logic       invariants;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!rst_n && reset_edges != 2'd2)
      reset_edges <= reset_edges + 2'd1;
  end

`ifdef STEP
  always_comb
    if (first)
      assume (invariants);
`else
  always_comb
    if (reset_edges != 2'd2)
      assume (!rst_n);
`endif

  // Functional mode: scan shift opens every clock gate
  always_comb
    assume (!scan_en);

  // ROWS IN FLIGHT
  // Miss register, then code, probe and classify stages per slot
  localparam int SLOTS = 7;

  logic [SLOTS-1:0]      held;
  logic [SLOTS-1:0][5:0] index;

  assign held = {dut.u_classify.class_valid, dut.u_filter.probe_valid, dut.u_dispatch.code_valid,
                 dut.u_dispatch.miss_valid};
  assign index = {dut.u_classify.class_queue_index, dut.u_filter.probe_queue_index,
                  dut.u_dispatch.code_queue_index, dut.u_dispatch.miss_queue_index};

  logic [SLOTS-1:0][5:0] distance;   // from the head
  logic [5:0] head;
  logic [5:0] tail;
  logic [6:0] occupancy;
  logic [63:0] classified;

  assign head = dut.u_order.head;
  assign tail = dut.u_order.tail;
  assign occupancy = dut.u_order.occupancy;
  assign classified = dut.u_order.queue_classified;

  for (genvar k = 0; k < SLOTS; k++) begin : g_distance
    assign distance[k] = index[k] - head;
  end

  // INVARIANTS
  always_comb begin
    invariants = occupancy <= 7'd64 && tail == head + occupancy[5:0];
    for (int r = 0; r < 2; r++)
      if (occupancy > 7'(r) && dut.u_order.head_classified[r] != classified[head + 6'(r)])
        invariants = 1'b0;
    for (int k = 0; k < SLOTS; k++)
      if (held[k]) begin
        if ({1'b0, distance[k]} >= occupancy || classified[index[k]])
          invariants = 1'b0;
        for (int m = 0; m < k; m++)
          if (held[m] && index[m] == index[k])
            invariants = 1'b0;
      end
  end

`ifdef STEP
  always_comb
    if (!first) begin
`else
  always_comb
    if (reset_edges == 2'd2) begin
`endif
      assert (invariants);

      // The terms of idle that the mutants drop
      if (|dut.u_classify.class_valid)
        assert (!dut.queue_empty);
      if (dut.u_dispatch.miss_valid)
        assert (!dut.queue_empty);
`ifdef PLANTED
      if (dut.out_valid)
        assert (!dut.queue_empty);
`endif
    end

endmodule
