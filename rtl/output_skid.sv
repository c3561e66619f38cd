// Two-entry output buffer whose registers drive the buffer-manager pins.
module output_skid
  import ldpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // COLLECTOR SIDE
  input  logic                    push_valid,
  input  logic                    push_last,
  input  logic [RETURN_WIDTH-1:0] push_data,
  output logic                    push_ready,

  // BUFFER-MANAGER PINS
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [RETURN_WIDTH-1:0] out_data,
  output logic                    out_last,

  // DELIVERED STATUS
  output logic                    delivered,
  output logic [5:0]              delivered_status   // crc_pass, converged, iterations
);

  // The collector sees only the registered push_ready, so a word it pushes
  // while the pin register is stalled waits in the skid register. out_ready
  // reaches the pin register's clock gate, the two valid flops and the
  // delivery flop, and nothing else.
  logic                    main_load;
  logic                    main_clk;
  logic                    skid_valid;
  logic                    skid_clk;
  logic                    skid_last;
  logic [RETURN_WIDTH-1:0] skid_data;
  logic                    push;

  assign push = push_valid && push_ready;
  assign push_ready = !skid_valid;
  assign main_load = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_load) begin
      out_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || push;
    end
  end

  // PIN REGISTER
  clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load && (skid_valid || push)),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk) begin
    out_last <= skid_valid ? skid_last : push_last;
    out_data <= skid_valid ? skid_data : push_data;
  end

  // SKID REGISTER
  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_last <= push_last;
    skid_data <= push_data;
  end

  // DELIVERED STATUS
  // Abort words carry bit 6 and are not counted.
  always_ff @(posedge clk) begin
    if (reset) begin
      delivered <= 1'b0;
    end else begin
      delivered <= out_valid && out_ready && out_last && !out_data[6];
    end
    delivered_status <= out_data[5:0];
  end

endmodule
