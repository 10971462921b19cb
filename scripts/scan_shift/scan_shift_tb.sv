`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int CYCLES = 16
);

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] response [CYCLES];
  string             stimulus_path;
  string             response_path;

  `include "scan_shift_dut.svh"

  // Shift at 10 ns. scan_out is sampled and scan_in changed 2 ns after the falling edge, so that
  // lockup latches, which open on the low phase, have settled.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)) begin
      $display("SHIFT ERROR: +stimulus= and +response= are required");
      $fatal(1);
    end
    $readmemb(stimulus_path, stimulus);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #2;
      response[cycle] = scan_out;
      scan_in = stimulus[cycle];
      #3 clk = 1'b1;
      #5 clk = 1'b0;
    end

    $writememb(response_path, response);
    $display("SHIFT DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
