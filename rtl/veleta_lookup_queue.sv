// Two-entry queue of lookups from one lane to one cache bank.
module veleta_lookup_queue #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic             full,
  output logic [WIDTH-1:0] head_data
);

  logic [1:0]       count;
  logic             write_pointer;
  logic             read_pointer;
  logic [WIDTH-1:0] entry [2];
  logic [1:0]       entry_clk;

  // OCCUPANCY
  assign empty = (count == 2'd0);
  assign full = count[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // STORAGE
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [WIDTH-1:0] stored;

    veleta_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  assign head_data = entry[read_pointer];

endmodule
