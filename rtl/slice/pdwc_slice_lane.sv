// ---------------------------------------------------------------------------
// pdwc_slice_lane.sv    Data lane: scaling, check, fold and write
// ---------------------------------------------------------------------------

module pdwc_slice_lane #(
  parameter int WORDS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // command data at the pin edge
  input  logic                command_load,
  input  logic [64*WORDS-1:0] command_data,

  // stage controls, registered in the lane
  input  logic                pop_next,
  input  logic                read_c2,
  input  logic [7:0]          coefficient_c2,
  input  logic [4:0]          select_c4,
  input  logic                keep_c4,
  input  logic                write_c4,
  input  logic                emit_c4,

  // error injection on bits 1:0 of the first P word
  input  logic [1:0]          flip_c5,
  input  logic [1:0]          flip_c6,

  // line out
  input  logic                out_credit,
  output logic [64*WORDS-1:0] out_p,
  output logic [64*WORDS-1:0] out_q,

  // line macros
  input  logic [64*WORDS-1:0] read_p,
  input  logic [64*WORDS-1:0] read_q,
  input  logic [8*WORDS-1:0]  read_check_p,
  input  logic [8*WORDS-1:0]  read_check_q,
  output logic [64*WORDS-1:0] write_p,
  output logic [64*WORDS-1:0] write_q,
  output logic [8*WORDS-1:0]  write_check_p,
  output logic [8*WORDS-1:0]  write_check_q,

  // errors of the C5 line
  output logic                error_single,
  output logic                error_double
);

  localparam int BITS = 64 * WORDS;

  // ===========================================================================
  // Lane copies of the stage controls
  // ===========================================================================

  logic       command_delta;
  logic       pop_c2;
  logic       delta_c3;
  logic       read_c3;
  logic       delta_c4;
  logic       read_c4;
  logic [4:0] select_c5;
  logic       keep_c5;
  logic       write_c5;
  logic       emit_c5;
  logic       write_c6;
  logic       history_valid_w1;
  logic       history_valid_w2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_delta    <= 1'b0;
      pop_c2           <= 1'b0;
      delta_c3         <= 1'b0;
      read_c3          <= 1'b0;
      delta_c4         <= 1'b0;
      read_c4          <= 1'b0;
      select_c5        <= '0;
      keep_c5          <= 1'b0;
      write_c5         <= 1'b0;
      emit_c5          <= 1'b0;
      write_c6         <= 1'b0;
      history_valid_w1 <= 1'b0;
      history_valid_w2 <= 1'b0;
    end else begin
      command_delta    <= command_load;
      pop_c2           <= pop_next;
      delta_c3         <= pop_c2;
      read_c3          <= read_c2;
      delta_c4         <= delta_c3;
      read_c4          <= read_c3;
      select_c5        <= select_c4;
      keep_c5          <= keep_c4;
      write_c5         <= write_c4;
      emit_c5          <= emit_c4;
      write_c6         <= write_c5;
      history_valid_w1 <= write_c6;
      history_valid_w2 <= history_valid_w1;
    end
  end

  // ===========================================================================
  // Command data and delta queue
  // ===========================================================================

  logic [BITS-1:0] command_held;
  logic [BITS-1:0] delta_head;

  // The input register is not clock-gated, so that it takes the clock at the
  // time that the port budgets assume.
  always_ff @(posedge clk) begin
    if (command_load) begin
      command_held <= command_data;
    end
  end

  // The data of a delta waits here until its command reaches C2. Nine entries
  // hold the eight credited commands and the one that a stall keeps in C1.
  pdwc_slice_fifo #(
    .WIDTH (BITS),
    .DEPTH (9)
  ) u_delta_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (command_delta),
    .push_data (command_held),
    .pop       (pop_c2),
    .head_data (delta_head)
  );

  // ===========================================================================
  // C3: Q scaling and line read register
  // ===========================================================================

  logic            delta_c3_clk;
  logic [BITS-1:0] delta_p_c3;
  logic [BITS-1:0] delta_q_c3;
  logic [7:0]      coefficient_c3;

  pdwc_clock_gate u_delta_c3_gate (
    .clk         (clk),
    .enable      (pop_c2),
    .test_enable (scan_en),
    .gated_clk   (delta_c3_clk)
  );

  always_ff @(posedge delta_c3_clk) begin
    delta_p_c3     <= delta_head;
    coefficient_c3 <= coefficient_c2;
  end

  pdwc_slice_gf_scale #(
    .BYTES (8 * WORDS)
  ) u_scale (
    .coefficient (coefficient_c3),
    .data_in     (delta_p_c3),
    .data_out    (delta_q_c3)
  );

  logic               delta_c4_clk;
  logic               read_c4_clk;
  logic [BITS-1:0]    delta_p_c4;
  logic [BITS-1:0]    delta_q_c4;
  logic [BITS-1:0]    stored_p_c4;
  logic [BITS-1:0]    stored_q_c4;
  logic [8*WORDS-1:0] stored_check_p_c4;
  logic [8*WORDS-1:0] stored_check_q_c4;

  pdwc_clock_gate u_delta_c4_gate (
    .clk         (clk),
    .enable      (delta_c3),
    .test_enable (scan_en),
    .gated_clk   (delta_c4_clk)
  );

  always_ff @(posedge delta_c4_clk) begin
    delta_p_c4 <= delta_p_c3;
    delta_q_c4 <= delta_q_c3;
  end

  pdwc_clock_gate u_read_c4_gate (
    .clk         (clk),
    .enable      (read_c3),
    .test_enable (scan_en),
    .gated_clk   (read_c4_clk)
  );

  always_ff @(posedge read_c4_clk) begin
    stored_p_c4       <= read_p;
    stored_q_c4       <= read_q;
    stored_check_p_c4 <= read_check_p;
    stored_check_q_c4 <= read_check_q;
  end

  // ===========================================================================
  // C4: check and correction
  // ===========================================================================

  logic [BITS-1:0]  corrected_p_c4;
  logic [BITS-1:0]  corrected_q_c4;
  logic [WORDS-1:0] single_p;
  logic [WORDS-1:0] single_q;
  logic [WORDS-1:0] double_p;
  logic [WORDS-1:0] double_q;

  for (genvar word = 0; word < WORDS; word++) begin : gen_check
    pdwc_slice_ecc_check u_check_p (
      .data         (stored_p_c4[64*word +: 64]),
      .check        (stored_check_p_c4[8*word +: 8]),
      .corrected    (corrected_p_c4[64*word +: 64]),
      .error_single (single_p[word]),
      .error_double (double_p[word])
    );

    pdwc_slice_ecc_check u_check_q (
      .data         (stored_q_c4[64*word +: 64]),
      .check        (stored_check_q_c4[8*word +: 8]),
      .corrected    (corrected_q_c4[64*word +: 64]),
      .error_single (single_q[word]),
      .error_double (double_q[word])
    );
  end

  logic            delta_c5_clk;
  logic            read_c5_clk;
  logic [BITS-1:0] delta_p_c5;
  logic [BITS-1:0] delta_q_c5;
  logic [BITS-1:0] stored_p_c5;
  logic [BITS-1:0] stored_q_c5;

  pdwc_clock_gate u_delta_c5_gate (
    .clk         (clk),
    .enable      (delta_c4),
    .test_enable (scan_en),
    .gated_clk   (delta_c5_clk)
  );

  always_ff @(posedge delta_c5_clk) begin
    delta_p_c5 <= delta_p_c4;
    delta_q_c5 <= delta_q_c4;
  end

  pdwc_clock_gate u_read_c5_gate (
    .clk         (clk),
    .enable      (read_c4),
    .test_enable (scan_en),
    .gated_clk   (read_c5_clk)
  );

  // The flags are qualified by the select of the line at C5.
  always_ff @(posedge read_c5_clk) begin
    stored_p_c5  <= corrected_p_c4;
    stored_q_c5  <= corrected_q_c4;
    error_single <= (|single_p) | (|single_q);
    error_double <= (|double_p) | (|double_q);
  end

  // ===========================================================================
  // C5: fold with the bypass of the four newest writes
  // ===========================================================================

  logic [BITS-1:0] line_p_c6;
  logic [BITS-1:0] line_q_c6;
  logic [BITS-1:0] history_p_w1;
  logic [BITS-1:0] history_q_w1;
  logic [BITS-1:0] history_p_w2;
  logic [BITS-1:0] history_q_w2;
  logic [BITS-1:0] history_p_w3;
  logic [BITS-1:0] history_q_w3;
  logic [BITS-1:0] base_p;
  logic [BITS-1:0] base_q;
  logic [BITS-1:0] old_p;
  logic [BITS-1:0] old_q;
  logic [BITS-1:0] new_p;
  logic [BITS-1:0] new_q;

  // one-hot select, none for a zero line
  assign base_p = ({BITS{select_c5[0]}} & stored_p_c5)
                | ({BITS{select_c5[1]}} & line_p_c6)
                | ({BITS{select_c5[2]}} & history_p_w1)
                | ({BITS{select_c5[3]}} & history_p_w2)
                | ({BITS{select_c5[4]}} & history_p_w3);

  assign base_q = ({BITS{select_c5[0]}} & stored_q_c5)
                | ({BITS{select_c5[1]}} & line_q_c6)
                | ({BITS{select_c5[2]}} & history_q_w1)
                | ({BITS{select_c5[3]}} & history_q_w2)
                | ({BITS{select_c5[4]}} & history_q_w3);

  // A bypassed line that was written with a double-bit error is used as the
  // macro would have returned it.
  assign old_p = base_p ^ BITS'(flip_c5);
  assign old_q = base_q;

  assign new_p = ({BITS{keep_c5}} & old_p) ^ delta_p_c5;
  assign new_q = ({BITS{keep_c5}} & old_q) ^ delta_q_c5;

  // check bytes of the new line
  logic [8*WORDS-1:0] check_p_c5;
  logic [8*WORDS-1:0] check_q_c5;

  for (genvar word = 0; word < WORDS; word++) begin : gen_encode
    pdwc_slice_ecc_encode u_encode_p (
      .data  (new_p[64*word +: 64]),
      .check (check_p_c5[8*word +: 8])
    );

    pdwc_slice_ecc_encode u_encode_q (
      .data  (new_q[64*word +: 64]),
      .check (check_q_c5[8*word +: 8])
    );
  end

  // ===========================================================================
  // C6: line register and write history
  // ===========================================================================

  logic line_c6_clk;
  logic history_w1_clk;
  logic history_w2_clk;
  logic history_w3_clk;

  pdwc_clock_gate u_line_c6_gate (
    .clk         (clk),
    .enable      (write_c5),
    .test_enable (scan_en),
    .gated_clk   (line_c6_clk)
  );

  always_ff @(posedge line_c6_clk) begin
    line_p_c6     <= new_p;
    line_q_c6     <= new_q;
    write_check_p <= check_p_c5;
    write_check_q <= check_q_c5;
  end

  // injected errors are stored, the check bytes cover the true data
  assign write_p = line_p_c6 ^ BITS'(flip_c6);
  assign write_q = line_q_c6;

  pdwc_clock_gate u_history_w1_gate (
    .clk         (clk),
    .enable      (write_c6),
    .test_enable (scan_en),
    .gated_clk   (history_w1_clk)
  );

  always_ff @(posedge history_w1_clk) begin
    history_p_w1 <= line_p_c6;
    history_q_w1 <= line_q_c6;
  end

  pdwc_clock_gate u_history_w2_gate (
    .clk         (clk),
    .enable      (history_valid_w1),
    .test_enable (scan_en),
    .gated_clk   (history_w2_clk)
  );

  always_ff @(posedge history_w2_clk) begin
    history_p_w2 <= history_p_w1;
    history_q_w2 <= history_q_w1;
  end

  pdwc_clock_gate u_history_w3_gate (
    .clk         (clk),
    .enable      (history_valid_w2),
    .test_enable (scan_en),
    .gated_clk   (history_w3_clk)
  );

  always_ff @(posedge history_w3_clk) begin
    history_p_w3 <= history_p_w2;
    history_q_w3 <= history_q_w2;
  end

  // ===========================================================================
  // Line-out queue and output register
  // ===========================================================================

  logic [3:0]        lines_held;
  logic              line_ready;
  logic              line_grant;
  logic [2*BITS-1:0] line_head;

  // Each lane counts its own queue, so that a grant on the pin meets only a
  // local register before the output enables. The grant selects the next
  // count last, because it arrives late from the port.
  logic [3:0] lines_kept;
  logic [3:0] lines_popped;
  logic       ready_kept;
  logic       ready_popped;

  assign line_grant   = out_credit && line_ready;
  assign lines_kept   = lines_held + 4'(emit_c5);
  assign lines_popped = lines_kept - 4'd1;
  assign ready_kept   = lines_held != 4'd0 || emit_c5;
  assign ready_popped = lines_held > 4'd1 || (lines_held == 4'd1 && emit_c5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_held <= 4'd0;
      line_ready <= 1'b0;
    end else begin
      lines_held <= line_grant ? lines_popped : lines_kept;
      line_ready <= line_grant ? ready_popped : ready_kept;
    end
  end

  pdwc_slice_fifo #(
    .WIDTH (2 * BITS),
    .DEPTH (8)
  ) u_line_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (emit_c5),
    .push_data ({old_q, old_p}),
    .pop       (line_grant),
    .head_data (line_head)
  );

  // The output register is not clock-gated, so that it takes the clock at
  // the time that the port budgets assume.
  always_ff @(posedge clk) begin
    if (line_grant) begin
      out_p <= line_head[BITS-1:0];
      out_q <= line_head[2*BITS-1:BITS];
    end
  end

endmodule
