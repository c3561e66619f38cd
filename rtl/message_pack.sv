// Holding registers of the packed check-message store used at 12 row units.
module message_pack #(
  parameter int MESSAGE_BITS = 72
) (
  input  logic                    clk,
  input  logic                    scan_en,

  // READ
  input  logic [8*128-1:0]        read_data,
  input  logic [7:0]              read_select,
  input  logic                    hold_enable,
  input  logic [7:0]              hold_select,
  input  logic [3:0]              read_offset,
  output logic [MESSAGE_BITS-1:0] message_old,

  // WRITE
  input  logic                    insert_enable,
  input  logic [3:0]              insert_offset,
  input  logic                    insert_move,
  input  logic [MESSAGE_BITS-1:0] message_new,
  input  logic                    write_upper,
  output logic [127:0]            write_data
);

  logic         hold_clk;
  logic         insert_clk;
  logic [127:0] held;
  logic [127:0] latest;
  logic [127:0] arriving;
  logic [255:0] read_window;
  logic [127:0] upper;
  logic [127:0] lower;
  logic [255:0] moved;
  logic [255:0] placed;
  logic [255:0] field;

  // READ WINDOW
  // The holding register keeps the previous word of the pass, and the SRAM output
  // register the latest one, so a message that straddles two words is whole.
  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_enable),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_comb begin
    latest = '0;
    arriving = '0;
    for (int bank = 0; bank < 8; bank++) begin
      latest = latest | (read_data[128*bank +: 128] & {128{read_select[bank]}});
      arriving = arriving | (read_data[128*bank +: 128] & {128{hold_select[bank]}});
    end
  end

  always_ff @(posedge hold_clk) begin
    held <= arriving;
  end

  assign read_window = {latest, held};
  assign message_old = MESSAGE_BITS'(read_window >> {read_offset, 3'b000});

  // WRITE WINDOW
  // Messages arrive from the last circulant down. The window moves down one word
  // when a message starts in a lower word than the one before it.
  always_comb begin
    moved = insert_move ? {lower, lower} : {upper, lower};
    placed = 256'(message_new) << {insert_offset, 3'b000};
    field = 256'({MESSAGE_BITS{1'b1}}) << {insert_offset, 3'b000};
  end

  clock_gate u_insert_gate (
    .clk       (clk),
    .enable    (insert_enable),
    .scan_en   (scan_en),
    .gated_clk (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    {upper, lower} <= (moved & ~field) | placed;
  end

  assign write_data = write_upper ? upper : lower;

endmodule
