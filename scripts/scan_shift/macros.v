// The SRAM macros hold no scan state. They are black boxes here, with outputs held at 0 so that
// nothing unknown reaches the logic around them.

module fakeram7_256x32 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [31:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [31:0] wd_in;
  input clk;
  input ce_in;
  assign rd_out = 32'b0;
endmodule

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;
  assign rd_out = 128'b0;
endmodule

module fakeregfile_128x64 (rclk, wclk, ren_in, wen_in, raddr_in, waddr_in, wdata_in, wmask_in, rdata_out);
  input rclk;
  input wclk;
  input ren_in;
  input wen_in;
  input [6:0] raddr_in;
  input [6:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;
  output [63:0] rdata_out;
  assign rdata_out = 64'b0;
endmodule
