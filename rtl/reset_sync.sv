// Reset synchronizer with synchronous release. The first stages assert at
// once. With SYNC_ASSERT the last two stages have no reset, so the output also
// asserts in step with clk, two edges after reset_in_n falls, and the
// asynchronous assertion reaches only this synchronizer's reset pins.
module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  localparam int ASYNC_STAGES = SYNC_ASSERT ? 2 : 4;

  logic [ASYNC_STAGES-1:0] stages;
  logic                    synchronized_n;

  // These are the only asynchronous-reset flops, and they stay off the scan chains.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[ASYNC_STAGES-2:0], 1'b1};
    end
  end

  if (SYNC_ASSERT) begin : g_sync_assert
    logic first_stage;
    logic last_stage;

    always_ff @(posedge clk) begin
      first_stage <= stages[ASYNC_STAGES-1];
      last_stage <= first_stage;
    end

    assign synchronized_n = last_stage;
  end else begin : g_async_assert
    assign synchronized_n = stages[ASYNC_STAGES-1];
  end

  assign reset_out_n = test_mode ? reset_in_n : synchronized_n;

endmodule
