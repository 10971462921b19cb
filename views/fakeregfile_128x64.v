module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];
  reg [63:0] seed;
  integer i;

  // Power-up contents are pseudo-random, as in the macro. An xorshift
  // sequence is used so that the model needs no system task.
  initial begin
    seed = 64'h9e3779b97f4a7c15;
    for (i = 0; i < 128; i = i + 1) begin
      seed = seed ^ (seed << 13);
      seed = seed ^ (seed >> 7);
      seed = seed ^ (seed << 17);
      mem[i] = seed;
    end
  end

  // READ PORT
  // Data is valid only in the cycle after a read. A read in the cycle of a
  // write to the same word returns the old word.
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (i = 0; i < 128; i = i + 1)
        mem[i] <= {64{1'bx}};
    end
  end

endmodule
