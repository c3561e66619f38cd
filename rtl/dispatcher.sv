// Engine choice at a start, the dispatch-order queue and the first dispatch bus stage.
module dispatcher
  import ldpc_pkg::*;
#(
  localparam int ENGINE_WIDTH = $clog2(ENGINES),
  localparam int QUEUE_DEPTH = 2 * ENGINES,
  localparam int QUEUE_WIDTH = $clog2(QUEUE_DEPTH)
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // START DECISION
  input  logic                        start,
  input  logic                        loading,
  output logic                        accept,
  output logic [ENGINE_WIDTH-1:0]     accept_engine,
  output logic                        truncate,
  output logic                        drop,
  input  logic [15:0]                 sequence_number,

  // CONFIGURATION
  input  logic [LIMIT_WIDTH-1:0]      iter_limit,
  input  logic [CORR_TABLE_WIDTH-1:0] corr_table,

  // ENGINE STATE
  input  logic [ENGINES-1:0]          engine_free,
  output logic [ENGINES-1:0]          engine_available,
  output logic [ENGINES-1:0]          engine_held,

  // QUEUE HEAD
  output logic                        head_valid,
  output logic [ENGINE_WIDTH-1:0]     head_engine,
  output logic [15:0]                 head_sequence,
  input  logic                        head_pop,

  // PACKED WORDS
  input  logic                        word_valid,
  input  logic                        word_first,
  input  logic [ENGINE_WIDTH-1:0]     word_engine,
  input  logic [DISPATCH_WIDTH-1:0]   word_data,

  // DISPATCH BUS
  output logic [ENGINES-1:0]          disp_valid,
  output logic                        disp_first,
  output logic [DISPATCH_WIDTH-1:0]   disp_data,
  output logic [CORR_TABLE_WIDTH-1:0] disp_corr_table,
  output logic [LIMIT_WIDTH-1:0]      disp_iter_limit
);

  // FREE ENGINES
  // The engines leave reset on the same edge as we do, but sts_free reaches us
  // through two link flops and may come from a flop in the engine. It is
  // therefore ignored for the first four cycles, in which every engine is idle.
  localparam int SETTLE_CYCLES = 4;

  logic [2:0]              settle;
  logic [ENGINES-1:0]      reported_free;
  logic [ENGINES-1:0]      claimed;
  logic [ENGINES-1:0]      full;
  logic [ENGINE_WIDTH-1:0] last_engine;
  logic                    found;
  logic [ENGINE_WIDTH-1:0] choice;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= 3'(SETTLE_CYCLES);
    end else if (settle != '0) begin
      settle <= settle - 1'b1;
    end
  end

  // An engine reports sts_free until its first dispatch word arrives, so it
  // stays claimed from the dispatch until sts_free is seen low. It may also
  // report free while the top still holds its last frame, so an engine with
  // two codewords in the queue is not chosen. That bounds the queue at 16.
  assign reported_free = settle != '0 ? '1 : engine_free;
  assign engine_available = reported_free & ~claimed & ~full;

  // Round robin from the engine after the last one dispatched.
  always_comb begin
    logic [ENGINE_WIDTH-1:0] position;
    found = 1'b0;
    choice = '0;
    for (int offset = 1; offset <= ENGINES; offset++) begin
      position = last_engine + ENGINE_WIDTH'(offset);
      if (!found && engine_available[position]) begin
        found = 1'b1;
        choice = position;
      end
    end
  end

  // START OUTCOME
  // An incomplete codeword is always the last one dispatched, so a truncating
  // start restarts last_engine.
  logic dispatch;

  assign truncate = start && loading;
  assign dispatch = start && !loading && found;
  assign drop = start && !loading && !found;
  assign accept = truncate || dispatch;
  assign accept_engine = truncate ? last_engine : choice;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_engine <= ENGINE_WIDTH'(ENGINES - 1);
    end else if (dispatch) begin
      last_engine <= choice;
    end
  end

  // CLAIMS AND HELD CODEWORDS
  // A codeword is held from its dispatch until the collector takes its status
  // word, and an engine holds at most two.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic       taken;
    logic       collected;
    logic       claim;
    logic [1:0] held_count;

    assign taken = dispatch && choice == ENGINE_WIDTH'(e);
    assign collected = head_pop && head_engine == ENGINE_WIDTH'(e);

    always_ff @(posedge clk) begin
      if (reset) begin
        claim <= 1'b0;
        held_count <= '0;
      end else begin
        if (taken) begin
          claim <= 1'b1;
        end else if (settle == '0 && !engine_free[e]) begin
          claim <= 1'b0;
        end

        if (taken && !collected) begin
          held_count <= held_count + 1'b1;
        end else if (collected && !taken) begin
          held_count <= held_count - 1'b1;
        end
      end
    end

    assign claimed[e] = claim;
    assign engine_held[e] = held_count != '0;
    assign full[e] = held_count[1];
  end

  // DISPATCH-ORDER QUEUE
  logic [ENGINE_WIDTH-1:0] queue_engine [QUEUE_DEPTH];
  logic [15:0]             queue_sequence [QUEUE_DEPTH];
  logic [QUEUE_WIDTH-1:0]  queue_head;
  logic [QUEUE_WIDTH-1:0]  queue_tail;
  logic [QUEUE_WIDTH:0]    queue_count;
  logic [QUEUE_WIDTH-1:0]  queue_latest;

  // A truncating start takes over the entry of the codeword it cuts.
  assign queue_latest = queue_tail - 1'b1;

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic                    slot_clk;
    logic [ENGINE_WIDTH-1:0] slot_engine;
    logic [15:0]             slot_sequence;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    ((dispatch && queue_tail == QUEUE_WIDTH'(slot))
                  || (truncate && queue_latest == QUEUE_WIDTH'(slot))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_engine <= accept_engine;
      slot_sequence <= sequence_number;
    end

    assign queue_engine[slot] = slot_engine;
    assign queue_sequence[slot] = slot_sequence;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (dispatch) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (head_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_WIDTH + 1)'(dispatch) - (QUEUE_WIDTH + 1)'(head_pop);
    end
  end

  assign head_valid = queue_count != '0;
  assign head_engine = queue_engine[queue_head];
  assign head_sequence = queue_sequence[queue_head];

  // CONFIGURATION SAMPLE
  // Taken in the start cycle, so a register write in that cycle applies from
  // the next start.
  logic                        config_clk;
  logic [LIMIT_WIDTH-1:0]      config_limit;
  logic [CORR_TABLE_WIDTH-1:0] config_table;

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_limit <= iter_limit;
    config_table <= corr_table;
  end

  // DISPATCH STAGE
  logic stage_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      disp_valid <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        disp_valid[e] <= word_valid && word_engine == ENGINE_WIDTH'(e);
      end
    end
  end

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    disp_first <= word_first;
    disp_data <= word_data;
    disp_corr_table <= config_table;
    disp_iter_limit <= config_limit;
  end

endmodule
