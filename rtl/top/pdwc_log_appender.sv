// ---------------------------------------------------------------------------
// pdwc_log_appender.sv    Record numbering, staging and write port control
// ---------------------------------------------------------------------------

module pdwc_log_appender (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // evicted or flushed line, taken in the cycle it lands
  input  logic         record_valid,
  input  logic         line_flushed,
  input  logic [29:0]  line_key,
  input  logic [1:0]   line_status,

  // log registers
  input  logic         next_write,
  input  logic [30:0]  next_value,
  input  logic [30:0]  log_tail,
  input  logic [30:0]  log_size,
  output logic [30:0]  next_number,
  output logic         log_full,
  output logic         record_event,

  // log index
  output logic         index_request,
  output logic [11:0]  index_bucket,
  output logic [30:0]  index_number,
  output logic [1:0]   index_tag,
  input  logic         index_result_valid,
  input  logic [1:0]   index_result_tag,
  input  logic         index_prev_valid,
  input  logic [30:0]  index_prev_number,

  // staging memories, P half and Q half of one record at one address
  output logic         stage_enable,
  output logic         stage_write,
  output logic [5:0]   stage_address,
  output logic [6:0]   stage_count,

  // new parity from the merge unit
  input  logic         new_p_request,
  input  logic [63:0]  new_p_meta,
  output logic         new_p_pushed,
  input  logic         new_q_request,
  input  logic [63:0]  new_q_meta,
  output logic         new_q_pushed,

  // holding and write port data of both halves
  output logic [1:0]   hold_load,
  output logic [1:0]   hold_p_push,
  output logic [1:0]   hold_q_push,
  output logic         staged_p_push,
  output logic         staged_q_push,
  output logic         out_load,
  output logic         spare_load,
  output logic         spare_valid,

  // write port
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [63:0]  wr_meta
);

  localparam int STAGE_RECORDS = 64;

  localparam logic [1:0] SOURCE_HOLD0  = 2'd0;
  localparam logic [1:0] SOURCE_HOLD1  = 2'd1;
  localparam logic [1:0] SOURCE_STAGED = 2'd2;

  // ===========================================================================
  // Record numbers and log space
  // ===========================================================================

  logic        take;
  logic [30:0] next_q;
  logic        next_low_full;
  logic [30:0] used;

  assign take = record_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_q        <= 31'd0;
      next_low_full <= 1'b0;
      used          <= 31'd0;
      log_full      <= 1'b0;
      record_event  <= 1'b0;
    end else begin
      // the upper bits step on a registered flag that the lower 16 are all
      // ones, so no carry runs through all 31 bits
      if (next_write) begin
        next_q        <= next_value;
        next_low_full <= next_value[15:0] == 16'hFFFF;
      end else if (take) begin
        next_q[15:0]  <= next_q[15:0] + 16'd1;
        next_q[30:16] <= next_q[30:16] + 15'(next_low_full);
        next_low_full <= next_q[15:0] == 16'hFFFE;
      end
      used          <= next_q - log_tail;
      log_full      <= $signed({1'b0, log_size} - {1'b0, used}) < 32'sd256;
      record_event  <= take;
    end
  end

  assign next_number   = next_q;
  assign index_request = take;
  assign index_bucket  = line_key[17:6] ^ line_key[29:18];
  assign index_number  = next_q;

  // ===========================================================================
  // Destination: a holding register or staging
  // ===========================================================================

  logic [1:0] hold_valid;
  logic [1:0] hold_ready;
  logic       hold_older;
  logic       to_hold;
  logic       hold_slot;
  logic       to_stage;
  logic [5:0] stage_write_pointer;
  logic [5:0] stage_read_pointer;
  logic [6:0] stage_count_q;

  assign to_hold   = take && hold_valid != 2'b11;
  assign hold_slot = hold_valid[0];
  assign to_stage  = take && hold_valid == 2'b11;

  // The index returns each record's previous record with the destination
  // given here, a holding register or the next staged record.
  assign index_tag = {to_hold, hold_slot};

  logic [1:0] hold_result;
  logic       stage_result;

  assign hold_result[0] = index_result_valid && index_result_tag == 2'b10;
  assign hold_result[1] = index_result_valid && index_result_tag == 2'b11;
  assign stage_result   = index_result_valid && !index_result_tag[1];

  // ===========================================================================
  // Holding registers
  // ===========================================================================

  logic [1:0][29:0]   hold_key;
  logic [1:0][2:0]    hold_status;
  logic [1:0][30:0]   hold_number;
  logic [1:0]         hold_prev_valid;
  logic [1:0][30:0]   hold_prev;
  logic [1:0]         hold_eligible;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_hold
    logic hold_clk;

    assign hold_load[slot] = to_hold && hold_slot == 1'(slot);

    // the P half may go once the index result is in the metadata stage,
    // so that the Q half finds it written in the next cycle
    assign hold_eligible[slot] = hold_valid[slot] && (hold_ready[slot] || hold_result[slot]);

    pdwc_clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    logic [29:0]  key_q;
    logic [2:0]   status_q;
    logic [30:0]  number_q;
    logic         prev_valid_q;
    logic [30:0]  prev_q;

    always_ff @(posedge hold_clk) begin
      key_q    <= line_key;
      status_q <= {line_flushed, line_status};
      number_q <= next_q;
    end

    always_ff @(posedge clk) begin
      if (hold_result[slot]) begin
        prev_valid_q <= index_prev_valid;
        prev_q       <= index_prev_number;
      end
    end

    assign hold_key[slot]        = key_q;
    assign hold_status[slot]     = status_q;
    assign hold_number[slot]     = number_q;
    assign hold_prev_valid[slot] = prev_valid_q;
    assign hold_prev[slot]       = prev_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[slot] <= 1'b0;
        hold_ready[slot] <= 1'b0;
      end else begin
        if (hold_load[slot]) begin
          hold_valid[slot] <= 1'b1;
          hold_ready[slot] <= 1'b0;
        end else if (hold_q_push[slot]) begin
          hold_valid[slot] <= 1'b0;
          hold_ready[slot] <= 1'b0;
        end else if (hold_result[slot]) begin
          hold_ready[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_older <= 1'b0;
    end else if (to_hold && !hold_valid[!hold_slot]) begin
      hold_older <= hold_slot;
    end else if (hold_q_push[hold_older]) begin
      hold_older <= !hold_older;
    end
  end

  // ===========================================================================
  // Staging
  // ===========================================================================

  logic [STAGE_RECORDS-1:0]         stage_done;
  logic [STAGE_RECORDS-1:0]         stage_read_select;
  logic [STAGE_RECORDS-1:0]         stage_write_select;
  logic [STAGE_RECORDS-1:0]         stage_result_select;
  logic [95:0]                      stage_head_meta;
  logic                             stage_head_done;
  logic [STAGE_RECORDS-1:0][95:0]   stage_meta;
  logic                             stage_read;
  logic                             staged_valid;
  logic [95:0]                      staged_meta;

  // The key, status and number are kept as the record is staged, and its
  // previous record when the index returns it.
  for (genvar slot = 0; slot < STAGE_RECORDS; slot++) begin : gen_stage_meta
    logic        line_clk;
    logic        result_clk;
    logic [63:0] line_q;
    logic [31:0] result_q;

    pdwc_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (to_stage && stage_write_select[slot]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    pdwc_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (stage_result && stage_result_select[slot]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge line_clk) begin
      line_q <= {line_key, line_flushed, line_status, next_q};
    end

    always_ff @(posedge result_clk) begin
      result_q <= {index_prev_valid, index_prev_number};
    end

    assign stage_meta[slot] = {line_q, result_q};
  end

  // A staged record is read whole into the memories' output registers, which
  // hold it until both halves are on their way, writes notwithstanding. The
  // next record may be read in the cycle in which the Q half leaves.
  // a one-hot copy of the read pointer selects the head metadata
  always_comb begin
    stage_head_meta = '0;
    for (int slot = 0; slot < STAGE_RECORDS; slot++) begin
      stage_head_meta = stage_head_meta | (stage_meta[slot] & {96{stage_read_select[slot]}});
    end
  end

  assign stage_head_done = (stage_done & stage_read_select) != '0;

  assign stage_read = stage_count_q != 7'd0 && stage_head_done
                   && (!staged_valid || staged_q_push) && !to_stage;

  assign stage_enable  = to_stage || stage_read;
  assign stage_write   = to_stage;
  assign stage_address = to_stage ? stage_write_pointer : stage_read_pointer;
  assign stage_count   = stage_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write_pointer <= 6'd0;
      stage_read_pointer  <= 6'd0;
      stage_read_select   <= STAGE_RECORDS'(1);
      stage_write_select  <= STAGE_RECORDS'(1);
      stage_result_select <= STAGE_RECORDS'(1);
      stage_count_q       <= 7'd0;
      stage_done          <= '0;
      staged_valid        <= 1'b0;
    end else begin
      if (to_stage) begin
        stage_write_pointer <= stage_write_pointer + 6'd1;
        stage_write_select  <= {stage_write_select[STAGE_RECORDS-2:0], stage_write_select[STAGE_RECORDS-1]};
      end
      if (stage_result) begin
        stage_result_select <= {stage_result_select[STAGE_RECORDS-2:0], stage_result_select[STAGE_RECORDS-1]};
      end
      if (stage_read) begin
        stage_read_pointer <= stage_read_pointer + 6'd1;
        stage_read_select  <= {stage_read_select[STAGE_RECORDS-2:0], stage_read_select[STAGE_RECORDS-1]};
      end
      if (to_stage) begin
        stage_count_q <= stage_count_q + 7'd1;
      end else if (stage_read) begin
        stage_count_q <= stage_count_q - 7'd1;
      end
      for (int slot = 0; slot < STAGE_RECORDS; slot++) begin
        if (stage_result && stage_result_select[slot]) begin
          stage_done[slot] <= 1'b1;
        end else if (stage_read && stage_read_select[slot]) begin
          stage_done[slot] <= 1'b0;
        end
      end
      if (stage_read) begin
        staged_valid <= 1'b1;
      end else if (staged_q_push) begin
        staged_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_read) begin
      staged_meta <= stage_head_meta;
    end
  end

  // ===========================================================================
  // Write port arbiter
  // ===========================================================================

  // New parity goes ahead of records, but never between the two halves of a
  // record.
  logic       port_space;
  logic       q_follow;
  logic [1:0] q_source;
  logic       hold_pick;
  logic       push;

  logic        out_valid_q;

  assign port_space = !spare_valid;
  assign hold_pick  = hold_eligible[hold_older] ? hold_older : !hold_older;

  always_comb begin
    new_p_pushed  = 1'b0;
    new_q_pushed  = 1'b0;
    hold_p_push   = 2'b00;
    hold_q_push   = 2'b00;
    staged_p_push = 1'b0;
    staged_q_push = 1'b0;
    if (port_space) begin
      if (q_follow) begin
        hold_q_push[0] = q_source == SOURCE_HOLD0;
        hold_q_push[1] = q_source == SOURCE_HOLD1;
        staged_q_push  = q_source == SOURCE_STAGED;
      end else if (new_p_request) begin
        new_p_pushed = 1'b1;
      end else if (new_q_request) begin
        new_q_pushed = 1'b1;
      end else if (hold_eligible != 2'b00) begin
        hold_p_push[hold_pick] = 1'b1;
      end else if (staged_valid) begin
        staged_p_push = 1'b1;
      end
    end
  end

  assign push = new_p_pushed || new_q_pushed || hold_p_push != 2'b00 || hold_q_push != 2'b00
             || staged_p_push || staged_q_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_follow <= 1'b0;
      q_source <= SOURCE_HOLD0;
    end else if (push) begin
      q_follow <= hold_p_push != 2'b00 || staged_p_push;
      q_source <= staged_p_push  ? SOURCE_STAGED
                : hold_p_push[1] ? SOURCE_HOLD1 : SOURCE_HOLD0;
    end
  end

  // key and fields of the beat to push, its data in both halves
  logic [63:0]  push_meta;

  function automatic logic [63:0] p_half_meta(input logic [29:0] key, input logic [30:0] number);
    return {1'b0, number, key, 2'd0};
  endfunction

  function automatic logic [63:0] q_half_meta(input logic [2:0] status, input logic prev_valid,
                                               input logic [30:0] prev);
    return {27'd0, status, prev_valid, prev, 2'd1};
  endfunction

  always_comb begin
    push_meta = (new_p_meta & {64{new_p_pushed}})
              | (new_q_meta & {64{new_q_pushed}})
              | (p_half_meta(staged_meta[95:66], staged_meta[62:32]) & {64{staged_p_push}})
              | (q_half_meta(staged_meta[65:63], staged_meta[31], staged_meta[30:0]) & {64{staged_q_push}});
    for (int slot = 0; slot < 2; slot++) begin
      push_meta = push_meta
                | (p_half_meta(hold_key[slot], hold_number[slot]) & {64{hold_p_push[slot]}})
                | (q_half_meta(hold_status[slot], hold_prev_valid[slot], hold_prev[slot])
                   & {64{hold_q_push[slot]}});
    end
  end

  // ===========================================================================
  // Write port registers
  // ===========================================================================

  // The output register drives the port and a spare register takes a beat
  // pushed while the port holds. wr_ready only enables the two registers.
  logic         pop;
  logic         out_clk;
  logic         spare_clk;
  logic [63:0]  out_meta;
  logic [63:0]  spare_meta;

  assign pop        = out_valid_q && wr_ready;
  assign out_load   = (!out_valid_q || pop) && (spare_valid || push);
  assign spare_load = push && out_valid_q && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!out_valid_q || pop) begin
        out_valid_q <= spare_valid || push;
        spare_valid <= 1'b0;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  pdwc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  pdwc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_meta <= spare_valid ? spare_meta : push_meta;
  end

  always_ff @(posedge spare_clk) begin
    spare_meta <= push_meta;
  end

  assign wr_valid = out_valid_q;
  assign wr_meta  = out_meta;

endmodule
