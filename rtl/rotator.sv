// Two-stage lane rotator between the posterior store and the row units.
module rotator #(
  parameter int LANES = 16,
  parameter int WIDTH = 8,
  parameter bit INVERSE = 1'b0
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   stage1_enable,
  input  logic                   stage2_enable,
  input  logic [3:0]             amount,
  input  logic [LANES*WIDTH-1:0] data_in,
  output logic [LANES*WIDTH-1:0] data_out
);

  // The forward rotator gives lane q the input lane (q + amount) mod LANES, and the
  // inverse rotator undoes it. Stage 1 moves by whole groups of four lanes and
  // stage 2 by the remaining zero to three lanes.
  function automatic int source_lane(input int lane, input int distance);
    if (INVERSE) begin
      source_lane = (lane + 4 * LANES - distance) % LANES;
    end else begin
      source_lane = (lane + distance) % LANES;
    end
  endfunction

  logic                   stage1_clk;
  logic                   stage2_clk;
  logic [LANES*WIDTH-1:0] coarse;
  logic [LANES*WIDTH-1:0] coarse_data;
  logic [1:0]             fine_amount;
  logic [LANES*WIDTH-1:0] fine;

  // CLOCK GATES
  clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (stage1_enable),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage2_enable),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  // STAGE 1
  always_comb begin
    coarse = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int step = 0; step < 4; step++) begin
        if (amount[3:2] == 2'(step)) begin
          coarse[lane*WIDTH +: WIDTH] = data_in[source_lane(lane, 4 * step)*WIDTH +: WIDTH];
        end
      end
    end
  end

  always_ff @(posedge stage1_clk) begin
    coarse_data <= coarse;
    fine_amount <= amount[1:0];
  end

  // STAGE 2
  always_comb begin
    fine = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int step = 0; step < 4; step++) begin
        if (fine_amount == 2'(step)) begin
          fine[lane*WIDTH +: WIDTH] = coarse_data[source_lane(lane, step)*WIDTH +: WIDTH];
        end
      end
    end
  end

  always_ff @(posedge stage2_clk) begin
    data_out <= fine;
  end

endmodule
