// Corrected min-sum combination of two sign-magnitude check messages.
module boxplus (
  input  logic        sign_a,
  input  logic [4:0]  magnitude_a,
  input  logic        sign_b,
  input  logic [4:0]  magnitude_b,
  input  logic [23:0] correction_table,
  output logic        sign_out,
  output logic [4:0]  magnitude_out
);

  function automatic logic [2:0] entry(input logic [23:0] table_value, input logic [2:0] index);
    entry = table_value[3 * index +: 3];
  endfunction

  logic [5:0]        a_minus_b;
  logic [4:0]        b_minus_a;
  logic              a_smaller;
  logic [3:0]        low_sum;
  logic [2:0]        sum_index;
  logic [2:0]        index_a_smaller;
  logic [2:0]        index_b_smaller;
  logic [2:0]        sum_correction;
  logic [2:0]        difference_correction;
  logic [6:0]        base_a;
  logic [6:0]        base_b;
  logic [6:0]        base;
  logic signed [6:0] corrected;

  // TABLE LOOKUPS
  // The sum only matters up to 7, so its index comes from the low three bits of
  // each magnitude. The difference is looked up for both orders at once, and the
  // compare only selects afterwards, to keep it off the lookup path.
  always_comb begin
    a_minus_b = {1'b0, magnitude_a} - {1'b0, magnitude_b};
    b_minus_a = magnitude_b - magnitude_a;
    a_smaller = a_minus_b[5];
    low_sum = {1'b0, magnitude_a[2:0]} + {1'b0, magnitude_b[2:0]};
    sum_index = ((|magnitude_a[4:3]) | (|magnitude_b[4:3]) | low_sum[3]) ? 3'd7 : low_sum[2:0];
    index_a_smaller = (|b_minus_a[4:3]) ? 3'd7 : b_minus_a[2:0];
    index_b_smaller = (|a_minus_b[4:3]) ? 3'd7 : a_minus_b[2:0];
    sum_correction = entry(correction_table, sum_index);
  end

  // CORRECTED MINIMUM
  always_comb begin
    base_a = {2'b00, magnitude_a} + {4'd0, sum_correction};
    base_b = {2'b00, magnitude_b} + {4'd0, sum_correction};
    base = a_smaller ? base_a : base_b;
    difference_correction = a_smaller ? entry(correction_table, index_a_smaller)
                                      : entry(correction_table, index_b_smaller);
    corrected = $signed(base) - $signed({4'd0, difference_correction});
  end

  // CLAMP
  always_comb begin
    sign_out = sign_a ^ sign_b;
    if (corrected < 0) begin
      magnitude_out = 5'd0;
    end else if (corrected > 7'sd31) begin
      magnitude_out = 5'd31;
    end else begin
      magnitude_out = corrected[4:0];
    end
  end

endmodule
