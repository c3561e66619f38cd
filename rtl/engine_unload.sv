// Hard-decision assembly, the saved frame and credit-paced return words of a decoded codeword.
module engine_unload
  import ldpc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // PAIR ISSUE
  input  logic                      pair_issue,
  output logic                      pair_buffer_ready,

  // SAVE AREA
  input  logic                      copy,              // pairs go to the save area, not the port
  output logic                      save_ready,
  input  logic                      save_write,
  output logic [4*GROUP_WORDS*ROW_UNITS-1:0] inverted_slots,   // both buffers, complemented

  // POSTERIOR READ DATA
  input  logic                      unload_valid,
  input  logic                      unload_buffer,
  input  logic [1:0]                unload_cycle,
  input  logic [1:0]                unload_offset,
  input  logic                      unload_last,
  input  logic                      unload_saved,
  input  logic [4*128-1:0]          posterior_data,
  input  logic [8*ROW_UNITS-1:0]    saved_data,

  // STATUS
  input  logic [3:0]                iterations,        // of the saved frame
  input  logic                      converged,
  output logic                      status_sent,

  // RETURN PORT
  input  logic                      credit,
  output logic                      ret_valid,
  output logic                      ret_last,
  output logic [RETURN_WIDTH-1:0]   ret_data
);

  localparam int SLOTS = 2 * GROUP_WORDS;
  localparam int WORDS_PER_PAIR = 2 * 96 / RETURN_WIDTH;
  localparam int GROUPS = GROUP_WORDS / 2;

  logic [3:0]                       credits;
  logic [4*ROW_UNITS-1:0]           bank_signs;
  logic [4*ROW_UNITS-1:0]           arriving;
  logic [4*ROW_UNITS-1:0]           even_group_data;
  logic [4*ROW_UNITS-1:0]           odd_group_data;
  logic [2*SLOTS*ROW_UNITS-1:0]     collected;
  logic [1:0][2:0]                  arrived;
  logic [1:0]                       pairs_in_flight;
  logic                             pair_done;
  logic [1:0]                       buffer_last;
  logic                             head;
  logic [1:0]                       head_word;
  logic                             head_ready;
  logic                             emit;
  logic                             status_pending;
  logic [WORDS_PER_PAIR*RETURN_WIDTH-1:0] pair_words;
  logic                             return_clk;

  // CREDITS
  assign emit = head_ready && (credits != 4'd0) && !copy;
  assign status_sent = status_pending && (credits != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= '0;
    end else begin
      credits <= credits + {3'd0, credit} - {3'd0, emit | status_sent};
    end
  end

  // COLLECT
  // Cycle c of a pair brings words 4c to 4c + 3 of the pair, word u from bank
  // (offset + u) mod 4. Only the sign of each lane is kept, in one of two
  // buffers so that the next pair can be read while this one waits for credits.
  // A word read back from the save area refills groups 0 and 1, or the groups
  // above, exactly as the copy took them.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < ROW_UNITS; lane++) begin
        bank_signs[ROW_UNITS * bank + lane] = posterior_data[128 * bank + 8 * lane + 7];
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      logic [1:0] source_bank;
      source_bank = 2'(slot) + unload_offset;
      arriving[ROW_UNITS * slot +: ROW_UNITS] = bank_signs[ROW_UNITS * source_bank +: ROW_UNITS];
    end
    even_group_data = unload_saved ? saved_data[4*ROW_UNITS-1:0] : arriving;
    odd_group_data = unload_saved ? saved_data[8*ROW_UNITS-1:4*ROW_UNITS] : arriving;
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic                      group_clk;
      logic                      group_hit;
      logic [4*ROW_UNITS-1:0]    slots;

      assign group_hit = unload_saved ? (unload_cycle[0] == (group >= 2)) : (unload_cycle == 2'(group));

      clock_gate u_collect_gate (
        .clk       (clk),
        .enable    (unload_valid && (unload_buffer == 1'(buffer)) && group_hit),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
      );

      always_ff @(posedge group_clk) begin
        slots <= (group % 2 == 0) ? even_group_data : odd_group_data;
      end

      assign collected[(SLOTS * buffer + 4 * group) * ROW_UNITS +: 4 * ROW_UNITS] = slots;
    end
  end

  // The save data leaves inverted, as the flops hold it, so that no inverter
  // per bit is needed at the port.
  assign inverted_slots = ~collected;

  // BUFFER STATE
  // Pairs alternate between the buffers. A third pair may be issued into the
  // head buffer once every word left there is ready and holds a credit, because
  // those words then leave before the new reads overwrite their slots. During
  // the copy a buffer is freed only by its write into the save area.
  assign pair_buffer_ready = (pairs_in_flight < 2'd2) ||
                             (!copy && (pairs_in_flight == 2'd2) && (arrived[head] == 3'(GROUPS)) &&
                              (credits >= 4'(WORDS_PER_PAIR) - {2'd0, head_word}));
  assign head_ready = (pairs_in_flight != 2'd0) &&
                      ((head_word == 2'd0) ? (arrived[head] >= 3'd2) : (arrived[head] == 3'(GROUPS)));
  assign save_ready = copy && (pairs_in_flight != 2'd0) && (arrived[head] == 3'(GROUPS));
  assign pair_done = copy ? save_write : (emit && (head_word == 2'(WORDS_PER_PAIR - 1)));

  always_ff @(posedge clk) begin
    if (reset) begin
      pairs_in_flight <= '0;
      buffer_last <= '0;
      arrived <= '0;
      head <= 1'b0;
      head_word <= '0;
      status_pending <= 1'b0;
    end else begin
      pairs_in_flight <= pairs_in_flight + {1'b0, pair_issue} - {1'b0, pair_done};
      if (unload_valid) begin
        arrived[unload_buffer] <= arrived[unload_buffer] +
                                  (!unload_saved ? 3'd1 : unload_cycle[0] ? 3'(GROUPS - 2) : 3'd2);
        buffer_last[unload_buffer] <= unload_last;
      end
      if (pair_done) begin
        head_word <= '0;
        head <= ~head;
        arrived[head] <= '0;
        status_pending <= buffer_last[head];
      end else if (emit) begin
        head_word <= head_word + 2'd1;
      end
      if (status_sent) begin
        status_pending <= 1'b0;
      end
    end
  end

  // OUTPUT WORDS
  // Bit b of word e is bit t = 64e + b of the pair. Bit i of a column is lane
  // i / D of group word i mod D.
  always_comb begin
    for (int index = 0; index < WORDS_PER_PAIR * RETURN_WIDTH; index++) begin
      int column;
      int value;
      column = index / 96;
      value = index % 96;
      pair_words[index] =
        collected[(SLOTS * head + column * GROUP_WORDS + value % GROUP_WORDS) * ROW_UNITS + value / GROUP_WORDS];
    end
  end

  // RETURN REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      ret_valid <= 1'b0;
      ret_last <= 1'b0;
    end else begin
      ret_valid <= emit | status_sent;
      ret_last <= status_sent;
    end
  end

  clock_gate u_return_gate (
    .clk       (clk),
    .enable    (emit | status_sent),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (status_sent) begin
      ret_data <= {{(RETURN_WIDTH - 5){1'b0}}, converged, iterations};
    end else begin
      ret_data <= pair_words[RETURN_WIDTH * head_word +: RETURN_WIDTH];
    end
  end

endmodule
