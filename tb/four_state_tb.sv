`timescale 1ns / 1ps

// Drives only the pins of ldpc_top through reset and checks its control outputs for X and Z.
module four_state_tb;

  localparam real CLK_HALF_NS = 0.4715;
  localparam real REG_CLK_HALF_NS = 2.0;
  localparam int RESET_CYCLES = 64;
  localparam int RUN_CYCLES = 300;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        out_valid;
  logic        out_last;
  logic [63:0] out_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [9:0]  scan_out;
  logic        checking = 1'b0;
  int          clk_checks = 0;
  int          reg_checks = 0;
  int          errors = 0;

  ldpc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .llr_valid (1'b0),
    .llr_start (1'b0),
    .llr_data  (10'b0),
    .out_valid (out_valid),
    .out_ready (1'b0),
    .out_data  (out_data),
    .out_last  (out_last),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (16'b0),
    .reg_wdata (32'b0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (10'b0),
    .scan_out  (scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;
  always #(REG_CLK_HALF_NS) reg_clk = ~reg_clk;

  // CHECKS
  // Each bit is compared with ===, because $isunknown on the concatenation of
  // these nets gave 1 for known values in a few samples in Icarus 13.
  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // Outputs are sampled on the falling edge of their own clock, away from the
  // zero-delay updates at the rising edge.
  always @(negedge clk) begin
    if (checking) begin
      clk_checks++;
      if (!known(out_valid) || !known(out_last)) begin
        errors++;
        if (errors <= 10) $display("FOUR STATE ERROR at %0.3f ns: out_valid %b out_last %b", $realtime, out_valid, out_last);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      reg_checks++;
      if (!known(reg_ack)) begin
        errors++;
        if (errors <= 10) $display("FOUR STATE ERROR at %0.3f ns: reg_ack %b", $realtime, reg_ack);
      end
    end
  end

  // RESET AND RUN
  // The reset passes a four-flop synchronizer and four pipeline flops, so the
  // checks start halfway through it.
  initial begin
    repeat (RESET_CYCLES / 2) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES / 2) @(posedge clk);
    @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    checking = 1'b0;
    $display("FOUR STATE out_valid %b out_last %b reg_ack %b, %0d clk and %0d reg_clk samples",
             out_valid, out_last, reg_ack, clk_checks, reg_checks);
    if (errors == 0 && clk_checks > 0 && reg_checks > 0) $display("FOUR STATE PASS");
    else $display("FOUR STATE FAIL: %0d unknown samples", errors);
    $finish;
  end

endmodule
