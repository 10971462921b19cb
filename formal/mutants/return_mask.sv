// The return crossbar passes a bank's data only with a valid return, and pops only valid returns.
module return_mask
  import veleta_pkg::TAG_WIDTH;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   bank_valid,
  input  logic [7:0]   bank_lane,
  input  logic [4*TAG_WIDTH-1:0] bank_tag,
  input  logic [31:0]  bank_length,
  input  logic [95:0]  bank_offset,
  input  logic [511:0] bank_data,
  input  logic [511:0] other_data
);

  logic [3:0]   bank_pop [2];
  logic [3:0]   ret_valid [2];
  logic [4*TAG_WIDTH-1:0] ret_tag [2];
  logic [31:0]  ret_length [2];
  logic [95:0]  ret_offset [2];
  logic [511:0] ret_data [2];

  // The second crossbar sees other data from every bank without a valid return
  logic [511:0] mixed_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_mix
`ifdef PLANTED
    assign mixed_data[128*bank +: 128] = other_data[128*bank +: 128];
`else
    assign mixed_data[128*bank +: 128] = bank_valid[bank] ? bank_data[128*bank +: 128] : other_data[128*bank +: 128];
`endif
  end

  veleta_return_xbar u_first (
    .clk, .rst_n, .bank_valid, .bank_lane, .bank_tag, .bank_length, .bank_offset, .bank_data,
    .bank_pop (bank_pop[0]), .ret_valid (ret_valid[0]), .ret_tag (ret_tag[0]), .ret_length (ret_length[0]),
    .ret_offset (ret_offset[0]), .ret_data (ret_data[0])
  );

  veleta_return_xbar u_second (
    .clk, .rst_n, .bank_valid, .bank_lane, .bank_tag, .bank_length, .bank_offset, .bank_data (mixed_data),
    .bank_pop (bank_pop[1]), .ret_valid (ret_valid[1]), .ret_tag (ret_tag[1]), .ret_length (ret_length[1]),
    .ret_offset (ret_offset[1]), .ret_data (ret_data[1])
  );

  // ONE POWER-UP STATE
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_arbiter
    always_comb begin
      if (first)
        assume (u_first.g_lane[lane].u_arbiter.after_last == u_second.g_lane[lane].u_arbiter.after_last);
      assert (u_first.g_lane[lane].u_arbiter.after_last == u_second.g_lane[lane].u_arbiter.after_last);
    end
  end

  // SAME OUTPUTS
  always_comb begin
    assert (bank_pop[0] == bank_pop[1]);
    assert (ret_valid[0] == ret_valid[1]);
    assert (ret_tag[0] == ret_tag[1]);
    assert (ret_length[0] == ret_length[1]);
    assert (ret_offset[0] == ret_offset[1]);
    assert (ret_data[0] == ret_data[1]);
    assert ((bank_pop[0] & ~bank_valid) == 4'd0);
  end

endmodule
