// ---------------------------------------------------------------------------
// pdwc_tb_common_pkg.sv    Testbench types, address functions and GF(2^8)
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

package pdwc_tb_common_pkg;

  // =========================================================================
  // Register map
  // =========================================================================

  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_CTRL             = 12'h004;
  localparam logic [11:0] REG_STATUS           = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS       = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE       = 12'h010;
  localparam logic [11:0] REG_LOG_TAIL         = 12'h014;
  localparam logic [11:0] REG_LOG_SIZE         = 12'h018;
  localparam logic [11:0] REG_REC_NEXT         = 12'h01C;
  localparam logic [11:0] REG_DISK_ERR_COUNT   = 12'h020;
  localparam logic [11:0] REG_PAIR_ERR_COUNT   = 12'h024;
  localparam logic [11:0] REG_UNMATCHED_COUNT  = 12'h028;
  localparam logic [11:0] REG_ECC_CORR_COUNT   = 12'h02C;
  localparam logic [11:0] REG_ECC_UNCORR_COUNT = 12'h030;
  localparam logic [11:0] REG_ORDER_ERR_COUNT  = 12'h034;
  localparam logic [11:0] REG_RECORD_COUNT     = 12'h038;
  localparam logic [11:0] REG_MERGE_COUNT      = 12'h03C;
  localparam logic [11:0] REG_ERR_INJECT       = 12'h040;

  localparam logic [31:0] ID_VALUE             = 32'h5044_5743;
  localparam logic [31:0] LOG_SIZE_RESET       = 32'h7FFF_FFFF;

  localparam int CTRL_HOST_EN = 0;
  localparam int CTRL_FLUSH   = 1;

  localparam int STATUS_CLEARING   = 0;
  localparam int STATUS_FLUSHING   = 1;
  localparam int STATUS_LOG_FULL   = 2;
  localparam int STATUS_MERGE_OPEN = 3;

  localparam int IRQ_DISK_ERR   = 0;
  localparam int IRQ_PAIR_ERR   = 1;
  localparam int IRQ_UNMATCHED  = 2;
  localparam int IRQ_ECC_CORR   = 3;
  localparam int IRQ_ECC_UNCORR = 4;
  localparam int IRQ_ORDER_ERR  = 5;
  localparam int IRQ_LOG_FULL   = 6;
  localparam int IRQ_FLUSH_DONE = 7;

  localparam int INJECT_SINGLE       = 8;
  localparam int INJECT_DOUBLE       = 9;
  localparam int INJECT_INDEX_SINGLE = 12;
  localparam int INJECT_INDEX_DOUBLE = 13;

  // =========================================================================
  // Beat kinds and line status
  // =========================================================================

  localparam logic [1:0] RD_OLD_DATA = 2'd0;
  localparam logic [1:0] RD_OLD_P    = 2'd1;
  localparam logic [1:0] RD_OLD_Q    = 2'd2;
  localparam logic [1:0] RD_RESERVED = 2'd3;

  localparam logic [1:0] WR_LOG_P    = 2'd0;
  localparam logic [1:0] WR_LOG_Q    = 2'd1;
  localparam logic [1:0] WR_NEW_P    = 2'd2;
  localparam logic [1:0] WR_NEW_Q    = 2'd3;

  localparam int STATUS_CORRECTED     = 0;
  localparam int STATUS_UNCORRECTABLE = 1;
  localparam int STATUS_FLUSHED       = 2;

  // =========================================================================
  // Limits taken from the interface description
  // =========================================================================

  localparam int MERGE_LATENCY_LIMIT = 15;
  localparam int LOOKUP_WINDOW       = 40;
  localparam int INDEX_CLEAR_CYCLES  = 2048;
  localparam int LOG_FULL_MARGIN     = 256;
  localparam int STAGING_RECORDS     = 64;

  // New P through an unloaded merge pipeline, one cycle more when the Q
  // half of a record goes first
  localparam int PIPELINE_LATENCY    = 13;

  // Reset timing, edges counted from the first edge that samples the pin
  localparam int PORT_CLOSED_EDGE    = 4;
  localparam int CORE_RESET_EDGE     = 4;
  localparam int APB_RESET_EDGE      = 3;
  localparam int READ_OPEN_EDGE      = 2053;
  localparam int IRQ_RESET_PCLK      = 4;

  // Line-out grants to other slices while a slice has a line
  localparam int GRANT_WAIT_LIMIT    = 3;

  // Cycles the write port may stay idle with wr_ready high while a record
  // or new parity is due. An evicting delta reaches the port about 18
  // cycles after its old data (the 13 of the merge pipeline, pairing and the
  // appender's holding register), so 32 leaves room for a grant gap and
  // index drains.
  localparam int IDLE_PORT_LIMIT     = 32;

  // =========================================================================
  // Types
  // =========================================================================

  typedef logic [511:0] line_t;

  typedef enum int {
    FAULT_NONE,
    FAULT_SKIP,
    FAULT_DISK,
    FAULT_CHUNK,
    FAULT_SWAP,
    FAULT_STALE
  } fault_t;

  typedef struct {
    logic [29:0] key;
    logic [7:0]  disk;
    logic [15:0] tag;
    line_t       data;
    line_t       old_data;
    fault_t      fault;
    longint      t_accept;
  } host_beat_t;

  typedef struct {
    logic [31:0] meta;
    line_t       data;
  } rd_beat_t;

  // =========================================================================
  // Key fields and address functions
  // =========================================================================

  function automatic logic [23:0] stripe_of(input logic [29:0] key);
    return key[29:6];
  endfunction

  function automatic logic [5:0] chunk_of(input logic [29:0] key);
    return key[5:0];
  endfunction

  function automatic logic [29:0] make_key(input logic [23:0] stripe, input logic [5:0] chunk);
    return {stripe, chunk};
  endfunction

  function automatic logic [1:0] fold2(input logic [23:0] value);
    logic [1:0] result;
    result = 2'b00;
    for (int i = 0; i < 12; i++)
      result ^= value[2*i +: 2];
    return result;
  endfunction

  function automatic logic [4:0] fold5(input logic [21:0] value);
    logic [24:0] padded;
    logic [4:0]  result;
    padded = {3'b000, value};
    result = 5'b00000;
    for (int i = 0; i < 5; i++)
      result ^= padded[5*i +: 5];
    return result;
  endfunction

  function automatic logic [1:0] slice_of(input logic [29:0] key);
    return fold2(stripe_of(key));
  endfunction

  function automatic logic [4:0] set_of(input logic [29:0] key);
    logic [23:0] stripe;
    stripe = stripe_of(key);
    return key[4:0] ^ fold5(stripe[23:2]);
  endfunction

  function automatic logic [22:0] tag_of(input logic [29:0] key);
    logic [23:0] stripe;
    stripe = stripe_of(key);
    return {stripe[23:2], key[5]};
  endfunction

  function automatic logic [11:0] bucket_of(input logic [29:0] key);
    logic [23:0] stripe;
    stripe = stripe_of(key);
    return stripe[11:0] ^ stripe[23:12];
  endfunction

  // Bits [1:0] of the stripe move the slice without moving the set or tag
  function automatic logic [23:0] stripe_in_slice(input logic [23:0] stripe, input logic [1:0] slice);
    logic [23:0] result;
    result = stripe;
    result[1:0] = stripe[1:0] ^ fold2(stripe) ^ slice;
    return result;
  endfunction

  function automatic logic [29:0] key_in_set(input logic [23:0] stripe_seed, input logic [1:0] slice,
                                             input logic [4:0] set, input logic chunk_high);
    logic [23:0] stripe;
    logic [5:0]  chunk;
    stripe = stripe_in_slice(stripe_seed, slice);
    chunk  = {chunk_high, set ^ fold5(stripe[23:2])};
    return make_key(stripe, chunk);
  endfunction

  // =========================================================================
  // GF(2^8), polynomial 0x11D, g = 2
  // =========================================================================

  function automatic logic [7:0] gf_double(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] gf_power(input int exponent);
    logic [7:0] result;
    result = 8'h01;
    for (int i = 0; i < exponent; i++)
      result = gf_double(result);
    return result;
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] result;
    logic [7:0] shifted;
    result  = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        result ^= shifted;
      shifted = gf_double(shifted);
    end
    return result;
  endfunction

  function automatic line_t q_scale(input line_t p_delta, input logic [7:0] disk);
    logic [7:0] coefficient;
    line_t      result;
    coefficient = gf_power(int'(disk));
    for (int i = 0; i < 64; i++)
      result[8*i +: 8] = gf_multiply(p_delta[8*i +: 8], coefficient);
    return result;
  endfunction

  // =========================================================================
  // Beat metadata
  // =========================================================================

  function automatic logic [63:0] host_meta_of(input logic [29:0] key, input logic [7:0] disk,
                                               input logic [15:0] tag);
    return {10'd0, tag, disk, chunk_of(key), stripe_of(key)};
  endfunction

  function automatic logic [31:0] old_data_meta(input logic [15:0] tag, input logic [7:0] disk,
                                                input logic [5:0] chunk);
    return {chunk, disk, tag, RD_OLD_DATA};
  endfunction

  function automatic logic [31:0] parity_meta(input logic [1:0] kind, input logic [29:0] key);
    return {key, kind};
  endfunction

  // =========================================================================
  // Common functions
  // =========================================================================

  function automatic line_t random_line();
    line_t result;
    for (int i = 0; i < 16; i++)
      result[32*i +: 32] = $urandom();
    return result;
  endfunction

  function automatic logic [30:0] add31(input logic [30:0] a, input longint b);
    logic [31:0] sum;
    sum = {1'b0, a} + 32'(b);
    return sum[30:0];
  endfunction

  function automatic logic [30:0] sub31(input logic [30:0] a, input logic [30:0] b);
    return a - b;
  endfunction

endpackage
