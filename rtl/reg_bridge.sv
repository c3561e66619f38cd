// Four-phase register port bridge between reg_clk and the core clock.
module reg_bridge (
  // REGISTER PORT SIDE
  input  logic        reg_clk,
  input  logic        reg_reset_n,        // register port reset, synchronous to reg_clk
  input  logic        reg_core_reset_n,   // core reset, synchronous to reg_clk
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [13:0] reg_index,          // byte address bits [15:2]
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  output logic        access,
  output logic        access_write,
  output logic [13:0] access_index,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data
);

  // REGISTER PORT INPUTS
  // The request level rises once the core has dropped its last acknowledge
  // and falls as the acknowledge arrives. It stays low during a core reset, so
  // the core never repeats an acknowledged access after the reset.
  logic        request;
  logic        request_write;
  logic [13:0] request_index;
  logic [31:0] request_wdata;
  logic        ack_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n || !reg_core_reset_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req && !reg_ack && !ack_sync;
    end
    request_write <= reg_write;
    request_index <= reg_index;
    request_wdata <= reg_wdata;
  end

  // REQUEST INTO THE CORE
  logic request_sync;
  logic acknowledge;
  logic capture_clk;
  logic read_clk;
  logic [31:0] core_rdata;

  sync_2ff u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The request fields are held while the request is up, so they are taken
  // whenever the synchronized request is high and not yet served.
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (request_sync && !acknowledge && !access),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= request_write;
    access_index <= request_index;
    access_wdata <= request_wdata;
  end

  // The access takes the cycle after the capture. A request pending across a
  // core reset finds both flops clear and is served after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access <= request_sync && !acknowledge && !access;
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_rdata <= read_data;
  end

  // ACKNOWLEDGE BACK TO REG_CLK
  // Once set, reg_ack and reg_rdata hold until reg_req falls, also across a
  // core reset. The synchronized acknowledge passes two more flops, as many as
  // a core reset's assertion passes on reg_clk, so a core reset that falls
  // before the acknowledge would otherwise be taken still holds it back.
  logic       ack_taken;
  logic       rdata_clk;
  logic       ack_synchronized;
  logic [1:0] ack_delay;

  sync_2ff u_ack_sync (
    .clk      (reg_clk),
    .reset    (!reg_reset_n),
    .data_in  (acknowledge),
    .data_out (ack_synchronized)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      ack_delay <= '0;
    end else begin
      ack_delay <= {ack_delay[0], ack_synchronized};
    end
  end

  assign ack_sync = ack_delay[1];

  // The acknowledge answers only a request that is still up at this edge:
  // request is reg_req as sampled at the edge before, and a requester may
  // lower reg_req during a register-side reset before reg_ack rises.
  assign ack_taken = request && reg_req && ack_sync && reg_core_reset_n;

  clock_gate u_rdata_gate (
    .clk       (reg_clk),
    .enable    (ack_taken),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= core_rdata;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      reg_ack <= 1'b0;
    end else if (reg_ack) begin
      reg_ack <= reg_req;
    end else begin
      reg_ack <= ack_taken;
    end
  end

endmodule
