// ---------------------------------------------------------------------------
// pdwc_slice_ecc_pkg.sv    SEC-DED (72,64) Hsiao code of the line words
// ---------------------------------------------------------------------------

package pdwc_slice_ecc_pkg;

  // ===========================================================================
  // Parity-check columns
  // ===========================================================================

  // Data bits 0 to 55 take the 56 bytes of weight three in increasing order,
  // data bits 56 to 63 take 0x1F rotated left by 0 to 7. Every check bit then
  // covers 26 data bits. Check bit i has the column 1 << i.
  function automatic logic [511:0] data_columns();
    logic [511:0] columns;
    int           column_index;
    int           weight;
    logic [7:0]   rotated;
    columns      = '0;
    column_index = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        weight = weight + int'(value[bit_index]);
      end
      if (weight == 3) begin
        columns[8*column_index +: 8] = 8'(value);
        column_index = column_index + 1;
      end
    end
    rotated = 8'h1F;
    for (int rotation = 0; rotation < 8; rotation++) begin
      columns[8*(56+rotation) +: 8] = rotated;
      rotated = {rotated[6:0], rotated[7]};
    end
    return columns;
  endfunction

  localparam logic [511:0] DATA_COLUMNS = data_columns();

  // data bits covered by each check bit
  function automatic logic [511:0] check_rows();
    logic [511:0] rows;
    for (int check_index = 0; check_index < 8; check_index++) begin
      for (int data_index = 0; data_index < 64; data_index++) begin
        rows[64*check_index + data_index] = DATA_COLUMNS[8*data_index + check_index];
      end
    end
    return rows;
  endfunction

  localparam logic [511:0] CHECK_ROWS = check_rows();

  function automatic logic [7:0] check_bits(input logic [63:0] data);
    logic [7:0] check;
    for (int check_index = 0; check_index < 8; check_index++) begin
      check[check_index] = ^(data & CHECK_ROWS[64*check_index +: 64]);
    end
    return check;
  endfunction

endpackage
