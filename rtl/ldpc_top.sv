// Huntsville-LDPC top level with eight decoding engines.
module ldpc_top
  import ldpc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // DETECTOR
  input  logic                       llr_valid,
  input  logic                       llr_start,
  input  logic [9:0]                 llr_data,

  // BUFFER MANAGER
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [63:0]                out_data,
  output logic                       out_last,

  // REGISTER PORT
  input  logic                       reg_clk,
  input  logic                       reg_rst_n,
  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [15:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  // TEST
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int ENGINE_WIDTH = $clog2(ENGINES);
  localparam int COLUMNS_OF_ENGINES = ENGINES / 2;

  // RESETS
  logic core_reset_n;
  logic reg_reset_n;
  logic reg_core_reset_n;
  logic engine_rst_n;
  logic top_reset;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync #(.SYNC_ASSERT(1'b1)) u_reg_reset_sync (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reg_reset_n)
  );

  reset_sync #(.SYNC_ASSERT(1'b1)) u_reg_core_reset_sync (
    .clk         (reg_clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reg_core_reset_n)
  );

  reset_pipeline u_reset_pipeline (
    .clk          (clk),
    .reset_in_n   (core_reset_n),
    .engine_rst_n (engine_rst_n),
    .top_reset    (top_reset)
  );

  // PACKER AND DISPATCHER
  logic                        start;
  logic                        loading;
  logic                        accept;
  logic [ENGINE_WIDTH-1:0]     accept_engine;
  logic                        truncate;
  logic                        drop;
  logic                        word_valid;
  logic                        word_first;
  logic [ENGINE_WIDTH-1:0]     word_engine;
  logic [DISPATCH_WIDTH-1:0]   word_data;
  logic [LIMIT_WIDTH-1:0]      iter_limit;
  logic [CORR_TABLE_WIDTH-1:0] corr_table;
  logic [15:0]                 sequence_number;
  logic [ENGINES-1:0]          engine_free;
  logic [ENGINES-1:0]          engine_available;
  logic [ENGINES-1:0]          engine_held;
  logic                        head_valid;
  logic [ENGINE_WIDTH-1:0]     head_engine;
  logic [15:0]                 head_sequence;
  logic                        head_pop;
  logic [ENGINES-1:0]          disp_valid;
  logic                        disp_first;
  logic [DISPATCH_WIDTH-1:0]   disp_data;
  logic [CORR_TABLE_WIDTH-1:0] disp_corr_table;
  logic [LIMIT_WIDTH-1:0]      disp_iter_limit;

  llr_packer u_llr_packer (
    .clk           (clk),
    .reset         (top_reset),
    .scan_en       (scan_en),
    .llr_valid     (llr_valid),
    .llr_start     (llr_start),
    .llr_data      (llr_data),
    .start         (start),
    .loading       (loading),
    .accept        (accept),
    .accept_engine (accept_engine),
    .word_valid    (word_valid),
    .word_first    (word_first),
    .word_engine   (word_engine),
    .word_data     (word_data)
  );

  dispatcher u_dispatcher (
    .clk              (clk),
    .reset            (top_reset),
    .scan_en          (scan_en),
    .start            (start),
    .loading          (loading),
    .accept           (accept),
    .accept_engine    (accept_engine),
    .truncate         (truncate),
    .drop             (drop),
    .sequence_number  (sequence_number),
    .iter_limit       (iter_limit),
    .corr_table       (corr_table),
    .engine_free      (engine_free),
    .engine_available (engine_available),
    .engine_held      (engine_held),
    .head_valid       (head_valid),
    .head_engine      (head_engine),
    .head_sequence    (head_sequence),
    .head_pop         (head_pop),
    .word_valid       (word_valid),
    .word_first       (word_first),
    .word_engine      (word_engine),
    .word_data        (word_data),
    .disp_valid       (disp_valid),
    .disp_first       (disp_first),
    .disp_data        (disp_data),
    .disp_corr_table  (disp_corr_table),
    .disp_iter_limit  (disp_iter_limit)
  );

  // DISPATCH BUS
  // One register per engine column, in the channel beside it. Engine e sits in
  // column e mod 4, north row for e < 4.
  logic [1:0]                  column_valid [COLUMNS_OF_ENGINES];
  logic                        column_first [COLUMNS_OF_ENGINES];
  logic [DISPATCH_WIDTH-1:0]   column_data [COLUMNS_OF_ENGINES];
  logic [CORR_TABLE_WIDTH-1:0] column_corr_table [COLUMNS_OF_ENGINES];
  logic [LIMIT_WIDTH-1:0]      column_iter_limit [COLUMNS_OF_ENGINES];

  for (genvar c = 0; c < COLUMNS_OF_ENGINES; c++) begin : g_column
    dispatch_stage u_dispatch_stage (
      .clk            (clk),
      .reset          (top_reset),
      .scan_en        (scan_en),
      .valid_in       ({disp_valid[c + COLUMNS_OF_ENGINES], disp_valid[c]}),
      .first_in       (disp_first),
      .data_in        (disp_data),
      .corr_table_in  (disp_corr_table),
      .iter_limit_in  (disp_iter_limit),
      .valid_out      (column_valid[c]),
      .first_out      (column_first[c]),
      .data_out       (column_data[c]),
      .corr_table_out (column_corr_table[c]),
      .iter_limit_out (column_iter_limit[c])
    );
  end

  // ENGINES AND RETURN LINKS
  logic [ENGINES-1:0]      return_valid;
  logic [ENGINES-1:0]      return_last;
  logic [RETURN_WIDTH-1:0] return_data [ENGINES];
  logic [ENGINES-1:0]      engine_done;
  logic [ENGINES-1:0]      credit;
  logic [ENGINES-1:0][ENGINE_SCAN_CHAINS-1:0] engine_scan_out;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    localparam int COLUMN = e % COLUMNS_OF_ENGINES;
    localparam int ROW = e / COLUMNS_OF_ENGINES;

    logic                    ret_valid;
    logic                    ret_last;
    logic [RETURN_WIDTH-1:0] ret_data;
    logic                    ret_credit;
    logic                    sts_free;
    logic                    sts_done;

    ldpc_engine u_engine (
      .clk             (clk),
      .rst_n           (engine_rst_n),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         ('0),
      .scan_out        (engine_scan_out[e]),
      .disp_valid      (column_valid[COLUMN][ROW]),
      .disp_first      (column_first[COLUMN]),
      .disp_data       (column_data[COLUMN]),
      .disp_corr_table (column_corr_table[COLUMN]),
      .disp_iter_limit (column_iter_limit[COLUMN]),
      .ret_valid       (ret_valid),
      .ret_last        (ret_last),
      .ret_data        (ret_data),
      .ret_credit      (ret_credit),
      .sts_free        (sts_free),
      .sts_done        (sts_done)
    );

    return_link u_return_link (
      .clk        (clk),
      .reset      (top_reset),
      .scan_en    (scan_en),
      .ret_valid  (ret_valid),
      .ret_last   (ret_last),
      .ret_data   (ret_data),
      .sts_free   (sts_free),
      .sts_done   (sts_done),
      .ret_credit (ret_credit),
      .link_valid (return_valid[e]),
      .link_last  (return_last[e]),
      .link_data  (return_data[e]),
      .link_free  (engine_free[e]),
      .link_done  (engine_done[e]),
      .credit     (credit[e])
    );
  end

  // COLLECTOR AND OUTPUT
  logic                    push_valid;
  logic                    push_last;
  logic [RETURN_WIDTH-1:0] push_data;
  logic                    push_ready;
  logic                    delivered;
  logic [5:0]              delivered_status;

  collector u_collector (
    .clk           (clk),
    .reset         (top_reset),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_engine   (head_engine),
    .head_sequence (head_sequence),
    .head_pop      (head_pop),
    .return_valid  (return_valid),
    .return_last   (return_last),
    .return_data   (return_data),
    .engine_done   (engine_done),
    .credit        (credit),
    .push_valid    (push_valid),
    .push_last     (push_last),
    .push_data     (push_data),
    .push_ready    (push_ready)
  );

  output_skid u_output_skid (
    .clk              (clk),
    .reset            (top_reset),
    .scan_en          (scan_en),
    .push_valid       (push_valid),
    .push_last        (push_last),
    .push_data        (push_data),
    .push_ready       (push_ready),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_last         (out_last),
    .delivered        (delivered),
    .delivered_status (delivered_status)
  );

  // REGISTERS
  logic        access;
  logic        access_write;
  logic [13:0] access_index;
  logic [31:0] access_wdata;
  logic [31:0] read_data;

  reg_bridge u_reg_bridge (
    .reg_clk          (reg_clk),
    .reg_reset_n      (reg_reset_n),
    .reg_core_reset_n (reg_core_reset_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_index        (reg_addr[15:2]),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .reset            (top_reset),
    .scan_en          (scan_en),
    .access           (access),
    .access_write     (access_write),
    .access_index     (access_index),
    .access_wdata     (access_wdata),
    .read_data        (read_data)
  );

  reg_file u_reg_file (
    .clk              (clk),
    .reset            (top_reset),
    .scan_en          (scan_en),
    .access           (access),
    .access_write     (access_write),
    .access_index     (access_index),
    .access_wdata     (access_wdata),
    .read_data        (read_data),
    .started          (start),
    .dropped          (drop),
    .truncated        (truncate),
    .delivered        (delivered),
    .delivered_status (delivered_status),
    .engine_free      (engine_available),
    .engine_held      (engine_held),
    .iter_limit       (iter_limit),
    .corr_table       (corr_table),
    .sequence_number  (sequence_number)
  );

  // SCAN
  // Chains are stitched after synthesis. Address bits [1:0] are ignored by
  // the register map.
  logic unused_inputs;

  assign scan_out = '0;
  assign unused_inputs = ^{scan_in, reg_addr[1:0], engine_scan_out};

endmodule
