// Pipeline registers between one engine and the collector.
module return_link
  import ldpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // ENGINE SIDE
  input  logic                    ret_valid,
  input  logic                    ret_last,
  input  logic [RETURN_WIDTH-1:0] ret_data,
  input  logic                    sts_free,
  input  logic                    sts_done,
  output logic                    ret_credit,

  // COLLECTOR SIDE
  output logic                    link_valid,
  output logic                    link_last,
  output logic [RETURN_WIDTH-1:0] link_data,
  output logic                    link_free,
  output logic                    link_done,
  input  logic                    credit
);

  // RETURN STAGES
  logic                    stage_valid;
  logic                    stage_last;
  logic [RETURN_WIDTH-1:0] stage_data;
  logic                    stage_clk;
  logic                    link_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      stage_valid <= ret_valid;
      link_valid <= stage_valid;
    end
  end

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (ret_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_last <= ret_last;
    stage_data <= ret_data;
  end

  clock_gate u_link_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_last <= stage_last;
    link_data <= stage_data;
  end

  // ENGINE STATUS AND CREDIT
  logic free_stage;
  logic done_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_stage <= 1'b0;
      link_free <= 1'b0;
      done_stage <= 1'b0;
      link_done <= 1'b0;
      ret_credit <= 1'b0;
    end else begin
      free_stage <= sts_free;
      link_free <= free_stage;
      done_stage <= sts_done;
      link_done <= done_stage;
      ret_credit <= credit;
    end
  end

endmodule
