// Reset synchronizer with asynchronous assert and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [3:0] stages;

  // These are the only asynchronous-reset flops, and they stay off the scan chains.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stages <= 4'b0000;
    end else begin
      stages <= {stages[2:0], 1'b1};
    end
  end

  assign reset_out_n = test_mode ? reset_in_n : stages[3];

endmodule
