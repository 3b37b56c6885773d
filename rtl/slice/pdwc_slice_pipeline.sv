// ---------------------------------------------------------------------------
// pdwc_slice_pipeline.sv    Control of the data stages C2 to C6
// ---------------------------------------------------------------------------

module pdwc_slice_pipeline (
  input  logic        clk,
  input  logic        rst_n,

  // C2 stage from the tag stage
  input  logic        c2_valid,
  input  logic [6:0]  c2_line,
  input  logic        c2_read,
  input  logic        c2_write,
  input  logic        c2_alloc,
  input  logic        c2_emit,
  input  logic [1:0]  c2_out_kind,
  input  logic [29:0] c2_out_key,
  input  logic [7:0]  c2_disk,

  // line macros
  output logic        line_read_enable,
  output logic [6:0]  line_read_address,
  output logic        line_write_enable,
  output logic [6:0]  line_write_address,

  // lane controls
  output logic [7:0]  coefficient_c2,
  output logic [4:0]  select_c4,
  output logic        keep_c4,
  output logic        write_c4,
  output logic        emit_c4,
  output logic [1:0]  flip_c5,
  output logic [1:0]  flip_c6,
  input  logic        lanes_single,
  input  logic        lanes_double,

  // error injection and status
  input  logic        cfg_inject_single,
  input  logic        cfg_inject_double,
  output logic        sts_corrected,
  output logic        sts_uncorrectable,

  // line-out queue
  output logic        line_push,
  output logic [1:0]  line_kind,
  output logic [29:0] line_key,
  output logic [1:0]  line_status,

  output logic        busy
);

  // ===========================================================================
  // C2: line read and Q coefficient
  // ===========================================================================

  assign line_read_enable  = c2_read;
  assign line_read_address = c2_line;

  pdwc_slice_gf_power u_power (
    .exponent (c2_disk),
    .power    (coefficient_c2)
  );

  // ===========================================================================
  // C3 and C4 registers
  // ===========================================================================

  logic        c3_valid;
  logic        c3_read;
  logic        c3_write;
  logic        c3_emit;
  logic        c3_alloc;
  logic [6:0]  c3_line;
  logic [1:0]  c3_out_kind;
  logic [29:0] c3_out_key;

  logic        c4_valid;
  logic        c4_read;
  logic        c4_write;
  logic        c4_emit;
  logic        c4_alloc;
  logic [6:0]  c4_line;
  logic [1:0]  c4_out_kind;
  logic [29:0] c4_out_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
      c3_read  <= 1'b0;
      c3_write <= 1'b0;
      c3_emit  <= 1'b0;
      c4_valid <= 1'b0;
      c4_read  <= 1'b0;
      c4_write <= 1'b0;
      c4_emit  <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
      c3_read  <= c2_read;
      c3_write <= c2_write;
      c3_emit  <= c2_emit;
      c4_valid <= c3_valid;
      c4_read  <= c3_read;
      c4_write <= c3_write;
      c4_emit  <= c3_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      c3_alloc    <= c2_alloc;
      c3_line     <= c2_line;
      c3_out_kind <= c2_out_kind;
      c3_out_key  <= c2_out_key;
    end
    if (c3_valid) begin
      c4_alloc    <= c3_alloc;
      c4_line     <= c3_line;
      c4_out_kind <= c3_out_kind;
      c4_out_key  <= c3_out_key;
    end
  end

  // ===========================================================================
  // C3: bypass select
  // ===========================================================================

  // The C4 command read the macro at the end of C2. The four writes after
  // that read are the C5, C6, W1 and W2 commands at C4, and the C6 register
  // and the last three writes once it reaches C5. The newest match wins. The
  // select is decoded a stage early, while those writes are at C4, C5, C6 and
  // W1, so that every lane takes it from a register.
  logic        c5_valid;
  logic        c5_read;
  logic        c5_write;
  logic        c5_emit;
  logic        c5_alloc;
  logic [6:0]  c5_line;
  logic [1:0]  c5_out_kind;
  logic [29:0] c5_out_key;
  logic        c5_select_stored;
  logic        c5_bypass_single;
  logic        c5_bypass_double;

  logic        c6_write;
  logic [6:0]  c6_line;
  logic [1:0]  c6_inject;
  logic        w1_valid;
  logic [6:0]  w1_line;
  logic [1:0]  w1_inject;
  logic [1:0]  w2_inject;

  logic        match_c4;
  logic        match_c5;
  logic        match_c6;
  logic        match_w1;
  logic [4:0]  select_c3;

  assign match_c4 = c4_write && c4_line == c3_line;
  assign match_c5 = c5_write && c5_line == c3_line;
  assign match_c6 = c6_write && c6_line == c3_line;
  assign match_w1 = w1_valid && w1_line == c3_line;

  always_comb begin
    select_c3 = 5'b00000;
    if (c3_read) begin
      if (match_c4) begin
        select_c3 = 5'b00010;
      end else if (match_c5) begin
        select_c3 = 5'b00100;
      end else if (match_c6) begin
        select_c3 = 5'b01000;
      end else if (match_w1) begin
        select_c3 = 5'b10000;
      end else begin
        select_c3 = 5'b00001;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_c4 <= 5'b00000;
      keep_c4   <= 1'b0;
    end else begin
      select_c4 <= select_c3;
      keep_c4   <= c3_write && !c3_alloc;
    end
  end

  // ===========================================================================
  // C4: injected errors of the bypassed line
  // ===========================================================================

  logic [1:0]  c5_inject;
  logic [1:0]  bypass_inject;

  assign bypass_inject = ({2{select_c4[1]}} & c5_inject)
                       | ({2{select_c4[2]}} & c6_inject)
                       | ({2{select_c4[3]}} & w1_inject)
                       | ({2{select_c4[4]}} & w2_inject);

  assign write_c4 = c4_write;
  assign emit_c4  = c4_emit;

  // ===========================================================================
  // C5 register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c5_valid         <= 1'b0;
      c5_read          <= 1'b0;
      c5_write         <= 1'b0;
      c5_emit          <= 1'b0;
      c5_select_stored <= 1'b0;
      c5_bypass_single <= 1'b0;
      c5_bypass_double <= 1'b0;
    end else begin
      c5_valid         <= c4_valid;
      c5_read          <= c4_read;
      c5_write         <= c4_write;
      c5_emit          <= c4_emit;
      c5_select_stored <= select_c4[0];
      c5_bypass_single <= bypass_inject == 2'b01;
      c5_bypass_double <= bypass_inject[1];
    end
  end

  always_ff @(posedge clk) begin
    if (c4_valid) begin
      c5_alloc    <= c4_alloc;
      c5_line     <= c4_line;
      c5_out_kind <= c4_out_kind;
      c5_out_key  <= c4_out_key;
    end
  end

  assign flip_c5 = {2{c5_bypass_double}};

  // ===========================================================================
  // C5: line status
  // ===========================================================================

  // Status bits of each line: [0] corrected, [1] uncorrectable. They are read
  // and written at C5 only, so the commands see them in order.
  logic [1:0] line_state [128];
  logic       found_single;
  logic       found_double;
  logic [1:0] status;

  assign found_single = (c5_select_stored && lanes_single) || c5_bypass_single;
  assign found_double = (c5_select_stored && lanes_double) || c5_bypass_double;
  assign status       = line_state[c5_line] | {found_double, found_single};

  // an allocation starts a clean line, a lookup or flush takes it away
  always_ff @(posedge clk) begin
    if (c5_read || (c5_write && c5_alloc)) begin
      line_state[c5_line] <= (c5_write && !c5_alloc) ? status : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_corrected     <= 1'b0;
      sts_uncorrectable <= 1'b0;
    end else begin
      sts_corrected     <= c5_read && found_single;
      sts_uncorrectable <= c5_read && found_double;
    end
  end

  assign line_push   = c5_emit;
  assign line_kind   = c5_out_kind;
  assign line_key    = c5_out_key;
  assign line_status = c5_read ? status : 2'b00;

  // ===========================================================================
  // Error injection
  // ===========================================================================

  // [0] flip bit 0, [1] flip bits 0 and 1, on the next line write
  logic inject_single_armed;
  logic inject_double_armed;

  assign c5_inject[1] = c5_write && inject_double_armed;
  assign c5_inject[0] = c5_write && inject_single_armed && !inject_double_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_single_armed <= 1'b0;
      inject_double_armed <= 1'b0;
    end else begin
      inject_single_armed <= (inject_single_armed && !c5_write) || cfg_inject_single;
      inject_double_armed <= (inject_double_armed && !c5_write) || cfg_inject_double;
    end
  end

  // ===========================================================================
  // C6 write and write history
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c6_write  <= 1'b0;
      c6_inject <= 2'b00;
      w1_valid  <= 1'b0;
      w1_inject <= 2'b00;
      w2_inject <= 2'b00;
    end else begin
      c6_write  <= c5_write;
      c6_inject <= c5_inject;
      w1_valid  <= c6_write;
      w1_inject <= c6_inject;
      w2_inject <= w1_inject;
    end
  end

  always_ff @(posedge clk) begin
    if (c5_write) begin
      c6_line <= c5_line;
    end
    if (c6_write) begin
      w1_line <= c6_line;
    end
  end

  assign line_write_enable  = c6_write;
  assign line_write_address = c6_line;
  assign flip_c6            = {c6_inject[1], |c6_inject};

  assign busy = c3_valid || c4_valid || c5_valid || c6_write;

endmodule
