// Dispatch bus register in the channel beside one engine column.
module dispatch_stage
  import ldpc_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic [1:0]                  valid_in,          // north and south engine
  input  logic                        first_in,
  input  logic [DISPATCH_WIDTH-1:0]   data_in,
  input  logic [CORR_TABLE_WIDTH-1:0] corr_table_in,
  input  logic [LIMIT_WIDTH-1:0]      iter_limit_in,

  output logic [1:0]                  valid_out,
  output logic                        first_out,
  output logic [DISPATCH_WIDTH-1:0]   data_out,
  output logic [CORR_TABLE_WIDTH-1:0] corr_table_out,
  output logic [LIMIT_WIDTH-1:0]      iter_limit_out
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_out <= '0;
    end else begin
      valid_out <= valid_in;
    end
  end

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (valid_in != '0),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    first_out <= first_in;
    data_out <= data_in;
    corr_table_out <= corr_table_in;
    iter_limit_out <= iter_limit_in;
  end

endmodule
