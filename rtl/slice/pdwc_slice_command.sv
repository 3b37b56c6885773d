// ---------------------------------------------------------------------------
// pdwc_slice_command.sv    Command register, queue and lookup slot
// ---------------------------------------------------------------------------

module pdwc_slice_command (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // command pins
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_kind,
  input  logic [29:0] cmd_key,
  input  logic [7:0]  cmd_disk,
  output logic        cmd_credit,

  // delta data load at the pin edge
  output logic        command_load,

  // next command for C1
  input  logic        advance,
  output logic        next_valid,
  output logic [1:0]  next_kind,
  output logic [29:0] next_key,
  output logic [4:0]  next_set,
  output logic [7:0]  next_disk,

  output logic        busy
);

  localparam logic [1:0] KIND_DELTA  = 2'd0;
  localparam logic [1:0] KIND_LOOKUP = 2'd1;
  localparam logic [1:0] KIND_FLUSH  = 2'd2;

  // ===========================================================================
  // Command register
  // ===========================================================================

  logic        held_valid;
  logic [1:0]  held_kind;
  logic [29:0] held_key;
  logic [7:0]  held_disk;
  logic [4:0]  held_set;

  // kind 3 is reserved and dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= cmd_valid && cmd_kind != 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      held_kind <= cmd_kind;
      held_key  <= cmd_key;
      held_disk <= cmd_disk;
    end
  end

  assign command_load = cmd_valid && cmd_kind == KIND_DELTA;

  // set of a line key, or the set field of a flush
  always_comb begin
    if (held_kind == KIND_FLUSH) begin
      held_set = held_key[6:2];
    end else begin
      held_set = held_key[4:0]
               ^ held_key[12:8]
               ^ held_key[17:13]
               ^ held_key[22:18]
               ^ held_key[27:23]
               ^ {3'b000, held_key[29:28]};
    end
  end

  // ===========================================================================
  // Command queue of deltas and flushes
  // ===========================================================================

  logic        queue_push;
  logic        queue_pop;
  logic [3:0]  queue_count;
  logic        queue_empty;
  logic        head_flush;
  logic [29:0] head_key;
  logic [4:0]  head_set;
  logic [7:0]  head_disk;

  assign queue_push  = held_valid && held_kind != KIND_LOOKUP;
  assign queue_empty = queue_count == 4'd0;

  pdwc_slice_fifo #(
    .WIDTH (44),
    .DEPTH (8)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data ({held_kind == KIND_FLUSH, held_key, held_set, held_disk}),
    .pop       (queue_pop),
    .head_data ({head_flush, head_key, head_set, head_disk})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 4'd0;
    end else begin
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  // ===========================================================================
  // Lookup slot
  // ===========================================================================

  // A lookup goes to C1 ahead of the queue head. It waits in the slot only
  // while C1 is stalled. The top keeps at most one lookup outstanding.
  logic        lookup_arriving;
  logic        slot_valid;
  logic [29:0] slot_key;
  logic [4:0]  slot_set;
  logic        slot_load;

  assign lookup_arriving = held_valid && held_kind == KIND_LOOKUP;
  assign slot_load       = lookup_arriving && (slot_valid || !advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= slot_load || (slot_valid && !advance);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot_key <= held_key;
      slot_set <= held_set;
    end
  end

  // ===========================================================================
  // Next command
  // ===========================================================================

  assign next_valid = slot_valid || lookup_arriving || !queue_empty;
  assign queue_pop  = advance && !slot_valid && !lookup_arriving && !queue_empty;

  always_comb begin
    next_disk = head_disk;
    if (slot_valid) begin
      next_kind = KIND_LOOKUP;
      next_key  = slot_key;
      next_set  = slot_set;
    end else if (lookup_arriving) begin
      next_kind = KIND_LOOKUP;
      next_key  = held_key;
      next_set  = held_set;
    end else begin
      next_kind = head_flush ? KIND_FLUSH : KIND_DELTA;
      next_key  = head_key;
      next_set  = head_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_credit <= 1'b0;
    end else begin
      cmd_credit <= queue_pop;
    end
  end

  assign busy = held_valid || slot_valid || !queue_empty;

endmodule
