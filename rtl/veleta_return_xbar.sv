// Return crossbar from the four cache banks to the four lanes.
module veleta_return_xbar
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
  output logic [3:0]   bank_pop,

  output logic [3:0]   ret_valid,
  output logic [4*TAG_WIDTH-1:0] ret_tag,
  output logic [31:0]  ret_length,
  output logic [95:0]  ret_offset,
  output logic [511:0] ret_data
);

  logic [15:0] grant;               // [4*lane + bank]

  // LANE ARBITERS
  // A lane takes every return offered to it, so the pointer moves whenever a bank is chosen.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [3:0]   request;
    logic [TAG_WIDTH-1:0] tag;
    logic [7:0]   length;
    logic [23:0]  offset;
    logic [127:0] data;

    for (genvar bank = 0; bank < 4; bank++) begin : g_request
      assign request[bank] = bank_valid[bank] & (bank_lane[2*bank +: 2] == 2'(lane));
    end

    veleta_round_robin #(
      .COUNT (4)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .advance (|request),
      .grant   (grant[4*lane +: 4])
    );

    assign ret_valid[lane] = |request;

    always_comb begin
      tag = '0;
      length = '0;
      offset = '0;
      data = '0;
      for (int bank = 0; bank < 4; bank++) begin
        tag = tag | ({TAG_WIDTH{grant[4*lane + bank]}} & bank_tag[TAG_WIDTH*bank +: TAG_WIDTH]);
        length = length | ({8{grant[4*lane + bank]}} & bank_length[8*bank +: 8]);
        offset = offset | ({24{grant[4*lane + bank]}} & bank_offset[24*bank +: 24]);
        data = data | ({128{grant[4*lane + bank]}} & bank_data[128*bank +: 128]);
      end
    end

    assign ret_tag[TAG_WIDTH*lane +: TAG_WIDTH] = tag;
    assign ret_length[8*lane +: 8] = length;
    assign ret_offset[24*lane +: 24] = offset;
    assign ret_data[128*lane +: 128] = data;
  end

  // BANK POPS
  for (genvar bank = 0; bank < 4; bank++) begin : g_pop
    assign bank_pop[bank] = grant[bank] | grant[4 + bank] | grant[8 + bank] | grant[12 + bank];
  end

endmodule
