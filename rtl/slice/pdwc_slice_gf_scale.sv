// ---------------------------------------------------------------------------
// pdwc_slice_gf_scale.sv    Bytes times a GF(2^8) coefficient
// ---------------------------------------------------------------------------

module pdwc_slice_gf_scale #(
  parameter int BYTES = 8
) (
  input  logic [7:0]         coefficient,
  input  logic [8*BYTES-1:0] data_in,
  output logic [8*BYTES-1:0] data_out
);

  // ===========================================================================
  // Coefficient matrix
  // ===========================================================================

  // x^0 to x^14 reduced by 0x11D
  function automatic logic [119:0] x_powers();
    logic [119:0] powers;
    logic [7:0]   element;
    element = 8'h01;
    for (int index = 0; index < 15; index++) begin
      powers[8*index +: 8] = element;
      element = {element[6:0], 1'b0} ^ (element[7] ? 8'h1D : 8'h00);
    end
    return powers;
  endfunction

  localparam logic [119:0] X_POWERS = x_powers();

  // Column k of the matrix is coefficient times x^k. Its bit i is the XOR of
  // the coefficient bits j for which x^(j+k) has bit i set.
  logic [7:0] column [8];

  for (genvar k = 0; k < 8; k++) begin : gen_column
    for (genvar i = 0; i < 8; i++) begin : gen_bit
      logic [7:0] mask;
      for (genvar j = 0; j < 8; j++) begin : gen_term
        assign mask[j] = X_POWERS[8*(j+k) + i];
      end
      assign column[k][i] = ^(coefficient & mask);
    end
  end

  // ===========================================================================
  // Byte products
  // ===========================================================================

  for (genvar byte_index = 0; byte_index < BYTES; byte_index++) begin : gen_byte
    for (genvar i = 0; i < 8; i++) begin : gen_bit
      logic [7:0] row;
      for (genvar k = 0; k < 8; k++) begin : gen_term
        assign row[k] = column[k][i];
      end
      assign data_out[8*byte_index + i] = ^(data_in[8*byte_index +: 8] & row);
    end
  end

endmodule
