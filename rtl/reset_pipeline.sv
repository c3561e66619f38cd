// Synchronous core reset pipeline behind the core reset synchronizer.
module reset_pipeline (
  input  logic clk,
  input  logic reset_in_n,
  output logic engine_rst_n,
  output logic top_reset
);

  logic stage_1_n;
  logic stage_3_n;

  // The engines add two flops of their own behind engine_rst_n, so the top
  // takes its reset four flops deep as well and the whole core domain leaves
  // reset on one edge.
  always_ff @(posedge clk) begin
    stage_1_n <= reset_in_n;
    engine_rst_n <= stage_1_n;
    stage_3_n <= engine_rst_n;
    top_reset <= !stage_3_n;
  end

endmodule
