// CRC-32C update over one 64-bit return word, or over its low half.
module crc32c (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  input  logic        low_half_only,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;   // 0x1EDC6F41 reflected
  localparam int INPUTS = 96;                           // data bits above the 32 state bits

  typedef logic [31:0][INPUTS-1:0] taps_t;

  // TAP MATRIX
  // Runs the bit-serial update on sets of inputs, so that every CRC bit
  // becomes one balanced XOR tree instead of a 64-deep chain. Bytes go least
  // significant first and each byte from its bit 0.
  function automatic taps_t crc_taps(int data_bits);
    taps_t             taps;
    logic [INPUTS-1:0] feedback;
    for (int i = 0; i < 32; i++) begin
      taps[i] = INPUTS'(1) << i;
    end
    for (int b = 0; b < data_bits; b++) begin
      feedback = taps[0] ^ (INPUTS'(1) << (32 + b));
      for (int i = 0; i < 31; i++) begin
        taps[i] = taps[i + 1] ^ (POLYNOMIAL[i] ? feedback : '0);
      end
      taps[31] = POLYNOMIAL[31] ? feedback : '0;
    end
    return taps;
  endfunction

  localparam taps_t TAPS_FULL = crc_taps(64);
  localparam taps_t TAPS_LOW = crc_taps(32);

  // UPDATE
  logic [INPUTS-1:0] inputs;
  logic [31:0]       crc_low;
  logic [31:0]       crc_full;

  assign inputs = {data, crc_in};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_low[i] = ^(inputs & TAPS_LOW[i]);
      crc_full[i] = ^(inputs & TAPS_FULL[i]);
    end
  end

  assign crc_out = low_half_only ? crc_low : crc_full;

endmodule
