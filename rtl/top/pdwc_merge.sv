// ---------------------------------------------------------------------------
// pdwc_merge.sv    Merge order rule, state and new parity requests
// ---------------------------------------------------------------------------

module pdwc_merge (
  input  logic         clk,
  input  logic         rst_n,

  // parity beats from the read return register
  input  logic         parity_valid,
  input  logic [1:0]   parity_kind,
  input  logic [29:0]  parity_key,
  output logic         parity_taken,
  output logic         merge_hold_next,
  output logic         merge_open_next,
  input  logic         read_enable,

  // lookup to dispatch and bucket to the log index
  output logic         lookup_valid,
  output logic [29:0]  lookup_key,
  output logic [1:0]   lookup_slice,
  output logic         lookup_pending,
  output logic [1:0]   pending_slice,
  output logic         newest_start,
  output logic [11:0]  newest_bucket,
  output logic         newest_stop,
  input  logic         newest_resolved,
  input  logic         newest_valid,
  input  logic [30:0]  newest_number,

  // record being numbered by the log appender
  input  logic         record_request,
  input  logic [11:0]  record_bucket,
  input  logic [30:0]  record_number,

  // response line from the line-out arbiter
  input  logic         response_valid,
  input  logic         response_hit,
  input  logic [1:0]   response_status,

  // parity registers of both halves
  output logic         data_start,
  output logic         data_complete,
  output logic         data_keep,

  // new parity to the write port
  output logic         new_p_request,
  output logic [63:0]  new_p_meta,
  input  logic         new_p_pushed,
  output logic         new_q_request,
  output logic [63:0]  new_q_meta,
  input  logic         new_q_pushed,

  // status and events
  output logic         merge_open,
  output logic         merge_done_event,
  output logic         order_error_event
);

  localparam logic [1:0] KIND_OLD_P = 2'd1;
  localparam logic [1:0] KIND_OLD_Q = 2'd2;

  logic         active;
  logic         open;
  logic [29:0]  key;
  logic [1:0]   slice;
  logic         response_done;
  logic         old_q_done;
  logic         new_p_done;
  logic         hit;
  logic [1:0]   status;
  logic         reported_valid;

  // ===========================================================================
  // Order rule
  // ===========================================================================

  logic is_old_p;
  logic is_old_q;
  logic start;
  logic complete;
  logic key_match;

  assign is_old_p  = parity_valid && parity_kind == KIND_OLD_P;
  assign is_old_q  = parity_valid && parity_kind == KIND_OLD_Q;
  assign key_match = parity_key == key;

  // An old P beat waits only while the previous merge has its old Q and is
  // still sending new parity. Every other parity beat is taken at once.
  assign start    = is_old_p && read_enable && !active;
  assign complete = is_old_q && read_enable && open && key_match;

  assign parity_taken      = parity_valid && !(is_old_p && read_enable && active && !open);
  assign order_error_event = parity_valid && read_enable
                          && ((is_old_p && open)
                           || (is_old_q && !(open && key_match))
                           || parity_kind == 2'd3);

  assign merge_hold_next = (active && !open && !new_q_pushed) || complete;
  assign merge_open_next = (open && !complete) || start;

  // ===========================================================================
  // Lookup and newest record
  // ===========================================================================

  assign lookup_valid = start;
  assign lookup_key   = parity_key;
  assign lookup_slice = parity_key[7:6]   ^ parity_key[9:8]   ^ parity_key[11:10]
                      ^ parity_key[13:12] ^ parity_key[15:14] ^ parity_key[17:16]
                      ^ parity_key[19:18] ^ parity_key[21:20] ^ parity_key[23:22]
                      ^ parity_key[25:24] ^ parity_key[27:26] ^ parity_key[29:28];

  assign newest_start  = start;
  assign newest_bucket = parity_key[17:6] ^ parity_key[29:18];
  assign newest_stop   = new_q_pushed;

  assign lookup_pending = active && !response_done;
  assign pending_slice  = slice;

  // A record of the bucket numbered in the start cycle or later is the
  // newest, whatever the log index finds. It is taken here, beside the
  // appender, in the cycle in which it is numbered.
  logic         override_valid;
  logic [30:0]  override_number;
  logic [11:0]  bucket;
  logic         override;

  assign bucket   = key[17:6] ^ key[29:18];
  assign override = record_request && (start ? record_bucket == newest_bucket
                                             : active && record_bucket == bucket);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      override_valid <= 1'b0;
    end else if (override) begin
      override_valid <= 1'b1;
    end else if (start || new_q_pushed) begin
      override_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (override) begin
      override_number <= record_number;
    end
  end

  // ===========================================================================
  // State
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active           <= 1'b0;
      open             <= 1'b0;
      response_done    <= 1'b0;
      old_q_done       <= 1'b0;
      new_p_done       <= 1'b0;
      merge_done_event <= 1'b0;
    end else begin
      merge_done_event <= new_q_pushed;
      if (start) begin
        active        <= 1'b1;
        open          <= 1'b1;
        response_done <= 1'b0;
        old_q_done    <= 1'b0;
        new_p_done    <= 1'b0;
      end else if (new_q_pushed) begin
        active <= 1'b0;
      end else begin
        if (complete) begin
          open       <= 1'b0;
          old_q_done <= 1'b1;
        end
        if (response_valid) begin
          response_done <= 1'b1;
        end
        if (new_p_pushed) begin
          new_p_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      key   <= parity_key;
      slice <= lookup_slice;
    end
    if (response_valid) begin
      hit    <= response_hit;
      status <= response_status;
    end
    if (new_p_pushed) begin
      reported_valid <= override_valid || newest_valid;
    end
  end

  // ===========================================================================
  // Parity registers
  // ===========================================================================

  // The old P and old Q registers of both halves take these three loads.
  assign data_start    = start;
  assign data_complete = complete;
  assign data_keep     = old_q_done || response_done;

  // ===========================================================================
  // New parity beats
  // ===========================================================================

  logic        line_hit;
  logic [30:0] reported_number;

  assign line_hit        = response_valid ? response_hit : hit;
  assign reported_number = override_valid ? override_number
                         : newest_valid   ? newest_number : 31'd0;

  assign new_p_request = active && !new_p_done && (override_valid || newest_resolved)
                      && (response_done || response_valid);
  assign new_p_meta    = {reported_number, line_hit, key, 2'd2};

  assign new_q_request = active && new_p_done && old_q_done && response_done;
  assign new_q_meta    = {27'd0, 1'b0, status, reported_valid, hit, key, 2'd3};

  assign merge_open = open;

endmodule
