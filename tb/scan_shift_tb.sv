`timescale 1ns / 1ps

// Shifts a pattern through every scan chain of a placed netlist.
module scan_shift_tb #(
  parameter int CHAINS = 2,
  parameter int CYCLES = 16
);

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;

  scan_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // SHIFT
  // scan_out is sampled on the falling edge before scan_in changes, so the
  // value read in cycle t left scan_in in cycle t minus the chain length.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $fatal(1, "no +pattern file");
    end
    $readmemb(pattern_file, pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $display("OUT %b", scan_out);
      scan_in = pattern[cycle];
    end
    $display("SHIFT DONE %0d", CYCLES);
    $finish;
  end

endmodule
