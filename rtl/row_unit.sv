// Datapath of one check row, from its v2c values through both recursions to the posterior update.
module row_unit (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [23:0] correction_table,
  input  logic        first_iteration,

  // READ SIDE
  input  logic        read_enable,
  input  logic        read_first,
  input  logic        forward_first,
  input  logic [7:0]  posterior,
  input  logic [5:0]  message_old,
  output logic [7:0]  v2c,
  output logic [5:0]  forward,
  output logic        posterior_sign,
  output logic        parity,

  // RING READ
  input  logic        back_load_enable,
  input  logic        back_bypass,
  input  logic [7:0]  ring_v2c,
  input  logic [5:0]  ring_forward,
  input  logic        ring_sign,

  // WRITE SIDE
  input  logic        write_enable,
  input  logic        back_start,
  input  logic        back_end,
  output logic [5:0]  message_new,
  output logic [7:0]  posterior_new,
  output logic        sign_changed
);

  // Messages are {sign, magnitude}. A message of magnitude 31 or more saturates.
  function automatic logic [5:0] to_message(input logic signed [8:0] value);
    logic [8:0] magnitude;
    magnitude = value[8] ? 9'(-value) : 9'(value);
    to_message = {value[8], (magnitude > 9'd31) ? 5'd31 : magnitude[4:0]};
  endfunction

  function automatic logic signed [8:0] message_value(input logic [5:0] message);
    message_value = message[5] ? -$signed({4'b0000, message[4:0]}) : $signed({4'b0000, message[4:0]});
  endfunction

  function automatic logic [7:0] saturate(input logic signed [8:0] value);
    if (value > 9'sd127) begin
      saturate = 8'h7f;
    end else if (value < -9'sd128) begin
      saturate = 8'h80;
    end else begin
      saturate = value[7:0];
    end
  endfunction

  logic              read_clk;
  logic              back_clk;
  logic              write_clk;

  logic signed [8:0] old_value;
  logic signed [8:0] read_difference;
  logic [5:0]        x;
  logic [5:0]        forward_step;

  logic [7:0]        back_v2c;
  logic [5:0]        back_x;
  logic [5:0]        back_forward;
  logic              back_sign;

  logic [5:0]        backward;
  logic [5:0]        backward_step;
  logic [5:0]        combined;
  logic [7:0]        add_v2c;
  logic              add_sign;
  logic signed [8:0] write_sum;

  // CLOCK GATES
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  clock_gate u_back_gate (
    .clk       (clk),
    .enable    (back_load_enable),
    .scan_en   (scan_en),
    .gated_clk (back_clk)
  );

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // V2C STAGE
  always_comb begin
    old_value = first_iteration ? 9'sd0 : message_value(message_old);
    read_difference = $signed({posterior[7], posterior}) - old_value;
  end

  always_ff @(posedge read_clk) begin
    v2c <= saturate(read_difference);
    x <= to_message(read_difference);
    posterior_sign <= posterior[7];
    parity <= read_first ? posterior[7] : parity ^ posterior[7];
  end

  // FORWARD RECURSION
  boxplus u_forward (
    .sign_a           (forward[5]),
    .magnitude_a      (forward[4:0]),
    .sign_b           (x[5]),
    .magnitude_b      (x[4:0]),
    .correction_table (correction_table),
    .sign_out         (forward_step[5]),
    .magnitude_out    (forward_step[4:0])
  );

  always_ff @(posedge read_clk) begin
    forward <= forward_first ? x : forward_step;
  end

  // RING OUTPUT REGISTERS
  // Circulant 23 is taken from the pipeline registers, because its ring entry
  // cannot be read back in time.
  always_ff @(posedge back_clk) begin
    if (back_bypass) begin
      back_v2c <= v2c;
      back_x <= x;
      back_forward <= forward;
      back_sign <= posterior_sign;
    end else begin
      back_v2c <= ring_v2c;
      back_x <= to_message($signed({ring_v2c[7], ring_v2c}));
      back_forward <= ring_forward;
      back_sign <= ring_sign;
    end
  end

  // BACKWARD RECURSION AND COMBINE
  // Circulant 24 starts the recursion straight from the v2c stage.
  boxplus u_backward (
    .sign_a           (backward[5]),
    .magnitude_a      (backward[4:0]),
    .sign_b           (back_x[5]),
    .magnitude_b      (back_x[4:0]),
    .correction_table (correction_table),
    .sign_out         (backward_step[5]),
    .magnitude_out    (backward_step[4:0])
  );

  boxplus u_combine (
    .sign_a           (back_forward[5]),
    .magnitude_a      (back_forward[4:0]),
    .sign_b           (backward[5]),
    .magnitude_b      (backward[4:0]),
    .correction_table (correction_table),
    .sign_out         (combined[5]),
    .magnitude_out    (combined[4:0])
  );

  always_ff @(posedge write_clk) begin
    if (back_start) begin
      backward <= x;
      message_new <= forward;
      add_v2c <= v2c;
      add_sign <= posterior_sign;
    end else begin
      backward <= backward_step;
      message_new <= back_end ? backward : combined;
      add_v2c <= back_v2c;
      add_sign <= back_sign;
    end
  end

  // POSTERIOR ADD
  always_comb begin
    write_sum = $signed({add_v2c[7], add_v2c}) + message_value(message_new);
  end

  always_ff @(posedge write_clk) begin
    posterior_new <= saturate(write_sum);
    sign_changed <= write_sum[8] ^ add_sign;
  end

endmodule
