// ---------------------------------------------------------------------------
// pdwc_slice.sv    Slice partition of the parity-delta write cache
// ---------------------------------------------------------------------------

module pdwc_slice #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // commands
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_kind,
  input  logic [29:0]  cmd_key,
  input  logic [7:0]   cmd_disk,
  input  logic [511:0] cmd_data,
  output logic         cmd_credit,

  // line out
  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic [29:0]  out_key,
  output logic [2:0]   out_status,
  output logic [511:0] out_p,
  output logic [511:0] out_q,
  input  logic         out_credit,

  // status and error injection
  output logic [3:0]   sts_lines,
  output logic         sts_idle,
  output logic         sts_corrected,
  output logic         sts_uncorrectable,
  input  logic         cfg_inject_single,
  input  logic         cfg_inject_double,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // LANES is 8 or 4. A lane holds 8 / LANES words of P and of Q.
  localparam int WORDS = 8 / LANES;
  localparam int BITS  = 64 * WORDS;

  // chains are stitched after synthesis
  assign scan_out = 8'h00;

  // ===========================================================================
  // Reset register at the pin edge
  // ===========================================================================

  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // ===========================================================================
  // C0: command register, queue and lookup slot
  // ===========================================================================

  logic        command_load;
  logic        advance;
  logic        next_valid;
  logic [1:0]  next_kind;
  logic [29:0] next_key;
  logic [4:0]  next_set;
  logic [7:0]  next_disk;
  logic        command_busy;

  pdwc_slice_command u_command (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cmd_valid    (cmd_valid),
    .cmd_kind     (cmd_kind),
    .cmd_key      (cmd_key),
    .cmd_disk     (cmd_disk),
    .cmd_credit   (cmd_credit),
    .command_load (command_load),
    .advance      (advance),
    .next_valid   (next_valid),
    .next_kind    (next_kind),
    .next_key     (next_key),
    .next_set     (next_set),
    .next_disk    (next_disk),
    .busy         (command_busy)
  );

  // ===========================================================================
  // C1: tag stage
  // ===========================================================================

  logic        tag_read_enable;
  logic [4:0]  tag_read_address;
  logic [45:0] tag_read_low;
  logic [45:0] tag_read_high;
  logic        tag_write_low;
  logic        tag_write_high;
  logic [4:0]  tag_write_address;
  logic [45:0] tag_write_data;
  logic [45:0] tag_write_mask;
  logic        line_grant;
  logic        pop_next;
  logic        c2_valid;
  logic [6:0]  c2_line;
  logic        c2_read;
  logic        c2_write;
  logic        c2_alloc;
  logic        c2_emit;
  logic [1:0]  c2_out_kind;
  logic [29:0] c2_out_key;
  logic [7:0]  c2_disk;
  logic        tag_busy;

  pdwc_slice_tag u_tag_stage (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .next_valid        (next_valid),
    .next_kind         (next_kind),
    .next_key          (next_key),
    .next_set          (next_set),
    .next_disk         (next_disk),
    .advance           (advance),
    .tag_read_enable   (tag_read_enable),
    .tag_read_address  (tag_read_address),
    .tag_read_low      (tag_read_low),
    .tag_read_high     (tag_read_high),
    .tag_write_low     (tag_write_low),
    .tag_write_high    (tag_write_high),
    .tag_write_address (tag_write_address),
    .tag_write_data    (tag_write_data),
    .tag_write_mask    (tag_write_mask),
    .line_grant        (line_grant),
    .pop_next          (pop_next),
    .c2_valid          (c2_valid),
    .c2_line           (c2_line),
    .c2_read           (c2_read),
    .c2_write          (c2_write),
    .c2_alloc          (c2_alloc),
    .c2_emit           (c2_emit),
    .c2_out_kind       (c2_out_kind),
    .c2_out_key        (c2_out_key),
    .c2_disk           (c2_disk),
    .busy              (tag_busy)
  );

  pdwc_mem_tag u_tag0 (
    .clk           (clk),
    .read_enable   (tag_read_enable),
    .read_address  (tag_read_address),
    .read_data     (tag_read_low),
    .write_enable  (tag_write_low),
    .write_address (tag_write_address),
    .write_data    (tag_write_data),
    .write_mask    (tag_write_mask)
  );

  pdwc_mem_tag u_tag1 (
    .clk           (clk),
    .read_enable   (tag_read_enable),
    .read_address  (tag_read_address),
    .read_data     (tag_read_high),
    .write_enable  (tag_write_high),
    .write_address (tag_write_address),
    .write_data    (tag_write_data),
    .write_mask    (tag_write_mask)
  );

  // ===========================================================================
  // C2 to C6: pipeline control
  // ===========================================================================

  logic             line_read_enable;
  logic [6:0]       line_read_address;
  logic             line_write_enable;
  logic [6:0]       line_write_address;
  logic [7:0]       coefficient_c2;
  logic [4:0]       select_c4;
  logic             keep_c4;
  logic             write_c4;
  logic             emit_c4;
  logic [1:0]       flip_c5;
  logic [1:0]       flip_c6;
  logic [LANES-1:0] lane_single;
  logic [LANES-1:0] lane_double;
  logic             line_push;
  logic [1:0]       line_kind;
  logic [29:0]      line_key;
  logic [1:0]       line_status;
  logic             pipeline_busy;

  pdwc_slice_pipeline u_pipeline (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .c2_valid           (c2_valid),
    .c2_line            (c2_line),
    .c2_read            (c2_read),
    .c2_write           (c2_write),
    .c2_alloc           (c2_alloc),
    .c2_emit            (c2_emit),
    .c2_out_kind        (c2_out_kind),
    .c2_out_key         (c2_out_key),
    .c2_disk            (c2_disk),
    .line_read_enable   (line_read_enable),
    .line_read_address  (line_read_address),
    .line_write_enable  (line_write_enable),
    .line_write_address (line_write_address),
    .coefficient_c2     (coefficient_c2),
    .select_c4          (select_c4),
    .keep_c4            (keep_c4),
    .write_c4           (write_c4),
    .emit_c4            (emit_c4),
    .flip_c5            (flip_c5),
    .flip_c6            (flip_c6),
    .lanes_single       (|lane_single),
    .lanes_double       (|lane_double),
    .cfg_inject_single  (cfg_inject_single),
    .cfg_inject_double  (cfg_inject_double),
    .sts_corrected      (sts_corrected),
    .sts_uncorrectable  (sts_uncorrectable),
    .line_push          (line_push),
    .line_kind          (line_kind),
    .line_key           (line_key),
    .line_status        (line_status),
    .busy               (pipeline_busy)
  );

  // ===========================================================================
  // Line-out queue
  // ===========================================================================

  pdwc_slice_lineout u_lineout (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .line_push   (line_push),
    .line_kind   (line_kind),
    .line_key    (line_key),
    .line_status (line_status),
    .out_credit  (out_credit),
    .line_grant  (line_grant),
    .out_valid   (out_valid),
    .out_kind    (out_kind),
    .out_key     (out_key),
    .out_status  (out_status),
    .sts_lines   (sts_lines)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sts_idle <= 1'b0;
    end else begin
      sts_idle <= !command_busy && !tag_busy && !pipeline_busy && sts_lines == 4'd0;
    end
  end

  // ===========================================================================
  // Lanes
  // ===========================================================================

  logic [511:0] read_p;
  logic [511:0] read_q;
  logic [63:0]  read_check_p;
  logic [63:0]  read_check_q;
  logic [511:0] write_p;
  logic [511:0] write_q;
  logic [63:0]  write_check_p;
  logic [63:0]  write_check_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    // injected errors go to bits 1:0 of P word 0
    localparam bit FIRST = lane == 0;

    pdwc_slice_lane #(
      .WORDS (WORDS)
    ) u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .command_load   (command_load),
      .command_data   (cmd_data[BITS*lane +: BITS]),
      .pop_next       (pop_next),
      .read_c2        (c2_read),
      .coefficient_c2 (coefficient_c2),
      .select_c4      (select_c4),
      .keep_c4        (keep_c4),
      .write_c4       (write_c4),
      .emit_c4        (emit_c4),
      .flip_c5        (FIRST ? flip_c5 : 2'b00),
      .flip_c6        (FIRST ? flip_c6 : 2'b00),
      .out_credit     (out_credit),
      .out_p          (out_p[BITS*lane +: BITS]),
      .out_q          (out_q[BITS*lane +: BITS]),
      .read_p         (read_p[BITS*lane +: BITS]),
      .read_q         (read_q[BITS*lane +: BITS]),
      .read_check_p   (read_check_p[8*WORDS*lane +: 8*WORDS]),
      .read_check_q   (read_check_q[8*WORDS*lane +: 8*WORDS]),
      .write_p        (write_p[BITS*lane +: BITS]),
      .write_q        (write_q[BITS*lane +: BITS]),
      .write_check_p  (write_check_p[8*WORDS*lane +: 8*WORDS]),
      .write_check_q  (write_check_q[8*WORDS*lane +: 8*WORDS]),
      .error_single   (lane_single[lane]),
      .error_double   (lane_double[lane])
    );
  end

  // ===========================================================================
  // Line macros at address {set, way}
  // ===========================================================================

  pdwc_mem_line u_line_p0 (
    .clk           (clk),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_data     (read_p[63:0]),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_data    (write_p[63:0])
  );

  pdwc_mem_line u_line_p1 (
    .clk           (clk),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_data     (read_p[127:64]),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_data    (write_p[127:64])
  );

  pdwc_mem_line u_line_p2 (
    .clk           (clk),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_data     (read_p[191:128]),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_data    (write_p[191:128])
  );

  pdwc_mem_line u_line_p3 (
    .clk           (clk),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_data     (read_p[255:192]),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_data    (write_p[255:192])
  );

  pdwc_mem_line u_line_p4 (
    .clk           (clk),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_data     (read_p[319:256]),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_data    (write_p[319:256])
  );

  pdwc_mem_line u_line_p5 (
    .clk           (clk),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_data     (read_p[383:320]),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_data    (write_p[383:320])
  );

  pdwc_mem_line u_line_p6 (
    .clk           (clk),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_data     (read_p[447:384]),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_data    (write_p[447:384])
  );

  pdwc_mem_line u_line_p7 (
    .clk           (clk),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_data     (read_p[511:448]),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_data    (write_p[511:448])
  );

  pdwc_mem_line u_line_q0 (
    .clk           (clk),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_data     (read_q[63:0]),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_data    (write_q[63:0])
  );

  pdwc_mem_line u_line_q1 (
    .clk           (clk),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_data     (read_q[127:64]),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_data    (write_q[127:64])
  );

  pdwc_mem_line u_line_q2 (
    .clk           (clk),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_data     (read_q[191:128]),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_data    (write_q[191:128])
  );

  pdwc_mem_line u_line_q3 (
    .clk           (clk),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_data     (read_q[255:192]),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_data    (write_q[255:192])
  );

  pdwc_mem_line u_line_q4 (
    .clk           (clk),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_data     (read_q[319:256]),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_data    (write_q[319:256])
  );

  pdwc_mem_line u_line_q5 (
    .clk           (clk),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_data     (read_q[383:320]),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_data    (write_q[383:320])
  );

  pdwc_mem_line u_line_q6 (
    .clk           (clk),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_data     (read_q[447:384]),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_data    (write_q[447:384])
  );

  pdwc_mem_line u_line_q7 (
    .clk           (clk),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_data     (read_q[511:448]),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_data    (write_q[511:448])
  );

  pdwc_mem_line u_line_check_p (
    .clk           (clk),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_data     (read_check_p),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_data    (write_check_p)
  );

  pdwc_mem_line u_line_check_q (
    .clk           (clk),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_data     (read_check_q),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_data    (write_check_q)
  );

endmodule
