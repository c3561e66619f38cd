// Two-flop synchronizer for a single-bit level.
module sync_2ff (
  input  logic clk,
  input  logic reset,          // synchronous, active high
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_stage <= 1'b0;
      data_out <= 1'b0;
    end else begin
      first_stage <= data_in;
      data_out <= first_stage;
    end
  end

endmodule
