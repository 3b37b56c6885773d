// ---------------------------------------------------------------------------
// pdwc_slice_ecc_encode.sv    SEC-DED check byte of one word
// ---------------------------------------------------------------------------

module pdwc_slice_ecc_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  assign check = pdwc_slice_ecc_pkg::check_bits(data);

endmodule
