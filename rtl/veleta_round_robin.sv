// Round-robin arbiter that starts after the last winner whose grant was used.
module veleta_round_robin #(
  parameter int COUNT = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [COUNT-1:0] request,
  input  logic             advance,
  output logic [COUNT-1:0] grant
);

  logic [COUNT-1:0] after_last;     // requesters behind the last winner
  logic [COUNT-1:0] masked;
  logic [COUNT-1:0] candidates;

  assign masked = request & after_last;
  assign candidates = (|masked) ? masked : request;
  assign grant = candidates & (~candidates + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (advance) begin
      after_last <= ~({grant[COUNT-2:0], 1'b0} - 1'b1);
    end
  end

endmodule
