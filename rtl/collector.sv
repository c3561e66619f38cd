// In-order collection of decoded frames, CRC check and status word assembly.
module collector
  import ldpc_pkg::*;
#(
  localparam int ENGINE_WIDTH = $clog2(ENGINES)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // QUEUE HEAD
  input  logic                    head_valid,
  input  logic [ENGINE_WIDTH-1:0] head_engine,
  input  logic [15:0]             head_sequence,
  output logic                    head_pop,

  // RETURN LINKS
  input  logic [ENGINES-1:0]      return_valid,
  input  logic [ENGINES-1:0]      return_last,
  input  logic [RETURN_WIDTH-1:0] return_data [ENGINES],
  input  logic [ENGINES-1:0]      engine_done,
  output logic [ENGINES-1:0]      credit,

  // OUTPUT STAGE
  output logic                    push_valid,
  output logic                    push_last,
  output logic [RETURN_WIDTH-1:0] push_data,
  input  logic                    push_ready
);

  localparam int FRAME_WORDS = DATA_WORDS + 1;
  localparam int BUFFER_WIDTH = $clog2(CREDITS);
  localparam logic [RETURN_WIDTH-1:0] ABORT_WORD = 64'h0000_0000_0000_0040;

  // CREDITS
  // Only the head engine gets credits, exactly one per word of its frame, and
  // never more than the return buffer has room for once the words already in
  // flight have landed. A credit comes back as a free slot 10 cycles after it
  // is issued (this credit register, the return link's, the engine's input
  // register and credit count, its return register, the two return-link
  // stages, the select register, the buffer write and the pop), so 10 or more
  // credits let a frame leave at one word a cycle; 12 leave two to spare. The
  // engine counts at most CREDITS unused credits, in four bits.
  logic [BUFFER_WIDTH:0] room;
  logic [7:0]            credits_sent;
  logic                  credit_issue;
  logic                  buffer_pop;

  assign credit_issue = head_valid && engine_done[head_engine] && room != '0
                        && credits_sent != 8'(FRAME_WORDS);

  always_ff @(posedge clk) begin
    if (reset) begin
      room <= (BUFFER_WIDTH + 1)'(CREDITS);
      credits_sent <= '0;
      credit <= '0;
    end else begin
      room <= room - (BUFFER_WIDTH + 1)'(credit_issue) + (BUFFER_WIDTH + 1)'(buffer_pop);
      if (head_pop) begin
        credits_sent <= '0;
      end else if (credit_issue) begin
        credits_sent <= credits_sent + 1'b1;
      end
      for (int e = 0; e < ENGINES; e++) begin
        credit[e] <= credit_issue && head_engine == ENGINE_WIDTH'(e);
      end
    end
  end

  // HEAD SELECT
  logic                    select_clk;
  logic                    select_valid;
  logic                    select_last;
  logic [RETURN_WIDTH-1:0] select_data;
  logic                    select_take;

  assign select_take = head_valid && return_valid[head_engine];

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= select_take;
    end
  end

  clock_gate u_select_gate (
    .clk       (clk),
    .enable    (select_take),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_last <= return_last[head_engine];
    select_data <= return_data[head_engine];
  end

  // RETURN BUFFER
  logic [RETURN_WIDTH:0]   buffer_word [CREDITS];
  logic [BUFFER_WIDTH-1:0] write_pointer;
  logic [BUFFER_WIDTH-1:0] read_pointer;
  logic [BUFFER_WIDTH:0]   buffer_count;
  logic                    stage_valid;
  logic                    stage_advance;

  for (genvar slot = 0; slot < CREDITS; slot++) begin : g_slot
    logic                  slot_clk;
    logic [RETURN_WIDTH:0] slot_word;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (select_valid && write_pointer == BUFFER_WIDTH'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= {select_last, select_data};
    end

    assign buffer_word[slot] = slot_word;
  end

  function automatic logic [BUFFER_WIDTH-1:0] next_slot(logic [BUFFER_WIDTH-1:0] slot);
    return slot == BUFFER_WIDTH'(CREDITS - 1) ? '0 : slot + 1'b1;
  endfunction

  assign buffer_pop = buffer_count != '0 && (!stage_valid || stage_advance);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (select_valid) begin
        write_pointer <= next_slot(write_pointer);
      end
      if (buffer_pop) begin
        read_pointer <= next_slot(read_pointer);
      end
      buffer_count <= buffer_count + (BUFFER_WIDTH + 1)'(select_valid) - (BUFFER_WIDTH + 1)'(buffer_pop);
    end
  end

  // WORD STAGE
  logic                    stage_clk;
  logic                    stage_last;
  logic [RETURN_WIDTH-1:0] stage_data;
  logic [7:0]              word_count;
  logic                    abort_pending;

  assign stage_advance = stage_valid && push_ready && !abort_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      word_count <= '0;
    end else begin
      if (buffer_pop) begin
        stage_valid <= 1'b1;
      end else if (stage_advance) begin
        stage_valid <= 1'b0;
      end
      if (stage_advance) begin
        word_count <= stage_last ? '0 : word_count + 1'b1;
      end
    end
  end

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (buffer_pop),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    {stage_last, stage_data} <= buffer_word[read_pointer];
  end

  // CRC
  // Word 131 carries the last four data bytes in its low half and the stored
  // CRC in its high half.
  logic        crc_clk;
  logic [31:0] crc_state;
  logic [31:0] crc_next;
  logic [31:0] crc_final;
  logic [31:0] crc_stored;
  logic        crc_word;
  logic        crc_pass;

  assign crc_word = word_count == 8'(DATA_WORDS - 1);

  crc32c u_crc32c (
    .crc_in        (crc_state),
    .data          (stage_data),
    .low_half_only (crc_word),
    .crc_out       (crc_next)
  );

  clock_gate u_crc_gate (
    .clk       (clk),
    .enable    (stage_advance || reset),
    .scan_en   (scan_en),
    .gated_clk (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    if (reset || stage_last) begin
      crc_state <= '1;
    end else begin
      crc_state <= crc_next;
    end
    if (crc_word) begin
      crc_stored <= stage_data[63:32];
    end
  end

  assign crc_final = ~crc_state;
  assign crc_pass = crc_final == crc_stored;

  // STATUS WORD AND ABORT WORD
  logic [RETURN_WIDTH-1:0] status_word;

  assign status_word = {crc_final, head_sequence, 5'b0, head_engine, 1'b0, 1'b0, crc_pass, stage_data[4:0]};

  // The abort word goes first after every core reset and closes any frame
  // that the reset cut.
  always_ff @(posedge clk) begin
    if (reset) begin
      abort_pending <= 1'b1;
    end else if (push_ready) begin
      abort_pending <= 1'b0;
    end
  end

  assign push_valid = abort_pending || stage_valid;
  assign push_last = abort_pending || stage_last;
  assign push_data = abort_pending ? ABORT_WORD : stage_last ? status_word : stage_data;

  assign head_pop = stage_advance && stage_last;

endmodule
