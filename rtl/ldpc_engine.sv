// Layered LDPC decoding engine with its posterior, check-message and ring stores.
module ldpc_engine
  import ldpc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          test_mode,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out,
  input  logic                          disp_valid,
  input  logic                          disp_first,
  input  logic [DISPATCH_WIDTH-1:0]     disp_data,
  input  logic [CORR_TABLE_WIDTH-1:0]   disp_corr_table,
  input  logic [LIMIT_WIDTH-1:0]        disp_iter_limit,
  output logic                          ret_valid,
  output logic                          ret_last,
  output logic [RETURN_WIDTH-1:0]       ret_data,
  input  logic                          ret_credit,
  output logic                          sts_free,
  output logic                          sts_done
);

  localparam int POSTERIOR_BITS = ROW_UNITS * POSTERIOR_WIDTH;
  localparam int MESSAGE_BITS = ROW_UNITS * MESSAGE_WIDTH;
  localparam int FORWARD_BITS = MESSAGE_BITS + ROW_UNITS + 14;
  localparam int PAIR_BITS = 4 * GROUP_WORDS * ROW_UNITS;
  localparam int UPPER_SAVE_BITS = 2 * GROUP_WORDS * ROW_UNITS - POSTERIOR_BITS;

  // Reset pipeline
  logic [1:0]                    reset_pipe;
  logic                          reset;

  // Input registers
  logic                          dispatch_valid;
  logic                          dispatch_first;
  logic [DISPATCH_WIDTH-1:0]     dispatch_data;
  logic [CORR_TABLE_WIDTH-1:0]   dispatch_corr_table;
  logic [LIMIT_WIDTH-1:0]        dispatch_iteration_limit;
  logic                          credit;

  // Sequencer controls
  logic                          load_accept;
  logic [CORR_TABLE_WIDTH-1:0]   correction_table;
  logic [3:0]                    posterior_chip_enable;
  logic [3:0]                    posterior_write_enable;
  logic [3:0][7:0]               posterior_address;
  logic                          posterior_save_select;
  logic [1:0]                    read_bank;
  logic [3:0]                    read_rotation;
  logic                          read_stage1_enable;
  logic                          read_stage2_enable;
  logic [3:0]                    write_rotation;
  logic                          write_stage1_enable;
  logic                          write_stage2_enable;
  logic [7:0]                    message_chip_enable;
  logic [7:0]                    message_write_enable;
  logic [7:0][7:0]               message_address;
  logic [2:0]                    message_bank;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                          message_hold_enable;     // packed store only
  logic [7:0]                    message_hold_select;
  logic [3:0]                    message_read_offset;
  logic                          message_insert_enable;
  logic [3:0]                    message_insert_offset;
  logic                          message_insert_move;
  logic                          message_write_upper;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0]                  message_write_data;
  logic                          ring_write_enable;
  logic [5:0]                    ring_write_address;
  logic [13:0]                   ring_write_info;
  logic                          ring_read_enable;
  logic [5:0]                    ring_read_address;
  logic [13:0]                   ring_read_info;
  logic                          first_iteration;
  logic                          read_enable;
  logic                          read_first;
  logic                          forward_first;
  logic                          back_load_enable;
  logic                          back_bypass;
  logic                          write_enable;
  logic                          back_start;
  logic                          back_end;
  logic                          pair_buffer_ready;
  logic                          pair_issue;
  logic                          copy;
  logic                          save_ready;
  logic                          save_write;
  logic                          unload_valid;
  logic                          unload_buffer;
  logic [1:0]                    unload_cycle;
  logic [1:0]                    unload_offset;
  logic                          unload_last;
  logic                          unload_saved;
  logic                          status_sent;
  logic [3:0]                    saved_iterations;
  logic                          saved_converged;

  // Datapath
  logic [4*128-1:0]              posterior_read_data;
  logic [POSTERIOR_BITS-1:0]     posterior_selected;
  logic [POSTERIOR_BITS-1:0]     posterior_rotated;
  logic [POSTERIOR_BITS-1:0]     load_word;
  logic [POSTERIOR_BITS-1:0]     write_source;
  logic [POSTERIOR_BITS-1:0]     posterior_write_data;
  logic [3:0][127:0]             bank_write_data;
  logic [PAIR_BITS-1:0]          inverted_slots;
  logic [8*128-1:0]              message_read_data;
  logic [MESSAGE_BITS-1:0]       message_selected;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]                  v2c_read_data;       // top 32 bits spare at 12 row units
  logic [127:0]                  forward_read_data;   // top bits spare
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0]                  v2c_write_word;
  logic [127:0]                  forward_write_word;
  logic [ROW_UNITS-1:0][7:0]     ring_v2c;
  logic [ROW_UNITS-1:0][5:0]     ring_forward;
  logic [ROW_UNITS-1:0]          ring_sign;
  logic [ROW_UNITS-1:0][7:0]     lane_v2c;
  logic [ROW_UNITS-1:0][5:0]     lane_forward;
  logic [ROW_UNITS-1:0]          lane_sign;
  logic [ROW_UNITS-1:0]          lane_parity;
  logic [ROW_UNITS-1:0][5:0]     lane_message;
  logic [ROW_UNITS-1:0][7:0]     lane_posterior;
  logic [ROW_UNITS-1:0]          lane_sign_changed;

  // RESET PIPELINE
  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], rst_n};
  end

  assign reset = ~reset_pipe[1];

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_valid <= 1'b0;
      dispatch_first <= 1'b0;
      credit <= 1'b0;
    end else begin
      dispatch_valid <= disp_valid;
      dispatch_first <= disp_first;
      credit <= ret_credit;
    end
  end

  always_ff @(posedge clk) begin
    dispatch_data <= disp_data;
    dispatch_corr_table <= disp_corr_table;
    dispatch_iteration_limit <= disp_iter_limit;
  end

  // SEQUENCER
  layer_sequencer u_sequencer (
    .clk                      (clk),
    .reset                    (reset),
    .scan_en                  (scan_en),
    .dispatch_valid           (dispatch_valid),
    .dispatch_first           (dispatch_first),
    .dispatch_corr_table      (dispatch_corr_table),
    .dispatch_iteration_limit (dispatch_iteration_limit),
    .load_accept              (load_accept),
    .correction_table         (correction_table),
    .posterior_chip_enable    (posterior_chip_enable),
    .posterior_write_enable   (posterior_write_enable),
    .posterior_address        (posterior_address),
    .posterior_save_select    (posterior_save_select),
    .read_bank                (read_bank),
    .read_rotation            (read_rotation),
    .read_stage1_enable       (read_stage1_enable),
    .read_stage2_enable       (read_stage2_enable),
    .write_rotation           (write_rotation),
    .write_stage1_enable      (write_stage1_enable),
    .write_stage2_enable      (write_stage2_enable),
    .message_chip_enable      (message_chip_enable),
    .message_write_enable     (message_write_enable),
    .message_address          (message_address),
    .message_bank             (message_bank),
    .message_hold_enable      (message_hold_enable),
    .message_hold_select      (message_hold_select),
    .message_read_offset      (message_read_offset),
    .message_insert_enable    (message_insert_enable),
    .message_insert_offset    (message_insert_offset),
    .message_insert_move      (message_insert_move),
    .message_write_upper      (message_write_upper),
    .ring_write_enable        (ring_write_enable),
    .ring_write_address       (ring_write_address),
    .ring_write_info          (ring_write_info),
    .ring_read_enable         (ring_read_enable),
    .ring_read_address        (ring_read_address),
    .ring_read_info           (ring_read_info),
    .first_iteration          (first_iteration),
    .read_enable              (read_enable),
    .read_first               (read_first),
    .forward_first            (forward_first),
    .back_load_enable         (back_load_enable),
    .back_bypass              (back_bypass),
    .write_enable             (write_enable),
    .back_start               (back_start),
    .back_end                 (back_end),
    .parity_odd               (|lane_parity),
    .sign_changed             (|lane_sign_changed),
    .pair_buffer_ready        (pair_buffer_ready),
    .pair_issue               (pair_issue),
    .copy                     (copy),
    .save_ready               (save_ready),
    .save_write               (save_write),
    .unload_valid             (unload_valid),
    .unload_buffer            (unload_buffer),
    .unload_cycle             (unload_cycle),
    .unload_offset            (unload_offset),
    .unload_last              (unload_last),
    .unload_saved             (unload_saved),
    .status_sent              (status_sent),
    .saved_iterations         (saved_iterations),
    .saved_converged          (saved_converged),
    .free                     (sts_free),
    .done                     (sts_done)
  );

  // POSTERIOR STORE
  // A copy cycle writes unload buffer b into banks b and 2 + b, the lower groups
  // into the first. The upper word of a pair is short at 16 row units, and the
  // rest of its bank word takes the write-back data unchanged.
  for (genvar bank = 0; bank < 4; bank++) begin : g_post
    localparam int BUFFER_BASE = (bank % 2) * PAIR_BITS / 2;
    logic [POSTERIOR_BITS-1:0] saved_word;

    if (bank < 2) begin : g_lower
      assign saved_word = ~inverted_slots[BUFFER_BASE +: POSTERIOR_BITS];
    end else if (UPPER_SAVE_BITS == POSTERIOR_BITS) begin : g_upper
      assign saved_word = ~inverted_slots[BUFFER_BASE + POSTERIOR_BITS +: POSTERIOR_BITS];
    end else begin : g_upper_short
      assign saved_word = {posterior_write_data[POSTERIOR_BITS-1:UPPER_SAVE_BITS],
                           ~inverted_slots[BUFFER_BASE + POSTERIOR_BITS +: UPPER_SAVE_BITS]};
    end

    assign bank_write_data[bank] = 128'(posterior_save_select ? saved_word : posterior_write_data);

    sram_256x128 u_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (posterior_chip_enable[bank]),
      .write_enable (posterior_write_enable[bank]),
      .address      (posterior_address[bank]),
      .write_data   (bank_write_data[bank]),
      .read_data    (posterior_read_data[128*bank +: 128])
    );
  end

  assign posterior_selected = posterior_read_data[128*read_bank +: POSTERIOR_BITS];

  // READ ROTATOR
  rotator #(
    .LANES   (ROW_UNITS),
    .WIDTH   (POSTERIOR_WIDTH),
    .INVERSE (1'b0)
  ) u_read_rotator (
    .clk           (clk),
    .scan_en       (scan_en),
    .stage1_enable (read_stage1_enable),
    .stage2_enable (read_stage2_enable),
    .amount        (read_rotation),
    .data_in       (posterior_selected),
    .data_out      (posterior_rotated)
  );

  // CHECK-MESSAGE STORE
  for (genvar bank = 0; bank < 8; bank++) begin : g_msg
    sram_256x128 u_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (message_chip_enable[bank]),
      .write_enable (message_write_enable[bank]),
      .address      (message_address[bank]),
      .write_data   (message_write_data),
      .read_data    (message_read_data[128*bank +: 128])
    );
  end

  // At 12 row units a pass is packed into 15 words, read and written through
  // holding registers.
  if (ROW_UNITS == 12) begin : g_packed
    logic [7:0] message_select;

    bank_select u_select (
      .clk    (clk),
      .bank   (message_bank),
      .select (message_select)
    );

    message_pack #(
      .MESSAGE_BITS (MESSAGE_BITS)
    ) u_pack (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_data     (message_read_data),
      .read_select   (message_select),
      .hold_enable   (message_hold_enable),
      .hold_select   (message_hold_select),
      .read_offset   (message_read_offset),
      .message_old   (message_selected),
      .insert_enable (message_insert_enable),
      .insert_offset (message_insert_offset),
      .insert_move   (message_insert_move),
      .message_new   (lane_message),
      .write_upper   (message_write_upper),
      .write_data    (message_write_data)
    );
  end else begin : g_direct
    // Each row unit has its own copy of the select, because a single register
    // fanning out to every bit of the word missed setup by 58 ps (run E10).
    for (genvar lane = 0; lane < ROW_UNITS; lane++) begin : g_lane
      logic [7:0]               message_select;
      logic [MESSAGE_WIDTH-1:0] message_lane;

      bank_select u_select (
        .clk    (clk),
        .bank   (message_bank),
        .select (message_select)
      );

      always_comb begin
        message_lane = '0;
        for (int bank = 0; bank < 8; bank++) begin
          message_lane = message_lane | (message_read_data[128*bank + MESSAGE_WIDTH*lane +: MESSAGE_WIDTH] & {MESSAGE_WIDTH{message_select[bank]}});
        end
      end

      assign message_selected[MESSAGE_WIDTH*lane +: MESSAGE_WIDTH] = message_lane;
    end

    assign message_write_data = 128'(lane_message);
  end

  // RING STORE
  // One entry holds a lane's v2c in the v2c files, and its forward result, its
  // posterior sign as read and the write-back address in the forward files.
  assign v2c_write_word = 128'(lane_v2c);
  assign forward_write_word = 128'({ring_write_info, lane_sign, lane_forward});

  for (genvar file = 0; file < 2; file++) begin : g_v2c
    regfile_64x64 u_ram (
      .clk           (clk),
      .write_enable  (ring_write_enable),
      .write_address (ring_write_address),
      .write_data    (v2c_write_word[64*file +: 64]),
      .read_enable   (ring_read_enable),
      .read_address  (ring_read_address),
      .read_data     (v2c_read_data[64*file +: 64])
    );
  end

  for (genvar file = 0; file < 2; file++) begin : g_fwd
    regfile_64x64 u_ram (
      .clk           (clk),
      .write_enable  (ring_write_enable),
      .write_address (ring_write_address),
      .write_data    (forward_write_word[64*file +: 64]),
      .read_enable   (ring_read_enable),
      .read_address  (ring_read_address),
      .read_data     (forward_read_data[64*file +: 64])
    );
  end

  assign ring_v2c = v2c_read_data[POSTERIOR_BITS-1:0];
  assign {ring_read_info, ring_sign, ring_forward} = forward_read_data[FORWARD_BITS-1:0];

  // ROW UNITS
  for (genvar lane = 0; lane < ROW_UNITS; lane++) begin : g_row
    row_unit u_row (
      .clk              (clk),
      .scan_en          (scan_en),
      .correction_table (correction_table),
      .first_iteration  (first_iteration),
      .read_enable      (read_enable),
      .read_first       (read_first),
      .forward_first    (forward_first),
      .posterior        (posterior_rotated[POSTERIOR_WIDTH*lane +: POSTERIOR_WIDTH]),
      .message_old      (message_selected[MESSAGE_WIDTH*lane +: MESSAGE_WIDTH]),
      .v2c              (lane_v2c[lane]),
      .forward          (lane_forward[lane]),
      .posterior_sign   (lane_sign[lane]),
      .parity           (lane_parity[lane]),
      .back_load_enable (back_load_enable),
      .back_bypass      (back_bypass),
      .ring_v2c         (ring_v2c[lane]),
      .ring_forward     (ring_forward[lane]),
      .ring_sign        (ring_sign[lane]),
      .write_enable     (write_enable),
      .back_start       (back_start),
      .back_end         (back_end),
      .message_new      (lane_message[lane]),
      .posterior_new    (lane_posterior[lane]),
      .sign_changed     (lane_sign_changed[lane])
    );
  end

  // WRITE ROTATOR
  // Load words enter the write-back path unrotated, each LLR sign-extended.
  always_comb begin
    for (int lane = 0; lane < ROW_UNITS; lane++) begin
      load_word[POSTERIOR_WIDTH*lane +: POSTERIOR_WIDTH] =
        POSTERIOR_WIDTH'($signed(dispatch_data[LLR_WIDTH*lane +: LLR_WIDTH]));
    end
    write_source = load_accept ? load_word : lane_posterior;
  end

  rotator #(
    .LANES   (ROW_UNITS),
    .WIDTH   (POSTERIOR_WIDTH),
    .INVERSE (1'b1)
  ) u_write_rotator (
    .clk           (clk),
    .scan_en       (scan_en),
    .stage1_enable (write_stage1_enable),
    .stage2_enable (write_stage2_enable),
    .amount        (write_rotation),
    .data_in       (write_source),
    .data_out      (posterior_write_data)
  );

  // UNLOAD
  engine_unload u_unload (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .pair_issue        (pair_issue),
    .pair_buffer_ready (pair_buffer_ready),
    .copy              (copy),
    .save_ready        (save_ready),
    .save_write        (save_write),
    .inverted_slots    (inverted_slots),
    .unload_valid      (unload_valid),
    .unload_buffer     (unload_buffer),
    .unload_cycle      (unload_cycle),
    .unload_offset     (unload_offset),
    .unload_last       (unload_last),
    .unload_saved      (unload_saved),
    .posterior_data    (posterior_read_data),
    .saved_data        (posterior_selected),
    .iterations        (saved_iterations),
    .converged         (saved_converged),
    .status_sent       (status_sent),
    .credit            (credit),
    .ret_valid         (ret_valid),
    .ret_last          (ret_last),
    .ret_data          (ret_data)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
