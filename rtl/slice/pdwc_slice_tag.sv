// ---------------------------------------------------------------------------
// pdwc_slice_tag.sv    Tag lookup, pseudo-LRU and allocation
// ---------------------------------------------------------------------------

module pdwc_slice_tag (
  input  logic        clk,
  input  logic        rst_n,

  // next command from C0
  input  logic        next_valid,
  input  logic [1:0]  next_kind,
  input  logic [29:0] next_key,
  input  logic [4:0]  next_set,
  input  logic [7:0]  next_disk,
  output logic        advance,

  // tag macros, ways 0 and 1 in the low macro, ways 2 and 3 in the high one
  output logic        tag_read_enable,
  output logic [4:0]  tag_read_address,
  input  logic [45:0] tag_read_low,
  input  logic [45:0] tag_read_high,
  output logic        tag_write_low,
  output logic        tag_write_high,
  output logic [4:0]  tag_write_address,
  output logic [45:0] tag_write_data,
  output logic [45:0] tag_write_mask,

  // line-out slots
  input  logic        line_grant,

  // command leaving C1
  output logic        pop_next,

  // C2 stage
  output logic        c2_valid,
  output logic [6:0]  c2_line,
  output logic        c2_read,
  output logic        c2_write,
  output logic        c2_alloc,
  output logic        c2_emit,
  output logic [1:0]  c2_out_kind,
  output logic [29:0] c2_out_key,
  output logic [7:0]  c2_disk,

  output logic        busy
);

  localparam logic [1:0] KIND_DELTA  = 2'd0;
  localparam logic [1:0] KIND_LOOKUP = 2'd1;
  localparam logic [1:0] KIND_FLUSH  = 2'd2;

  localparam logic [1:0] OUT_VICTIM = 2'd0;
  localparam logic [1:0] OUT_FLUSH  = 2'd1;
  localparam logic [1:0] OUT_HIT    = 2'd2;
  localparam logic [1:0] OUT_MISS   = 2'd3;

  // ===========================================================================
  // C1 command register
  // ===========================================================================

  logic        c1_valid;
  logic [1:0]  c1_kind;
  logic [29:0] c1_key;
  logic [4:0]  c1_set;
  logic [7:0]  c1_disk;
  logic [22:0] c1_tag;
  logic        c1_stall;

  assign advance = !c1_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else if (advance) begin
      c1_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && next_valid) begin
      c1_kind <= next_kind;
      c1_key  <= next_key;
      c1_set  <= next_set;
      c1_disk <= next_disk;
    end
  end

  assign c1_tag = {c1_key[29:8], c1_key[5]};

  // A stalled command reads its set again, so that tag writes made meanwhile
  // are seen.
  assign tag_read_enable  = c1_stall || next_valid;
  assign tag_read_address = c1_stall ? c1_set : next_set;

  // ===========================================================================
  // Set state: valid bits and pseudo-LRU in flip-flops
  // ===========================================================================

  logic [3:0] valid_bits [32];
  logic [2:0] plru_bits  [32];
  logic [1:0] stripe_low [128];

  logic        c2_state_write;
  logic [3:0]  c2_new_valid;
  logic [2:0]  c2_new_plru;
  logic [4:0]  c2_set;
  logic [1:0]  c2_way;
  logic [29:0] c2_key;

  // The C2 command writes the state of its set at the end of C2, so the C1
  // command takes that set's new state from C2.
  logic       state_forward;
  logic [3:0] set_valid;
  logic [2:0] set_plru;
  logic       set_full;

  assign state_forward = c2_state_write && c2_set == c1_set;
  assign set_valid     = state_forward ? c2_new_valid : valid_bits[c1_set];
  assign set_plru      = state_forward ? c2_new_plru : plru_bits[c1_set];
  assign set_full      = &set_valid;

  // ===========================================================================
  // Tag compare with the allocations still on their way to the macro
  // ===========================================================================

  // A tag is written at the end of C2. The C1 command read its set at the
  // start of C1, so the allocations in C2 and C3 are forwarded.
  logic        c3_tag_write;
  logic [4:0]  c3_set;
  logic [1:0]  c3_way;
  logic [22:0] c3_tag;
  logic        c2_tag_write;
  logic [22:0] c2_tag;

  logic [22:0] stored_tag [4];
  logic [22:0] way_tag [4];
  logic [3:0]  way_match;
  logic [3:0]  hit_way;
  logic        hit;

  assign stored_tag[0] = tag_read_low[22:0];
  assign stored_tag[1] = tag_read_low[45:23];
  assign stored_tag[2] = tag_read_high[22:0];
  assign stored_tag[3] = tag_read_high[45:23];

  for (genvar way = 0; way < 4; way++) begin : gen_way
    logic forward_c2;
    logic forward_c3;

    assign forward_c2 = c2_tag_write && c2_set == c1_set && c2_way == 2'(way);
    assign forward_c3 = c3_tag_write && c3_set == c1_set && c3_way == 2'(way);

    always_comb begin
      if (forward_c2) begin
        way_tag[way]   = c2_tag;
        way_match[way] = c2_tag == c1_tag;
      end else if (forward_c3) begin
        way_tag[way]   = c3_tag;
        way_match[way] = c3_tag == c1_tag;
      end else begin
        way_tag[way]   = stored_tag[way];
        way_match[way] = stored_tag[way] == c1_tag;
      end
    end

    assign hit_way[way] = set_valid[way] && way_match[way];
  end

  assign hit = |hit_way;

  // ===========================================================================
  // Allocation and victim
  // ===========================================================================

  logic [3:0] allocate_way;
  logic [3:0] delta_way;
  logic [3:0] flush_way;
  logic [1:0] line_way;
  logic [1:0] victim_way;

  // lowest invalid way, else the way that the pseudo-LRU names
  always_comb begin
    if (!set_valid[0]) begin
      victim_way = 2'd0;
    end else if (!set_valid[1]) begin
      victim_way = 2'd1;
    end else if (!set_valid[2]) begin
      victim_way = 2'd2;
    end else if (!set_valid[3]) begin
      victim_way = 2'd3;
    end else if (!set_plru[0]) begin
      victim_way = set_plru[1] ? 2'd1 : 2'd0;
    end else begin
      victim_way = set_plru[2] ? 2'd3 : 2'd2;
    end
  end

  assign allocate_way = 4'b0001 << victim_way;
  assign delta_way    = hit ? hit_way : allocate_way;
  assign flush_way    = 4'b0001 << c1_key[1:0];

  // the way whose old key leaves with a victim or a flushed line
  assign line_way = (c1_kind == KIND_FLUSH) ? c1_key[1:0] : victim_way;

  function automatic logic [2:0] plru_touch(input logic [2:0] plru, input logic [3:0] way);
    logic [2:0] touched;
    touched = plru;
    if (way[0] || way[1]) begin
      touched[0] = 1'b1;
      touched[1] = way[0];
    end
    if (way[2] || way[3]) begin
      touched[0] = 1'b0;
      touched[2] = way[2];
    end
    return touched;
  endfunction

  function automatic logic [1:0] way_index(input logic [3:0] way);
    logic [1:0] index;
    index = 2'd0;
    for (int position = 0; position < 4; position++) begin
      if (way[position]) begin
        index = index | 2'(position);
      end
    end
    return index;
  endfunction

  // ===========================================================================
  // C1 outcome
  // ===========================================================================

  logic       c1_emit;
  logic       c1_read;
  logic       c1_write;
  logic       c1_alloc;
  logic       c1_state_write;
  logic [3:0] c1_new_valid;
  logic [2:0] c1_new_plru;
  logic [1:0] c1_way;
  logic [1:0] c1_out_kind;
  logic       c1_may_emit;

  always_comb begin
    c1_emit        = 1'b0;
    c1_read        = 1'b0;
    c1_write       = 1'b0;
    c1_alloc       = 1'b0;
    c1_state_write = 1'b0;
    c1_new_valid   = set_valid;
    c1_new_plru    = set_plru;
    c1_way         = way_index(hit_way);
    c1_out_kind    = OUT_VICTIM;
    c1_may_emit    = 1'b1;
    case (c1_kind)
      KIND_DELTA: begin
        c1_emit        = !hit && set_full;
        c1_read        = hit || set_full;
        c1_write       = 1'b1;
        c1_alloc       = !hit;
        c1_state_write = 1'b1;
        c1_new_valid   = set_valid | delta_way;
        c1_new_plru    = plru_touch(set_plru, delta_way);
        c1_way         = way_index(delta_way);
        c1_may_emit    = set_full;
      end
      KIND_LOOKUP: begin
        c1_emit        = 1'b1;
        c1_read        = hit;
        c1_state_write = hit;
        c1_new_valid   = set_valid & ~hit_way;
        c1_out_kind    = hit ? OUT_HIT : OUT_MISS;
      end
      default: begin
        c1_emit        = |(set_valid & flush_way);
        c1_read        = c1_emit;
        c1_state_write = c1_emit;
        c1_new_valid   = set_valid & ~flush_way;
        c1_way         = c1_key[1:0];
        c1_out_kind    = OUT_FLUSH;
      end
    endcase
  end

  // ===========================================================================
  // Line-out slots
  // ===========================================================================

  // Every line that a command will emit has a slot reserved at C1. Deltas and
  // flushes may fill seven of the eight; the last is kept for a lookup. A
  // delta into a full set waits for a slot even when it hits, which keeps the
  // stall off the tag compare path.
  logic [3:0] slots_used;
  logic       slot_free;

  assign slot_free = (c1_kind == KIND_LOOKUP) ? slots_used != 4'd8 : slots_used < 4'd7;
  assign c1_stall  = c1_valid && c1_may_emit && !slot_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_used <= 4'd0;
    end else begin
      slots_used <= slots_used + 4'(c1_valid && advance && c1_emit) - 4'(line_grant);
    end
  end

  assign pop_next = c1_valid && advance && c1_kind == KIND_DELTA;

  // ===========================================================================
  // C2 register
  // ===========================================================================

  logic        c2_lookup;
  logic [22:0] c2_line_tag;
  logic [1:0]  c2_line_low;
  logic [1:0]  line_low;

  // the C2 allocation writes the key bits that the tag lacks at its end
  assign line_low = (c2_tag_write && c2_set == c1_set && c2_way == line_way) ? c2_key[7:6]
                                                                              : stripe_low[{c1_set, line_way}];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid       <= 1'b0;
      c2_read        <= 1'b0;
      c2_write       <= 1'b0;
      c2_emit        <= 1'b0;
      c2_state_write <= 1'b0;
      c2_tag_write   <= 1'b0;
    end else begin
      c2_valid       <= c1_valid && advance;
      c2_read        <= c1_valid && advance && c1_read;
      c2_write       <= c1_valid && advance && c1_write;
      c2_emit        <= c1_valid && advance && c1_emit;
      c2_state_write <= c1_valid && advance && c1_state_write;
      c2_tag_write   <= c1_valid && advance && c1_write && c1_alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_valid && advance) begin
      c2_set       <= c1_set;
      c2_way       <= c1_way;
      c2_alloc     <= c1_alloc;
      c2_out_kind  <= c1_out_kind;
      c2_lookup    <= c1_kind == KIND_LOOKUP;
      c2_key       <= c1_key;
      c2_disk      <= c1_disk;
      c2_new_valid <= c1_new_valid;
      c2_new_plru  <= c1_new_plru;
      c2_line_tag  <= way_tag[line_way];
      c2_line_low  <= line_low;
    end
  end

  assign c2_line = {c2_set, c2_way};
  assign c2_tag  = {c2_key[29:8], c2_key[5]};

  // key of the line: the command's for a lookup, else rebuilt from the tag
  logic [4:0] line_chunk;

  assign line_chunk = c2_set
                    ^ c2_line_tag[5:1]
                    ^ c2_line_tag[10:6]
                    ^ c2_line_tag[15:11]
                    ^ c2_line_tag[20:16]
                    ^ {3'b000, c2_line_tag[22:21]};

  assign c2_out_key = c2_lookup ? c2_key : {c2_line_tag[22:1], c2_line_low, c2_line_tag[0], line_chunk};

  // ===========================================================================
  // State and tag writes at the end of C2
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < 32; set++) begin
        valid_bits[set] <= 4'b0000;
        plru_bits[set]  <= 3'b000;
      end
    end else if (c2_state_write) begin
      valid_bits[c2_set] <= c2_new_valid;
      plru_bits[c2_set]  <= c2_new_plru;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_tag_write) begin
      stripe_low[{c2_set, c2_way}] <= c2_key[7:6];
    end
  end

  assign tag_write_low     = c2_tag_write && !c2_way[1];
  assign tag_write_high    = c2_tag_write && c2_way[1];
  assign tag_write_address = c2_set;
  assign tag_write_data    = {c2_tag, c2_tag};
  assign tag_write_mask    = c2_way[0] ? {{23{1'b1}}, {23{1'b0}}} : {{23{1'b0}}, {23{1'b1}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_tag_write <= 1'b0;
    end else begin
      c3_tag_write <= c2_tag_write;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_tag_write) begin
      c3_set <= c2_set;
      c3_way <= c2_way;
      c3_tag <= c2_tag;
    end
  end

  assign busy = c1_valid || c2_valid;

endmodule
