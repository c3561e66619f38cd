// One-hot message-bank select, registered beside the row units that it serves.
module bank_select (
  input  logic       clk,
  input  logic [2:0] bank,
  output logic [7:0] select
);

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      select[index] <= bank == 3'(index);
    end
  end

endmodule
