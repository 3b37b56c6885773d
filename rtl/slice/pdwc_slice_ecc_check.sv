// ---------------------------------------------------------------------------
// pdwc_slice_ecc_check.sv    SEC-DED check and correction of one word
// ---------------------------------------------------------------------------

module pdwc_slice_ecc_check (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected,
  output logic        error_single,
  output logic        error_double
);

  import pdwc_slice_ecc_pkg::DATA_COLUMNS;
  import pdwc_slice_ecc_pkg::check_bits;

  logic [7:0]  syndrome;
  logic [63:0] flip;

  assign syndrome = check_bits(data) ^ check;

  for (genvar index = 0; index < 64; index++) begin : gen_flip
    assign flip[index] = (syndrome == DATA_COLUMNS[8*index +: 8]);
  end

  assign corrected = data ^ flip;

  // Every column has odd weight, so an odd syndrome is taken as one error and
  // an even one as two. Three or more errors are not told apart. The parity
  // of the syndrome equals that of the whole stored word, which is taken
  // instead because its tree is one level shallower.
  logic parity;

  assign parity       = ^{check, data};
  assign error_single = parity;
  assign error_double = (|syndrome) & ~parity;

endmodule
