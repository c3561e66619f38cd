// Detector input registers and the column buffer that packs LLRs into dispatch words.
module llr_packer
  import ldpc_pkg::*;
#(
  localparam int ENGINE_WIDTH = $clog2(ENGINES)
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // DETECTOR PINS
  input  logic                      llr_valid,
  input  logic                      llr_start,
  input  logic [2*LLR_WIDTH-1:0]    llr_data,

  // START DECISION
  output logic                      start,
  output logic                      loading,         // the last accepted codeword is incomplete
  input  logic                      accept,
  input  logic [ENGINE_WIDTH-1:0]   accept_engine,

  // PACKED WORDS
  output logic                      word_valid,
  output logic                      word_first,
  output logic [ENGINE_WIDTH-1:0]   word_engine,
  output logic [DISPATCH_WIDTH-1:0] word_data
);

  localparam int PAIR_WIDTH = 2 * LLR_WIDTH;
  localparam int ROW_WIDTH = ROW_UNITS * PAIR_WIDTH;
  localparam int PHASES = GROUP_WORDS / 2;            // LLR pairs per lane and column
  localparam int PHASE_WIDTH = $clog2(PHASES);
  localparam int LANE_WIDTH = $clog2(ROW_UNITS);
  localparam int COLUMN_WIDTH = $clog2(COLUMNS);

  // INPUT REGISTERS
  logic                  in_valid;
  logic                  in_start;
  logic [PAIR_WIDTH-1:0] in_data;

  always_ff @(posedge clk) begin
    in_valid <= llr_valid;
    in_start <= llr_start;
    in_data <= llr_data;
  end

  assign start = in_valid && in_start && !reset;

  // FILL POSITION
  logic [PHASE_WIDTH-1:0]  phase;
  logic [LANE_WIDTH-1:0]   lane;
  logic [COLUMN_WIDTH-1:0] column;
  logic                    fill_half;
  logic [ENGINE_WIDTH-1:0] engine;
  logic                    truncate;
  logic                    write;
  logic [PHASE_WIDTH-1:0]  write_phase;
  logic [LANE_WIDTH-1:0]   write_lane;
  logic [COLUMN_WIDTH-1:0] write_column;
  logic                    column_done;

  // Every start is written as pair 0 of column 0 in its own cycle, whether or
  // not an engine takes it, so the engine choice only reaches flops here. A
  // dropped start leaves its pair in the fill half, which holds nothing else.
  assign truncate = start && loading;
  assign write = in_valid && (start || loading);
  assign write_phase = start ? '0 : phase;
  assign write_lane = start ? '0 : lane;
  assign write_column = start ? '0 : column;
  assign column_done = write && write_phase == PHASE_WIDTH'(PHASES - 1)
                       && write_lane == LANE_WIDTH'(ROW_UNITS - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      loading <= 1'b0;
      phase <= '0;
      lane <= '0;
      column <= '0;
      fill_half <= 1'b0;
      engine <= '0;
    end else begin
      if (write) begin
        if (write_phase == PHASE_WIDTH'(PHASES - 1)) begin
          phase <= '0;
          lane <= column_done ? '0 : write_lane + 1'b1;
        end else begin
          phase <= write_phase + 1'b1;
          lane <= write_lane;
        end
        column <= column_done ? write_column + 1'b1 : write_column;
      end

      if (column_done) begin
        fill_half <= !fill_half;
      end

      if (accept) begin
        engine <= accept_engine;
      end

      if (start) begin
        loading <= accept;
      end else if (column_done && write_column == COLUMN_WIDTH'(COLUMNS - 1)) begin
        loading <= 1'b0;
      end
    end
  end

  // COLUMN BUFFER
  // Each half holds one column as PHASES rows of lanes. Row p takes pair p of
  // every lane, shifting in from the top lane, so each row clocks only once in
  // PHASES valid cycles.
  logic [ROW_WIDTH-1:0] rows [2][PHASES];

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar row = 0; row < PHASES; row++) begin : g_row
      logic                 row_clk;
      logic [ROW_WIDTH-1:0] row_data;

      clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (write && fill_half == 1'(half) && write_phase == PHASE_WIDTH'(row)),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_data <= {in_data, row_data[ROW_WIDTH-1:PAIR_WIDTH]};
      end

      assign rows[half][row] = row_data;
    end
  end

  // WORD SEQUENCER
  // One bit per half and group word, so the read mux has registered one-hot
  // selects. A truncating start drops the rest of the column being sent only
  // when that column belongs to the codeword still loading (send_incomplete).
  // A codeword's last column belongs to a complete codeword and is sent whole.
  localparam int PICKS = 2 * GROUP_WORDS;
  localparam logic [PICKS-1:0] PICK_FIRST = PICKS'(1) | (PICKS'(1) << GROUP_WORDS);

  logic [PICKS-1:0]        send_pick;
  logic                    send_first;
  logic                    send_incomplete;   // the column's codeword is still loading
  logic [ENGINE_WIDTH-1:0] send_engine;

  always_ff @(posedge clk) begin
    if (reset) begin
      send_pick <= '0;
      send_first <= 1'b0;
      send_incomplete <= 1'b0;
      send_engine <= '0;
    end else if (column_done) begin
      send_pick <= fill_half ? PICKS'(1) << GROUP_WORDS : PICKS'(1);
      send_first <= write_column == '0;
      send_incomplete <= write_column != COLUMN_WIDTH'(COLUMNS - 1);
      send_engine <= engine;
    end else if (truncate && send_incomplete) begin
      send_pick <= '0;
    end else begin
      send_pick <= (send_pick << 1) & ~PICK_FIRST;
    end
  end

  assign word_valid = send_pick != '0;
  assign word_first = send_first && (send_pick & PICK_FIRST) != '0;
  assign word_engine = send_engine;

  // Lane q of group word r is value 6q + r of the column.
  always_comb begin
    word_data = '0;
    for (int half = 0; half < 2; half++) begin
      for (int r = 0; r < GROUP_WORDS; r++) begin
        for (int q = 0; q < ROW_UNITS; q++) begin
          word_data[LLR_WIDTH*q +: LLR_WIDTH] |= send_pick[half*GROUP_WORDS + r]
              ? rows[half][r/2][PAIR_WIDTH*q + LLR_WIDTH*(r%2) +: LLR_WIDTH] : '0;
        end
      end
    end
  end

endmodule
