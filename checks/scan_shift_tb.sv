`timescale 1ns/10ps

module scan_shift_tb;

  parameter int CHAINS = 17;
  parameter int CYCLES = 2000;

  // CLOCKS
  // Both clocks run at the shift period of 10 ns. sens_clk rises 2.5 ns after
  // clk, so a chain that crossed from clk to sens_clk without a lockup latch
  // would lose a bit here.
  logic clk = 1'b0;
  logic sens_clk = 1'b0;

  always #5.0 clk = ~clk;

  initial begin
    #2.5;
    forever #5.0 sens_clk = ~sens_clk;
  end

  // DUT
  logic rst_n = 1'b1;                        // both resets inactive
  logic sens_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`include "scan_shift_dut.svh"

  // SHIFT
  // The inputs change 1 ns after a cycle starts, and scan_out is sampled just
  // before that, 3.5 ns after the last sens_clk edge and 4 ns before clk.
  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] response [CYCLES];
  string stimulus_file;
  string response_file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("SCAN-SHIFT-BENCH ERROR: +stimulus= and +response= are required");
      $finish;
    end
    $readmemh(stimulus_file, stimulus);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1.0;
      response[cycle] = scan_out;
      scan_in = stimulus[cycle];
      #9.0;
    end

    $writememh(response_file, response);
    $display("SCAN-SHIFT-BENCH DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
