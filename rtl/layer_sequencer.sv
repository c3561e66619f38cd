// Decode schedule, memory addressing, load, copy and unload sequencing and the stop decision.
module layer_sequencer
  import ldpc_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // DISPATCH
  input  logic                        dispatch_valid,
  input  logic                        dispatch_first,
  input  logic [CORR_TABLE_WIDTH-1:0] dispatch_corr_table,
  input  logic [LIMIT_WIDTH-1:0]      dispatch_iteration_limit,
  output logic                        load_accept,
  output logic [CORR_TABLE_WIDTH-1:0] correction_table,

  // POSTERIOR STORE
  output logic [3:0]                  posterior_chip_enable,
  output logic [3:0]                  posterior_write_enable,
  output logic [3:0][7:0]             posterior_address,
  output logic                        posterior_save_select,
  output logic [1:0]                  read_bank,
  output logic [3:0]                  read_rotation,
  output logic                        read_stage1_enable,
  output logic                        read_stage2_enable,
  output logic [3:0]                  write_rotation,
  output logic                        write_stage1_enable,
  output logic                        write_stage2_enable,

  // CHECK-MESSAGE STORE
  output logic [7:0]                  message_chip_enable,
  output logic [7:0]                  message_write_enable,
  output logic [7:0][7:0]             message_address,
  output logic [2:0]                  message_bank,
  output logic                        message_hold_enable,
  output logic [7:0]                  message_hold_select,
  output logic [3:0]                  message_read_offset,
  output logic                        message_insert_enable,
  output logic [3:0]                  message_insert_offset,
  output logic                        message_insert_move,
  output logic                        message_write_upper,

  // RING STORE
  output logic                        ring_write_enable,
  output logic [5:0]                  ring_write_address,
  output logic [13:0]                 ring_write_info,
  output logic                        ring_read_enable,
  output logic [5:0]                  ring_read_address,
  input  logic [13:0]                 ring_read_info,

  // ROW UNITS
  output logic                        first_iteration,
  output logic                        read_enable,
  output logic                        read_first,
  output logic                        forward_first,
  output logic                        back_load_enable,
  output logic                        back_bypass,
  output logic                        write_enable,
  output logic                        back_start,
  output logic                        back_end,
  input  logic                        parity_odd,
  input  logic                        sign_changed,

  // UNLOAD
  input  logic                        pair_buffer_ready,
  output logic                        pair_issue,
  output logic                        copy,
  input  logic                        save_ready,
  output logic                        save_write,
  output logic                        unload_valid,
  output logic                        unload_buffer,
  output logic [1:0]                  unload_cycle,
  output logic [1:0]                  unload_offset,
  output logic                        unload_last,
  output logic                        unload_saved,
  input  logic                        status_sent,
  output logic [3:0]                  saved_iterations,
  output logic                        saved_converged,

  // ENGINE STATUS
  output logic                        free,
  output logic                        done
);

  localparam int LAYERS = 12;
  localparam int LAST_CIRCULANT = 24;
  localparam int PASSES = LAYERS * GROUP_WORDS;
  localparam int LAYER_GAP = 33;
  localparam int PAIRS = DATA_COLUMNS / 2;
  localparam int RING_LAST_ENTRY = LAST_CIRCULANT - 2;
  localparam int UNLOAD_CYCLES = GROUP_WORDS / 2;
  localparam bit PACKED_MESSAGES = (ROW_UNITS == 12);
  localparam int MESSAGE_WORDS = PACKED_MESSAGES ? 15 : LAST_CIRCULANT + 1;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    DECODE,
    SAVE
  } state_t;

  // Posterior word w of column j sits in bank (w + offset) mod 4 at address 2j + (w >= 4).
  function automatic logic [1:0] bank_offset(input logic [6:0] column);
    if (ROW_UNITS == 16) begin
      bank_offset = ldpc_code_pkg::BANK_OFFSET_R16[column];
    end else begin
      bank_offset = ldpc_code_pkg::BANK_OFFSET_R12[column];
    end
  endfunction

  function automatic logic [7:0] message_base(input logic [3:0] row);
    message_base = 8'(row * 5'(MESSAGE_WORDS));
  endfunction

  // Packed messages take bits 72k to 72k + 71 of their pass for circulant k, so
  // circulant k starts in word 9k / 16 at byte 9k mod 16.
  function automatic logic [7:0] ninefold(input logic [4:0] circulant);
    ninefold = 8'(circulant) + {circulant, 3'b000};
  endfunction

  function automatic logic [3:0] packed_word(input logic [4:0] circulant);
    packed_word = 4'(ninefold(circulant) >> 4);
  endfunction

  function automatic logic [3:0] packed_byte(input logic [4:0] circulant);
    packed_byte = 4'(ninefold(circulant));
  endfunction

  function automatic logic starts_word(input logic [4:0] circulant);
    starts_word = (circulant == 5'd0) || (packed_word(circulant) != packed_word(circulant - 5'd1));
  endfunction

  state_t                        state;
  logic                          load_first_accept;
  logic                          decode_start;
  logic                          decision;
  logic                          held;
  logic                          stop;
  logic [LIMIT_WIDTH-1:0]        iteration_limit;
  logic [3:0]                    iteration;
  logic [3:0]                    iterations;
  logic                          converged;
  logic                          iteration_odd;
  logic                          iteration_changed;
  logic                          config_clk;

  // Shared offset table
  logic [6:0]                    offset_column;
  logic [1:0]                    offset;

  // Load position
  logic [6:0]                    load_column;
  logic [2:0]                    load_word;
  logic [6:0]                    load_position_column;
  logic [2:0]                    load_position_word;
  logic                          load_last;
  logic [1:0]                    load_bank;
  logic [7:0]                    load_address;

  // Read counters, stage A
  logic                          read_active;
  logic                          read_in_gap;
  logic [3:0]                    read_layer;
  logic [2:0]                    read_group;
  logic [4:0]                    read_circulant;
  logic [5:0]                    read_gap_count;
  logic [6:0]                    read_pass;
  logic [6:0]                    table_column;
  logic [6:0]                    table_shift;

  // Stage B
  logic                          lookup_valid;
  logic [4:0]                    lookup_circulant;
  logic [2:0]                    lookup_group;
  logic [6:0]                    lookup_pass;
  logic [6:0]                    lookup_column;
  logic [3:0]                    lookup_quotient;
  logic [2:0]                    lookup_remainder;
  logic [3:0]                    word_sum;
  logic                          word_wraps;
  logic [2:0]                    word;
  logic [4:0]                    rotation_sum;
  logic [3:0]                    rotation;
  logic [1:0]                    issue_bank;
  logic [7:0]                    issue_address;
  logic [13:0]                   issue_info;

  // Read pipeline tags, stages 1 (SRAM pins) to 6 (forward step)
  logic [6:1]                    stage_valid;
  logic [6:1][4:0]               stage_circulant;
  logic [6:1]                    stage_half;
  logic [6:1]                    stage_first;
  logic [6:1][13:0]              stage_info;
  logic [4:1][2:0]               stage_message_bank;
  logic [2:1][7:0]               stage_message_address;

  // Back side
  logic                          back_trigger;
  logic [6:0]                    start_pass;
  logic                          back_valid;
  logic [4:0]                    back_circulant;
  logic [6:0]                    back_pass;
  logic [13:0]                   back_info;
  logic [13:0]                   back_stage_info;
  logic                          ring_data_valid;

  // Write pipeline tags
  logic                          add_valid;
  logic [13:0]                   add_info;
  logic                          add_iteration_end;
  logic                          add_pass_end;
  logic                          write1_valid;
  logic [13:0]                   write1_info;
  logic                          write1_iteration_end;
  logic                          write1_pass_end;
  logic                          write2_valid;
  logic [1:0]                    write2_bank;
  logic [7:0]                    write2_address;
  logic                          write2_pass_end;
  logic                          pins_pass_end;

  // Save area
  logic                          frame_pending;
  logic                          copy_start;
  logic                          copy_done;
  logic                          drain_active;
  logic                          drain_go;
  logic [5:0]                    save_pair;
  logic                          save_half;
  logic [1:0]                    drain_bank;
  logic [7:0]                    save_address;

  // Unload issue
  logic                          unload_active;
  logic [5:0]                    unload_pair;
  logic [1:0]                    unload_step;
  logic                          drained;
  logic                          unload_issue;
  logic [3:0][7:0]               unload_address;
  logic [3:1]                    unload_tag_valid;
  logic [3:1][1:0]               unload_tag_step;
  logic [3:1][1:0]               unload_tag_offset;
  logic [3:1]                    unload_tag_last;
  logic [3:1]                    unload_tag_buffer;
  logic [3:1]                    unload_tag_saved;

  // Memory pin hits
  logic [3:0]                    posterior_read_hit;
  logic [3:0]                    posterior_write_hit;
  logic [3:0]                    posterior_save_hit;
  logic [3:0]                    posterior_drain_hit;
  logic [7:0]                    message_read_hit;
  logic [7:0]                    message_write_hit;

  // ENGINE STATE
  assign load_first_accept = dispatch_valid & dispatch_first & ((state == IDLE) | (state == LOAD));
  assign load_accept = load_first_accept | (dispatch_valid & (state == LOAD));
  assign decode_start = load_accept & load_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      free <= 1'b0;
      done <= 1'b0;
    end else begin
      free <= (state == IDLE);
      done <= frame_pending;
      case (state)
        IDLE: begin
          if (load_first_accept) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (decode_start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (stop) begin
            state <= SAVE;
          end
        end
        default: begin
          if (copy_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // CONFIGURATION
  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (load_first_accept),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    correction_table <= dispatch_corr_table;
    iteration_limit <= dispatch_iteration_limit;
  end

  // OFFSET TABLE
  always_comb begin
    case (state)
      DECODE: offset_column = lookup_column;
      SAVE: offset_column = {unload_pair, (UNLOAD_CYCLES == 4) && unload_step[1]};
      default: offset_column = load_position_column;
    endcase
    offset = bank_offset(offset_column);
  end

  // LOAD
  always_comb begin
    load_position_column = load_first_accept ? 7'd0 : load_column;
    load_position_word = load_first_accept ? 3'd0 : load_word;
    load_last = (load_position_column == 7'(COLUMNS - 1)) && (load_position_word == 3'(GROUP_WORDS - 1));
    load_bank = load_position_word[1:0] + offset;
    load_address = {load_position_column, load_position_word >= 3'd4};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_column <= '0;
      load_word <= '0;
    end else if (load_accept) begin
      if (load_position_word == 3'(GROUP_WORDS - 1)) begin
        load_column <= load_position_column + 7'd1;
        load_word <= '0;
      end else begin
        load_column <= load_position_column;
        load_word <= load_position_word + 3'd1;
      end
    end
  end

  // READ COUNTERS
  // Stage A runs two cycles ahead of the posterior read pins. A layer is GROUP_WORDS
  // passes of 25 circulants and then the gap.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_in_gap <= 1'b0;
      read_layer <= '0;
      read_group <= '0;
      read_circulant <= '0;
      read_gap_count <= '0;
      read_pass <= '0;
    end else if (decode_start) begin
      read_active <= 1'b1;
      read_in_gap <= 1'b0;
      read_layer <= '0;
      read_group <= '0;
      read_circulant <= '0;
      read_gap_count <= '0;
      read_pass <= '0;
    end else if (stop) begin
      read_active <= 1'b0;
    end else if (read_active) begin
      if (read_in_gap) begin
        if (read_gap_count == 6'(LAYER_GAP - 1)) begin
          read_in_gap <= 1'b0;
          read_gap_count <= '0;
          if (read_layer == 4'(LAYERS - 1)) begin
            read_layer <= '0;
            read_pass <= '0;
          end else begin
            read_layer <= read_layer + 4'd1;
          end
        end else begin
          read_gap_count <= read_gap_count + 6'd1;
        end
      end else if (read_circulant == 5'(LAST_CIRCULANT)) begin
        read_circulant <= '0;
        read_pass <= read_pass + 7'd1;
        if (read_group == 3'(GROUP_WORDS - 1)) begin
          read_group <= '0;
          read_in_gap <= 1'b1;
        end else begin
          read_group <= read_group + 3'd1;
        end
      end else begin
        read_circulant <= read_circulant + 5'd1;
      end
    end
  end

  // CIRCULANT LOOKUP
  always_comb begin
    table_column = ldpc_code_pkg::CIRCULANT_COLUMN[read_layer][read_circulant];
    table_shift = ldpc_code_pkg::CIRCULANT_SHIFT[read_layer][read_circulant];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= read_active & ~read_in_gap & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    lookup_circulant <= read_circulant;
    lookup_group <= read_group;
    lookup_pass <= read_pass;
    lookup_column <= table_column;
    lookup_quotient <= 4'(table_shift / 7'(GROUP_WORDS));
    lookup_remainder <= 3'(table_shift % 7'(GROUP_WORDS));
  end

  // READ ADDRESS
  // Row group g meets word (g + s_r) mod D of the column, and the lanes turn by s_q,
  // plus one when the word index wraps.
  always_comb begin
    word_sum = {1'b0, lookup_group} + {1'b0, lookup_remainder};
    word_wraps = word_sum >= 4'(GROUP_WORDS);
    word = word_wraps ? 3'(word_sum - 4'(GROUP_WORDS)) : word_sum[2:0];
    rotation_sum = {1'b0, lookup_quotient} + {4'd0, word_wraps};
    rotation = (rotation_sum >= 5'(ROW_UNITS)) ? 4'(rotation_sum - 5'(ROW_UNITS)) : rotation_sum[3:0];
    issue_bank = word[1:0] + offset;
    issue_address = {lookup_column, word >= 3'd4};
    issue_info = {rotation, issue_bank, issue_address};
  end

  // READ PIPELINE TAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], lookup_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_circulant <= {stage_circulant[5:1], lookup_circulant};
    stage_half <= {stage_half[5:1], lookup_group[0]};
    stage_first <= {stage_first[5:1], lookup_circulant == 5'd0};
    stage_info <= {stage_info[5:1], issue_info};
    stage_message_bank <= {stage_message_bank[3:1], lookup_pass[2:0]};
    if (PACKED_MESSAGES) begin
      stage_message_address <= {stage_message_address[1], message_base(lookup_pass[6:3])};
    end else begin
      stage_message_address <= {stage_message_address[1], 8'(message_base(lookup_pass[6:3]) + 8'(lookup_circulant))};
    end
  end

  // A save-area read takes the bank mux in the stage where a decode read would.
  always_ff @(posedge clk) begin
    read_bank <= unload_tag_saved[2] ? {unload_tag_step[2][0], unload_tag_buffer[2]} : stage_info[2][9:8];
  end

  assign read_rotation = stage_info[3][13:10];
  assign read_stage1_enable = stage_valid[3];
  assign read_stage2_enable = stage_valid[4];
  // The engine registers its own one-hot copies of the read bank, beside the
  // row units that each copy selects for.
  assign message_bank = stage_message_bank[4];
  assign read_enable = stage_valid[5] | stage_valid[6];
  assign read_first = stage_first[5];
  assign forward_first = stage_first[6];

  // RING WRITE
  // Entries 23 and 24 of a pass never go through the ring.
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_write_enable <= 1'b0;
    end else begin
      ring_write_enable <= stage_valid[5] && (stage_circulant[5] <= 5'(RING_LAST_ENTRY));
    end
  end

  assign ring_write_address = {stage_half[6], stage_circulant[6]};
  assign ring_write_info = stage_info[6];

  // BACK SIDE
  // The backward pass of a row group starts when its circulant 23 reaches the
  // forward step, so circulant k is combined 53 - k cycles after the read of
  // circulant 0.
  assign start_pass = (back_pass == 7'(PASSES - 1)) ? 7'd0 : back_pass + 7'd1;

  // The selects of the row units come straight from flops, because each one
  // drives several hundred loads.
  always_ff @(posedge clk) begin
    if (reset) begin
      back_trigger <= 1'b0;
      back_start <= 1'b0;
      back_end <= 1'b0;
    end else begin
      back_trigger <= stage_valid[5] && (stage_circulant[5] == 5'(LAST_CIRCULANT - 1));
      back_start <= back_trigger;
      back_end <= back_valid && (back_circulant == 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      back_valid <= 1'b0;
      back_circulant <= '0;
      back_pass <= '0;
      ring_read_enable <= 1'b0;
      ring_read_address <= '0;
      ring_data_valid <= 1'b0;
    end else begin
      ring_data_valid <= ring_read_enable;
      if (decode_start) begin
        back_pass <= 7'(PASSES - 1);
      end else if (back_trigger) begin
        back_pass <= start_pass;
      end
      if (back_trigger) begin
        back_valid <= 1'b1;
        back_circulant <= 5'(LAST_CIRCULANT);
        ring_read_enable <= 1'b1;
        ring_read_address <= {start_pass[0], 5'(RING_LAST_ENTRY)};
      end else begin
        if (back_valid) begin
          if (back_circulant == 5'd0) begin
            back_valid <= 1'b0;
          end else begin
            back_circulant <= back_circulant - 5'd1;
          end
        end
        if (ring_read_enable) begin
          if (ring_read_address[4:0] == 5'd0) begin
            ring_read_enable <= 1'b0;
          end else begin
            ring_read_address <= ring_read_address - 6'd1;
          end
        end
      end
    end
  end

  assign back_load_enable = back_trigger | ring_data_valid;
  assign back_bypass = back_trigger;

  always_ff @(posedge clk) begin
    if (back_load_enable) begin
      back_info <= back_bypass ? stage_info[6] : ring_read_info;
    end
  end

  assign write_enable = back_valid | add_valid;
  assign back_stage_info = back_start ? stage_info[6] : back_info;

  // WRITE PIPELINE TAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= 1'b0;
      write1_valid <= 1'b0;
      write2_valid <= 1'b0;
    end else begin
      add_valid <= back_valid;
      write1_valid <= add_valid;
      write2_valid <= write1_valid | load_accept;
    end
  end

  always_ff @(posedge clk) begin
    add_info <= back_stage_info;
    add_iteration_end <= back_end && (back_pass == 7'(PASSES - 1));
    add_pass_end <= back_end;
    write1_info <= add_info;
    write1_iteration_end <= add_iteration_end;
    write1_pass_end <= add_pass_end;
    write2_bank <= load_accept ? load_bank : write1_info[9:8];
    write2_address <= load_accept ? load_address : write1_info[7:0];
    write2_pass_end <= write1_pass_end & write1_valid;
    pins_pass_end <= write2_pass_end & write2_valid;
  end

  assign write_rotation = load_accept ? 4'd0 : write1_info[13:10];
  assign write_stage1_enable = write1_valid | load_accept;
  assign write_stage2_enable = write2_valid;

  // STOP DECISION
  // The decision follows the last write-back add of the iteration, before the next
  // iteration has issued a read.
  assign decision = (state == DECODE) && write1_valid && write1_iteration_end;
  assign held = ~iteration_odd & ~iteration_changed & ~sign_changed;
  assign stop = decision && (held || (iteration == iteration_limit));

  always_ff @(posedge clk) begin
    if (reset) begin
      iteration <= '0;
      first_iteration <= 1'b0;
      iteration_odd <= 1'b0;
      iteration_changed <= 1'b0;
      iterations <= '0;
      converged <= 1'b0;
    end else if (decode_start) begin
      iteration <= 4'd1;
      first_iteration <= 1'b1;
      iteration_odd <= 1'b0;
      iteration_changed <= 1'b0;
    end else if (decision) begin
      iteration <= iteration + 4'd1;
      first_iteration <= 1'b0;
      iteration_odd <= 1'b0;
      iteration_changed <= 1'b0;
      iterations <= iteration;
      converged <= held && (iteration != iteration_limit);
    end else begin
      if (stage_valid[6] && (stage_circulant[6] == 5'(LAST_CIRCULANT)) && parity_odd) begin
        iteration_odd <= 1'b1;
      end
      if (write1_valid && sign_changed) begin
        iteration_changed <= 1'b1;
      end
    end
  end

  // SAVE AREA
  // The decisions of pair m of data columns are kept as two words at address
  // 224 + m / 2: groups 0 and 1 of its unload buffer in bank m mod 2, the groups
  // above in bank 2 + m mod 2. The copy writes both in one cycle. The saved
  // frame is read back one word at a time in cycles in which the decode issues
  // no read and the bank takes no write, both known from flops.
  assign copy = (state == SAVE) && !frame_pending;
  assign copy_start = (stop && (!frame_pending || status_sent)) || ((state == SAVE) && status_sent);
  assign save_write = copy && save_ready && (unload_step == 2'd0);
  assign copy_done = save_write && (save_pair == 6'(PAIRS - 1));
  assign drain_bank = {save_half, save_pair[0]};
  assign save_address = {3'b111, save_pair[5:1]};
  assign drain_go = drain_active && !lookup_valid && !posterior_write_hit[drain_bank] &&
                    (save_half || pair_buffer_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_pending <= 1'b0;
      drain_active <= 1'b0;
      save_pair <= '0;
      save_half <= 1'b0;
    end else begin
      if (copy_done) begin
        frame_pending <= 1'b1;
      end else if (status_sent) begin
        frame_pending <= 1'b0;
      end
      if (copy_done) begin
        drain_active <= 1'b1;
        save_pair <= '0;
      end else if (save_write) begin
        save_pair <= save_pair + 6'd1;
      end else if (drain_go) begin
        save_half <= ~save_half;
        if (save_half) begin
          if (save_pair == 6'(PAIRS - 1)) begin
            drain_active <= 1'b0;
            save_pair <= '0;
          end else begin
            save_pair <= save_pair + 6'd1;
          end
        end
      end
    end
  end

  // The status of a frame is kept beside its saved decisions, because the next
  // decode overwrites the sequencer's own.
  always_ff @(posedge clk) begin
    if (copy_done) begin
      saved_iterations <= iterations;
      saved_converged <= converged;
    end
  end

  // UNLOAD ISSUE
  // A pair of data columns is read from all four banks at once, into whichever of
  // the two unload buffers is free. The pair takes three cycles at 16 row units
  // and four at 12, where each column takes two.
  assign drained = ~(|stage_valid) & ~lookup_valid & ~back_valid & ~add_valid & ~write1_valid & ~write2_valid;
  assign unload_issue = unload_active && drained && !save_write && ((unload_step != 2'd0) || pair_buffer_ready);
  assign pair_issue = (unload_issue && (unload_step == 2'd0)) || (drain_go && !save_half);

  always_ff @(posedge clk) begin
    if (reset) begin
      unload_active <= 1'b0;
      unload_pair <= '0;
      unload_step <= '0;
    end else if (copy_start) begin
      unload_active <= 1'b1;
      unload_pair <= '0;
      unload_step <= '0;
    end else if (unload_issue) begin
      if (unload_step == 2'(UNLOAD_CYCLES - 1)) begin
        unload_step <= '0;
        unload_pair <= unload_pair + 6'd1;
        if (unload_pair == 6'(PAIRS - 1)) begin
          unload_active <= 1'b0;
        end
      end else begin
        unload_step <= unload_step + 2'd1;
      end
    end
  end

  // At 16 row units bank (offset + u) mod 4 holds words u and u + 4 of the even column
  // and word u + 2 of the odd one when u < 2, else word u of the even column and
  // words u - 2 and u + 2 of the odd one. Each cycle therefore brings four
  // consecutive words of the pair.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic odd_words;
      odd_words = 2'(2'(bank) - offset) >= 2'd2;
      if (UNLOAD_CYCLES == 4) begin
        unload_address[bank] = {unload_pair, unload_step};
      end else begin
        case (unload_step)
          2'd0: unload_address[bank] = {unload_pair, 2'd0};
          2'd1: unload_address[bank] = {unload_pair, odd_words ? 2'd2 : 2'd1};
          default: unload_address[bank] = {unload_pair, odd_words ? 2'd3 : 2'd2};
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      unload_tag_valid <= '0;
      unload_tag_saved <= '0;
    end else begin
      unload_tag_valid <= {unload_tag_valid[2:1], unload_issue | drain_go};
      unload_tag_saved <= {unload_tag_saved[2:1], drain_go};
    end
  end

  // Only the read-back marks the last pair, so the copy never raises the status word.
  always_ff @(posedge clk) begin
    unload_tag_step <= {unload_tag_step[2:1], drain_go ? {1'b0, save_half} : unload_step};
    unload_tag_offset <= {unload_tag_offset[2:1], offset};
    unload_tag_last <= {unload_tag_last[2:1], drain_go && (save_pair == 6'(PAIRS - 1))};
    unload_tag_buffer <= {unload_tag_buffer[2:1], drain_go ? save_pair[0] : unload_pair[0]};
  end

  assign unload_valid = unload_tag_valid[3];
  assign unload_cycle = unload_tag_step[3];
  assign unload_offset = unload_tag_offset[3];
  assign unload_last = unload_tag_last[3];
  assign unload_buffer = unload_tag_buffer[3];
  assign unload_saved = unload_tag_saved[3];

  // POSTERIOR PINS
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      posterior_read_hit[bank] = lookup_valid && (issue_bank == 2'(bank));
      posterior_write_hit[bank] = write2_valid && (write2_bank == 2'(bank));
      posterior_save_hit[bank] = save_write && (save_pair[0] == 1'(bank));
      posterior_drain_hit[bank] = drain_go && (drain_bank == 2'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      posterior_chip_enable <= '0;
      posterior_write_enable <= '0;
      posterior_save_select <= 1'b0;
    end else begin
      posterior_chip_enable <= posterior_read_hit | posterior_write_hit | {4{unload_issue}} |
                               posterior_save_hit | posterior_drain_hit;
      posterior_write_enable <= posterior_write_hit | posterior_save_hit;
      posterior_save_select <= save_write;
    end
  end

  // Save-area accesses happen only while the decode issues no read, so the
  // registered lookup_valid chooses their address without waiting for the hits.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (posterior_write_hit[bank]) begin
        posterior_address[bank] <= write2_address;
      end else if (unload_issue) begin
        posterior_address[bank] <= unload_address[bank];
      end else if (!lookup_valid) begin
        posterior_address[bank] <= save_address;
      end else begin
        posterior_address[bank] <= issue_address;
      end
    end
  end

  // MESSAGE PINS
  // The first iteration takes every stored message as zero, so it reads none.
  if (PACKED_MESSAGES) begin : g_packed
    logic [4:0]      add_circulant;
    logic [6:0]      add_pass;
    logic [7:0]      first_read_hit;
    logic [7:0]      next_read_hit;
    logic            read_next;
    logic            hold_next;
    logic [3:0]      complete_word;
    logic            complete;
    logic [7:0]      write_address;

    // A pass reads word 0 at stage 1 of circulant 0 and then, at stage 2, the word
    // after the one that circulant k starts in, whenever k starts in a new word.
    // The word before is kept in the engine's holding register.
    always_comb begin
      read_next = starts_word(stage_circulant[2]);
      hold_next = starts_word(stage_circulant[4]);
      for (int bank = 0; bank < 8; bank++) begin
        first_read_hit[bank] = stage_valid[1] && !first_iteration && (stage_circulant[1] == 5'd0) &&
                               (stage_message_bank[1] == 3'(bank));
        next_read_hit[bank] = stage_valid[2] && !first_iteration && read_next &&
                              (stage_message_bank[2] == 3'(bank));
        message_read_hit[bank] = first_read_hit[bank] | next_read_hit[bank];
      end
    end

    assign message_hold_enable = stage_valid[4] && !first_iteration && hold_next;
    always_comb begin
      for (int bank = 0; bank < 8; bank++) begin
        message_hold_select[bank] = stage_message_bank[4] == 3'(bank);
      end
    end

    always_ff @(posedge clk) begin
      message_read_offset <= packed_byte(stage_circulant[4]);
    end

    // Messages come back in reverse order and are placed into a two-word window.
    // A word is written whole, one cycle later, once its lowest circulant is in.
    always_comb begin
      logic [7:0] bytes;
      logic [7:0] next_bytes;
      bytes = ninefold(add_circulant);
      next_bytes = ninefold(add_circulant + 5'd1);
      complete_word = 4'((bytes + 8'd15) >> 4);
      complete = (add_circulant == 5'(LAST_CIRCULANT)) || (complete_word != 4'((next_bytes + 8'd15) >> 4));
      write_address = message_base(add_pass[6:3]) + 8'(complete_word);
      for (int bank = 0; bank < 8; bank++) begin
        message_write_hit[bank] = add_valid && complete && (add_pass[2:0] == 3'(bank));
      end
    end

    assign message_insert_enable = add_valid;
    assign message_insert_offset = packed_byte(add_circulant);
    assign message_insert_move = (add_circulant != 5'(LAST_CIRCULANT)) &&
                                 (packed_word(add_circulant) != packed_word(add_circulant + 5'd1));

    always_ff @(posedge clk) begin
      add_circulant <= back_circulant;
      add_pass <= back_pass;
    end

    always_ff @(posedge clk) begin
      message_write_upper <= packed_byte(add_circulant) != 4'd0;
      for (int bank = 0; bank < 8; bank++) begin
        if (message_write_hit[bank]) begin
          message_address[bank] <= write_address;
        end else if (first_read_hit[bank]) begin
          message_address[bank] <= stage_message_address[1];
        end else begin
          message_address[bank] <= stage_message_address[2] + 8'(packed_word(stage_circulant[2])) + 8'd1;
        end
      end
    end
  end else begin : g_direct
    logic [7:0] back_message_address;

    assign back_message_address = 8'(message_base(back_pass[6:3]) + 8'(back_circulant));

    always_comb begin
      for (int bank = 0; bank < 8; bank++) begin
        message_read_hit[bank] = stage_valid[2] && !first_iteration && (stage_message_bank[2] == 3'(bank));
        message_write_hit[bank] = back_valid && (back_pass[2:0] == 3'(bank));
      end
    end

    assign message_hold_enable = 1'b0;
    assign message_hold_select = '0;
    assign message_read_offset = '0;
    assign message_insert_enable = 1'b0;
    assign message_insert_offset = '0;
    assign message_insert_move = 1'b0;
    assign message_write_upper = 1'b0;

    always_ff @(posedge clk) begin
      for (int bank = 0; bank < 8; bank++) begin
        message_address[bank] <= message_write_hit[bank] ? back_message_address : stage_message_address[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      message_chip_enable <= '0;
      message_write_enable <= '0;
    end else begin
      message_chip_enable <= message_read_hit | message_write_hit;
      message_write_enable <= message_write_hit;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (reset) (posterior_read_hit & posterior_write_hit) == 4'd0);
  assert property (@(posedge clk) disable iff (reset)
    ((posterior_save_hit | posterior_drain_hit) & (posterior_read_hit | posterior_write_hit)) == 4'd0);
  assert property (@(posedge clk) disable iff (reset) !(save_write && (unload_issue || drain_go)));
  assert property (@(posedge clk) disable iff (reset) (message_read_hit & message_write_hit) == 8'd0);

  // The write-back of circulant 0 closes a pass 57 cycles after its first read.
  // The check waits 57 cycles after reset, because a reset drops passes in flight.
  logic [5:0] cycles_since_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycles_since_reset <= '0;
    end else if (cycles_since_reset != 6'd57) begin
      cycles_since_reset <= cycles_since_reset + 6'd1;
    end
  end

  /* verilator lint_off TICKCOUNT */
  assert property (@(posedge clk) disable iff (reset || (cycles_since_reset != 6'd57))
    $past(stage_valid[1] && (stage_circulant[1] == 5'd0), 57) == pins_pass_end);
  /* verilator lint_on TICKCOUNT */

endmodule
