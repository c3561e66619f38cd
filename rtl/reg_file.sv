// Configuration registers, engine state and event counters of the core domain.
module reg_file
  import ldpc_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // ACCESS
  input  logic                        access,
  input  logic                        access_write,
  input  logic [13:0]                 access_index,      // byte address bits [15:2]
  input  logic [31:0]                 access_wdata,
  output logic [31:0]                 read_data,

  // EVENTS
  input  logic                        started,
  input  logic                        dropped,
  input  logic                        truncated,
  input  logic                        delivered,
  input  logic [5:0]                  delivered_status,  // crc_pass, converged, iterations

  // ENGINE STATE
  input  logic [ENGINES-1:0]          engine_free,       // free for dispatch
  input  logic [ENGINES-1:0]          engine_held,

  // CONFIGURATION
  output logic [LIMIT_WIDTH-1:0]      iter_limit,
  output logic [CORR_TABLE_WIDTH-1:0] corr_table,
  output logic [15:0]                 sequence_number
);

  localparam logic [31:0] BLOCK_ID = 32'h4C44_5043;

  // REGISTER INDICES
  localparam logic [13:0] INDEX_ID = 14'd0;
  localparam logic [13:0] INDEX_ITER_LIMIT = 14'd1;
  localparam logic [13:0] INDEX_CORR_TABLE = 14'd2;
  localparam logic [13:0] INDEX_ENGINE_STATE = 14'd3;
  localparam logic [13:0] INDEX_STARTED = 14'd4;
  localparam logic [13:0] INDEX_DROPPED = 14'd5;
  localparam logic [13:0] INDEX_TRUNCATED = 14'd6;
  localparam logic [13:0] INDEX_DELIVERED = 14'd7;
  localparam logic [13:0] INDEX_CRC_FAILED = 14'd8;
  localparam logic [13:0] INDEX_NOT_CONVERGED = 14'd9;
  localparam logic [13:0] INDEX_ITERATIONS = 14'd10;

  // CONFIGURATION REGISTERS
  // The limit is clamped on the whole 32-bit write value.
  logic                   write_limit;
  logic                   write_table;
  logic [LIMIT_WIDTH-1:0] limit_clamped;

  assign write_limit = access && access_write && access_index == INDEX_ITER_LIMIT;
  assign write_table = access && access_write && access_index == INDEX_CORR_TABLE;

  always_comb begin
    if (access_wdata == '0) begin
      limit_clamped = LIMIT_WIDTH'(1);
    end else if (access_wdata > 32'(ITERATION_LIMIT_MAX)) begin
      limit_clamped = LIMIT_WIDTH'(ITERATION_LIMIT_MAX);
    end else begin
      limit_clamped = access_wdata[LIMIT_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      iter_limit <= LIMIT_WIDTH'(ITERATION_LIMIT_MAX);
    end else if (write_limit) begin
      iter_limit <= limit_clamped;
    end
  end

  logic table_clk;

  clock_gate u_table_gate (
    .clk       (clk),
    .enable    (write_table || reset),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (reset) begin
      corr_table <= CORR_TABLE_RESET;
    end else begin
      corr_table <= access_wdata[CORR_TABLE_WIDTH-1:0];
    end
  end

  // COUNTERS
  // A drop is known only at the end of the engine search, so drops and
  // truncations count one cycle late. STARTED counts at once because its low
  // half numbers the next start.
  localparam int COUNTERS = 7;

  logic [31:0] counter [COUNTERS];
  logic        counter_enable [COUNTERS];
  logic [3:0]  counter_increment [COUNTERS];
  logic        dropped_late;
  logic        truncated_late;

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_late <= 1'b0;
      truncated_late <= 1'b0;
    end else begin
      dropped_late <= dropped;
      truncated_late <= truncated;
    end
  end

  // The events only open the clock gates, so no event reaches a carry chain.
  assign counter_enable[0] = started;
  assign counter_enable[1] = dropped_late;
  assign counter_enable[2] = truncated_late;
  assign counter_enable[3] = delivered;
  assign counter_enable[4] = delivered && !delivered_status[5];
  assign counter_enable[5] = delivered && !delivered_status[4];
  assign counter_enable[6] = delivered;

  assign counter_increment[0] = 4'd1;
  assign counter_increment[1] = 4'd1;
  assign counter_increment[2] = 4'd1;
  assign counter_increment[3] = 4'd1;
  assign counter_increment[4] = 4'd1;
  assign counter_increment[5] = 4'd1;
  assign counter_increment[6] = delivered_status[3:0];

  // Each counter adds as two 16-bit halves, the upper one as a carry select.
  // The carry out of the lower half comes from its low nibble and a flag,
  // registered with the count, that bits [15:4] are all ones. That keeps the
  // 16-bit carry chain off the path into the upper half.
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;
    logic        low_top_full;            // count[15:4] is all ones
    logic [4:0]  nibble_sum;
    logic [11:0] low_top_next;
    logic [15:0] high_next;

    assign nibble_sum = {1'b0, count[3:0]} + 5'(counter_increment[c]);
    assign low_top_next = count[15:4] + 12'(nibble_sum[4]);
    assign high_next = (low_top_full && nibble_sum[4]) ? count[31:16] + 1'b1 : count[31:16];

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (counter_enable[c] || reset),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        count        <= '0;
        low_top_full <= 1'b0;
      end else begin
        count        <= {high_next, low_top_next, nibble_sum[3:0]};
        low_top_full <= &low_top_next;
      end
    end

    assign counter[c] = count;
  end

  assign sequence_number = counter[0][15:0];

  // READ
  always_comb begin
    case (access_index)
      INDEX_ID:            read_data = BLOCK_ID;
      INDEX_ITER_LIMIT:    read_data = 32'(iter_limit);
      INDEX_CORR_TABLE:    read_data = 32'(corr_table);
      INDEX_ENGINE_STATE:  read_data = {16'h0, engine_held, engine_free};
      INDEX_STARTED:       read_data = counter[0];
      INDEX_DROPPED:       read_data = counter[1];
      INDEX_TRUNCATED:     read_data = counter[2];
      INDEX_DELIVERED:     read_data = counter[3];
      INDEX_CRC_FAILED:    read_data = counter[4];
      INDEX_NOT_CONVERGED: read_data = counter[5];
      INDEX_ITERATIONS:    read_data = counter[6];
      default:             read_data = '0;
    endcase
  end

endmodule
