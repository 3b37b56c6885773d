// ---------------------------------------------------------------------------
// pdwc_slice_gf_power.sv    Power of g over GF(2^8)
// ---------------------------------------------------------------------------

module pdwc_slice_gf_power (
  input  logic [7:0] exponent,
  output logic [7:0] power
);

  // g = 2, polynomial 0x11D. Entry 255 is g^255 = 1.
  function automatic logic [2047:0] power_table();
    logic [2047:0] table_bits;
    logic [7:0]    element;
    element = 8'h01;
    for (int index = 0; index < 256; index++) begin
      table_bits[8*index +: 8] = element;
      element = {element[6:0], 1'b0} ^ (element[7] ? 8'h1D : 8'h00);
    end
    return table_bits;
  endfunction

  localparam logic [2047:0] POWER_TABLE = power_table();

  assign power = POWER_TABLE[8*exponent +: 8];

endmodule
