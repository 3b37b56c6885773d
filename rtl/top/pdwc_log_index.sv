// ---------------------------------------------------------------------------
// pdwc_log_index.sv    Newest record of each log bucket
// ---------------------------------------------------------------------------

module pdwc_log_index (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // record lookup and update, in number order
  input  logic             record_request,
  input  logic [11:0]      record_bucket,
  input  logic [30:0]      record_number,
  input  logic [1:0]       record_tag,
  output logic             result_valid,
  output logic [1:0]       result_tag,
  output logic             result_prev_valid,
  output logic [30:0]      result_prev_number,

  // newest record of the merge's bucket
  input  logic             newest_start,
  input  logic [11:0]      newest_bucket,
  input  logic             newest_stop,
  output logic             newest_resolved,
  output logic             newest_valid,
  output logic [30:0]      newest_number,

  // configuration and status
  input  logic [30:0]      next_number,
  input  logic             next_write,
  input  logic [30:0]      log_tail,
  input  logic             inject_single,
  input  logic             inject_double,
  output logic             inject_done,
  output logic             clear_running,
  output logic [7:0]       index_used,
  output logic             renumber_hold,
  output logic [1:0]       corrected_count,
  output logic [1:0]       uncorrectable_count,

  // memories
  output logic [1:0]       mem_enable,
  output logic [1:0]       mem_write,
  output logic [1:0][10:0] mem_address,
  output logic [1:0][38:0] mem_write_data,
  input  logic [1:0][38:0] mem_read_data
);

  localparam int RING  = 128;
  localparam int QUEUE = 16;

  localparam logic [1:0] OWNER_NONE   = 2'd0;
  localparam logic [1:0] OWNER_RECORD = 2'd1;
  localparam logic [1:0] OWNER_NEWEST = 2'd2;
  localparam logic [1:0] OWNER_SWEEP  = 2'd3;

  localparam logic [1:0] SWEEP_IDLE  = 2'd0;
  localparam logic [1:0] SWEEP_READ  = 2'd1;
  localparam logic [1:0] SWEEP_WRITE = 2'd2;

  // ===========================================================================
  // Entry code: 32 bits {valid, number} and 7 SEC-DED check bits
  // ===========================================================================

  // Hamming position of each data bit; check bit c covers the positions
  // with bit c set, and bit 38 makes the parity of the word even.
  localparam int POSITION [32] = '{
     3,  5,  6,  7,  9, 10, 11, 12, 13, 14, 15, 17, 18, 19, 20, 21,
    22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 33, 34, 35, 36, 37, 38
  };

  function automatic logic [5:0] hamming(input logic [31:0] data);
    logic [5:0] check;
    check = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      for (int check_index = 0; check_index < 6; check_index++) begin
        if (((POSITION[bit_index] >> check_index) & 1) == 1) begin
          check[check_index] = check[check_index] ^ data[bit_index];
        end
      end
    end
    return check;
  endfunction

  function automatic logic [38:0] encode(input logic [31:0] data);
    logic [5:0] check;
    check = hamming(data);
    return {^{data, check}, check, data};
  endfunction

  // result: {uncorrectable, corrected, data}
  function automatic logic [33:0] decode(input logic [38:0] word);
    logic [5:0]  syndrome;
    logic        odd;
    logic [31:0] data;
    syndrome = hamming(word[31:0]) ^ word[37:32];
    odd      = ^word;
    data     = word[31:0];
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (odd && syndrome == 6'(POSITION[bit_index])) begin
        data[bit_index] = !data[bit_index];
      end
    end
    return {!odd && syndrome != 6'd0, odd, data};
  endfunction

  // Record numbers are compared by a tree over bit pairs, highest pair
  // first, rather than by a chain from bit 0.
  function automatic logic at_least(input logic [30:0] number, input logic [30:0] bound);
    logic [31:0] greater;
    logic [31:0] equal;
    greater = {1'b0, number & ~bound};
    equal   = {1'b1, ~(number ^ bound)};
    for (int span = 1; span < 32; span = span * 2) begin
      for (int low = 0; low < 32; low = low + 2 * span) begin
        greater[low] = greater[low + span] || (equal[low + span] && greater[low]);
        equal[low]   = equal[low + span] && equal[low];
      end
    end
    return greater[0] || equal[0];
  endfunction

  // A record is live when it lies in the ring from the tail to the number
  // given as the newest. Whether that stretch wraps is worked out a cycle
  // ahead.
  function automatic logic live(input logic [30:0] number, input logic [30:0] tail,
                                input logic [30:0] newest, input logic wraps);
    logic above_tail;
    logic below_newest;
    above_tail   = at_least(number, tail);
    below_newest = at_least(newest, number);
    return wraps ? above_tail || below_newest : above_tail && below_newest;
  endfunction


  function automatic logic [RING-1:0] slot_decode(input logic [6:0] slot);
    logic [RING-1:0] select;
    select       = '0;
    select[slot] = 1'b1;
    return select;
  endfunction

  function automatic logic [6:0] slot_of(input logic [RING-1:0] select);
    logic [6:0] slot;
    slot = '0;
    for (int index = 0; index < RING; index++) begin
      slot = slot | (7'(index) & {7{select[index]}});
    end
    return slot;
  endfunction

  // A slot's number has the slot as its low 7 bits. Its upper bits are those
  // of the number given, less one when the slot lies at or above that
  // number's slot, in the block of 128 before it.
  function automatic logic [30:0] slot_number(input logic [30:0] after, input logic [6:0] slot);
    return {after[30:7] - 24'(slot >= after[6:0]), slot};
  endfunction

  // ===========================================================================
  // Arrival register
  // ===========================================================================

  // A copy of the record numbered in the previous cycle, for the ring's
  // count, which is then off the long wires from the appender.
  logic         arrival;
  logic [30:0]  arrival_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= 1'b0;
    end else begin
      arrival <= record_request;
    end
  end

  always_ff @(posedge clk) begin
    arrival_number <= record_number;
  end

  // ===========================================================================
  // Record slots
  // ===========================================================================

  // Every record takes the slot given by the low 7 bits of its number, from
  // its numbering until its update has drained or a newer record of its
  // bucket has replaced it. A slot's number is therefore known from its
  // place, and only the bucket is stored. A record is queued until it is
  // looked up, and pending after that.
  logic                   clear_active;
  logic [10:0]            clear_address;
  logic [RING-1:0]        slot_queued;
  logic [RING-1:0]        slot_pending;
  logic [RING-1:0]        slot_busy;
  logic [RING-1:0][11:0]  slot_bucket;
  logic [RING-1:0]        number_select;

  assign number_select = slot_decode(record_number[6:0]);

  for (genvar slot = 0; slot < RING; slot++) begin : gen_slot
    logic        slot_clk;
    logic [11:0] bucket;

    pdwc_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_request && number_select[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      bucket <= record_bucket;
    end

    assign slot_bucket[slot] = bucket;
  end

  // ===========================================================================
  // Record register
  // ===========================================================================

  // Records are looked up in number order from this register. A record
  // waits there only while the merge reads its memory, and the records
  // numbered meanwhile wait in a queue of 16 behind it.
  logic                   request_q;
  logic [11:0]            bucket_q;
  logic [30:0]            number_q;
  logic [1:0]             tag_q;
  logic [RING-1:0]        register_select;
  logic                   fire;
  logic                   register_free;
  logic                   queue_empty;
  logic                   queue_single;
  logic [4:0]             queue_count;
  logic [3:0]             queue_head;
  logic [3:0]             queue_tail;
  logic [QUEUE-1:0][11:0] queue_bucket;
  logic [QUEUE-1:0][1:0]  queue_tag;
  logic                   direct;
  logic                   dequeue;
  logic                   enqueue;
  logic [30:0]            look_number;
  logic [RING-1:0]        look_select;
  logic [11:0]            head_bucket;
  logic [1:0]             head_tag;

  assign look_select     = slot_decode(look_number[6:0]);
  assign register_select = slot_decode(number_q[6:0]) & {RING{request_q}};
  assign register_free   = !request_q || fire;
  assign queue_empty     = queue_count == 5'd0;
  assign queue_single    = queue_count == 5'd1;
  assign direct          = record_request && queue_empty && register_free;
  assign dequeue         = !queue_empty && register_free;
  assign enqueue         = record_request && !direct;

  assign head_bucket = queue_bucket[queue_head];
  assign head_tag    = queue_tag[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 5'd0;
      queue_head  <= 4'd0;
      queue_tail  <= 4'd0;
    end else begin
      queue_count <= queue_count + 5'(enqueue) - 5'(dequeue);
      if (dequeue) begin
        queue_head <= queue_head + 4'd1;
      end
      if (enqueue) begin
        queue_tail <= queue_tail + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      queue_bucket[queue_tail] <= record_bucket;
      queue_tag[queue_tail]    <= record_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= direct || dequeue || !register_free;
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue) begin
      bucket_q <= head_bucket;
      number_q <= look_number;
      tag_q    <= head_tag;
    end else if (direct) begin
      bucket_q <= record_bucket;
      number_q <= record_number;
      tag_q    <= record_tag;
    end
  end

  // the oldest queued record, whose number follows on from the last taken
  always_ff @(posedge clk) begin
    if (enqueue && (queue_empty || (dequeue && queue_single))) begin
      look_number <= record_number;
    end else if (dequeue) begin
      look_number <= look_number + 31'd1;
    end
  end


  // ===========================================================================
  // Bucket compare
  // ===========================================================================

  // Every slot's bucket is compared with the record register's. In the
  // cycle after a merge starts the compare takes the merge's bucket
  // instead, and the record register waits.
  logic [RING-1:0]  slot_same;
  logic             merge_compare;
  logic             same_for_record;
  logic [11:0]      compare_bucket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_compare <= 1'b0;
    end else begin
      merge_compare <= newest_start;
    end
  end

  assign same_for_record = !merge_compare;
  assign compare_bucket  = merge_compare ? trk_bucket : bucket_q;

  always_comb begin
    for (int slot = 0; slot < RING; slot++) begin
      slot_same[slot] = slot_bucket[slot] == compare_bucket;
    end
  end

  // ===========================================================================
  // Lookup
  // ===========================================================================

  // At most one slot of a bucket is pending, so a hit names exactly one.
  logic [RING-1:0]  record_match;
  logic             record_hit;
  logic [6:0]       hit_slot;
  logic [1:0]       record_read;
  logic [1:0]       newest_read;
  logic [1:0]       drain;
  logic [RING-1:0]  drained;

  assign record_match = slot_same & slot_pending;
  assign record_hit   = record_match != '0;

  assign hit_slot = slot_of(record_match);

  // The merge's read goes ahead of a record's. A record reads its macro
  // whether it hits or not, so that no port control waits for the hit.
  assign record_read[0] = request_q && same_for_record && !bucket_q[0] && !newest_read[0] && !clear_active;
  assign record_read[1] = request_q && same_for_record && bucket_q[0] && !newest_read[1] && !clear_active;

  assign fire = record_read != 2'd0;

  // A record that goes becomes pending, and the slot that it hit is
  // replaced.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_queued  <= '0;
      slot_pending <= '0;
    end else begin
      slot_queued  <= (slot_queued & ~(look_select & {RING{dequeue}})) | (number_select & {RING{enqueue}});
      slot_pending <= (slot_pending & ~drained & ~(record_match & {RING{fire}}))
                    | (register_select & {RING{fire}});
    end
  end

  assign slot_busy = slot_queued | slot_pending | register_select;

  // ===========================================================================
  // Ring space
  // ===========================================================================

  // Slot numbers count back from the number after the last record, which a
  // REC_NEXT write does not move. After such a write, grants wait until
  // every slot is free, so that the new numbers find the ring empty.
  logic [30:0]  ring_next;
  logic [30:0]  oldest;
  logic         ring_empty;
  logic [7:0]   ring_used;
  logic [7:0]   queue_used;
  logic [7:0]   used_base;

  assign ring_used         = 8'(ring_next - oldest) + 8'(arrival);
  assign queue_used        = 8'(queue_count) + 8'(arrival) + 8'(RING - QUEUE);
  assign used_base         = ring_used > queue_used ? ring_used : queue_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_next     <= 31'd0;
      renumber_hold <= 1'b0;
    end else begin
      if (arrival) begin
        ring_next <= arrival_number + 31'd1;
      end
      if (next_write && (slot_busy != '0 || arrival || record_request)) begin
        renumber_hold <= 1'b1;
      end else if (slot_busy == '0 && !arrival && !record_request) begin
        renumber_hold <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Drain pointer
  // ===========================================================================

  // Slots drain in number order from the oldest in use. The oldest slot is
  // passed over when it is free, held while its record waits for its
  // lookup, and drained when it is pending and its macro has no read. It is
  // also the start of the slots in use, whose count is registered with the
  // record being numbered, so it is never below the slots that are taken.
  // The queue reports its entries as the top 16 of the 128, so that the
  // arbiter's one bound keeps both.
  logic [RING-1:0]  oldest_select;
  logic             oldest_busy;
  logic             oldest_pending;
  logic             drain_any;
  logic [11:0]      drain_bucket;
  logic [30:0]      drain_number;

  assign oldest_select = slot_decode(oldest[6:0]);
  assign oldest_busy    = (slot_busy & oldest_select) != '0;
  assign oldest_pending = (slot_pending & oldest_select) != '0;
  assign drain_bucket   = slot_bucket[oldest[6:0]];
  assign drain_number   = slot_number(ring_next, oldest[6:0]);
  assign drain_any      = drain != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest     <= 31'd0;
      ring_empty <= 1'b1;
      index_used <= 8'd0;
    end else begin
      ring_empty <= slot_busy == '0;
      if (slot_busy == '0) begin
        oldest <= ring_next;
      end else if (ring_empty && arrival) begin
        oldest <= arrival_number;
      end else if ((!oldest_busy && oldest != ring_next) || drain_any) begin
        oldest <= oldest + 31'd1;
      end
      index_used <= used_base + 8'(record_request);
    end
  end

  // ===========================================================================
  // Newest record of the merge's bucket
  // ===========================================================================

  logic         trk_active;
  logic [11:0]  trk_bucket;
  logic         trk_need_read;
  logic         trk_reading;
  logic         read_done;
  logic         read_valid;
  logic [30:0]  read_number;

  assign newest_read[0] = trk_need_read && !trk_bucket[0];
  assign newest_read[1] = trk_need_read && trk_bucket[0];

  // Records numbered before the start and not yet drained are newer than
  // every entry of the memories: those in the queue, newest first, the one
  // in the record register, and the one pending slot of the bucket, in that
  // order. They are found in two
  // registered steps after the start.
  logic [QUEUE-1:0]  scan_queue_match;
  logic [3:0]        scan_head;
  logic [4:0]        scan_count;
  logic [30:0]       scan_look_number;
  logic              scan_register_match;
  logic [30:0]       scan_register_number;
  logic [QUEUE-1:0]  scan_rotated;
  logic [QUEUE-1:0]  scan_live;
  logic [3:0]        scan_offset;
  logic [RING-1:0]   scan_pending;
  logic              scan_queue_found;
  logic [30:0]       scan_queue_number;
  logic              scan_pending_found;
  logic [30:0]       scan_pending_number;
  logic [1:0]        scan_step;
  logic              queue_found;
  logic [30:0]       queue_number;
  logic              queue_done;

  always_ff @(posedge clk) begin
    if (newest_start) begin
      for (int entry = 0; entry < QUEUE; entry++) begin
        scan_queue_match[entry] <= queue_bucket[entry] == newest_bucket;
      end
      scan_head            <= queue_head;
      scan_count           <= queue_count;
      scan_look_number     <= look_number;
      scan_register_match  <= request_q && bucket_q == newest_bucket;
      scan_register_number <= number_q;
    end
  end

  // queue entries in order from the head, only those that were in use
  always_comb begin
    for (int offset = 0; offset < QUEUE; offset++) begin
      scan_rotated[offset] = scan_queue_match[4'(scan_head + 4'(offset))];
      scan_live[offset]    = scan_rotated[offset] && 5'(offset) < scan_count;
    end
    scan_offset = '0;
    for (int offset = 0; offset < QUEUE; offset++) begin
      if (scan_live[offset]) begin
        scan_offset = 4'(offset);
      end
    end
  end

  // the compare of the cycle after the start holds the merge's bucket
  assign scan_pending = slot_same & slot_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_step  <= 2'd0;
      queue_done <= 1'b0;
    end else begin
      if (newest_start) begin
        scan_step  <= 2'd1;
        queue_done <= 1'b0;
      end else if (scan_step == 2'd1) begin
        scan_step <= 2'd2;
      end else if (scan_step == 2'd2) begin
        scan_step  <= 2'd0;
        queue_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_step == 2'd1) begin
      scan_queue_found    <= scan_live != '0;
      scan_queue_number   <= scan_look_number + 31'(scan_offset);
      scan_pending_found  <= scan_pending != '0;
      scan_pending_number <= slot_number(ring_next, slot_of(scan_pending));
    end
    if (scan_step == 2'd2) begin
      queue_found  <= scan_queue_found || scan_register_match || scan_pending_found;
      queue_number <= scan_queue_found    ? scan_queue_number
                    : scan_register_match ? scan_register_number : scan_pending_number;
    end
  end

  // ===========================================================================
  // Sweep of entries older than the tail
  // ===========================================================================

  logic [1:0]  sweep_state;
  logic [11:0] sweep_bucket;
  logic        sweep_conflict;
  logic [1:0]  sweep_read;
  logic [1:0]  sweep_write;
  logic        sweep_dead;
  logic        sweep_result;
  logic [1:0]  sweep_drained;

  // ===========================================================================
  // Memory ports
  // ===========================================================================

  logic [1:0][38:0]  write_word;
  logic [1:0]        inject_here;
  logic [1:0]        busy_high;

  for (genvar macro = 0; macro < 2; macro++) begin : gen_port
    assign busy_high[macro]   = clear_active || record_read[macro] || newest_read[macro];
    assign drain[macro]       = oldest_pending && drain_bucket[0] == 1'(macro) && !busy_high[macro];
    assign sweep_read[macro]  = sweep_state == SWEEP_IDLE && !clear_active && sweep_bucket[0] == 1'(macro)
                             && !busy_high[macro] && slot_pending == '0 && newest_read == 2'd0;
    assign sweep_write[macro] = sweep_state == SWEEP_WRITE && !sweep_conflict && sweep_bucket[0] == 1'(macro)
                             && !busy_high[macro] && slot_pending == '0;
    assign sweep_drained[macro] = drain[macro] && drain_bucket == sweep_bucket;

    // The check bits are made as the slot drains. A sweep writes 0, the
    // invalid entry.
    assign write_word[macro] = sweep_write[macro] ? 39'd0 : encode({1'b1, drain_number});

    always_comb begin
      mem_enable[macro] = clear_active || record_read[macro] || newest_read[macro]
                       || drain[macro] || sweep_read[macro] || sweep_write[macro];
      mem_write[macro]  = clear_active || drain[macro] || sweep_write[macro];
      if (clear_active) begin
        mem_address[macro] = clear_address;
      end else if (newest_read[macro]) begin
        mem_address[macro] = trk_bucket[11:1];
      end else if (record_read[macro]) begin
        mem_address[macro] = bucket_q[11:1];
      end else if (drain[macro]) begin
        mem_address[macro] = drain_bucket[11:1];
      end else begin
        mem_address[macro] = sweep_bucket[11:1];
      end
      mem_write_data[macro] = clear_active ? 39'd0
                            : write_word[macro] ^ {37'd0, inject_here[macro] && inject_double,
                                                   inject_here[macro]};
    end
  end

  assign drained = oldest_select & {RING{drain_any}};

  // the flip goes to the first write after the request, macro 0 first
  assign inject_here[0] = (inject_single || inject_double) && !clear_active && (drain[0] || sweep_write[0]);
  assign inject_here[1] = (inject_single || inject_double) && !clear_active && (drain[1] || sweep_write[1])
                       && !inject_here[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_done <= 1'b0;
    end else begin
      inject_done <= inject_here != 2'd0;
    end
  end

  // ===========================================================================
  // Clear after reset
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active  <= 1'b1;
      clear_address <= 11'd0;
    end else if (clear_active) begin
      clear_address <= clear_address + 11'd1;
      if (clear_address == 11'd2047) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign clear_running = clear_active;

  // ===========================================================================
  // Read pipeline
  // ===========================================================================

  logic [1:0][1:0]  owner;
  logic [1:0][1:0]  decoded_owner;
  logic [1:0][31:0] decoded_data;
  logic [1:0]       decoded_corrected;
  logic [1:0]       decoded_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner         <= '0;
      decoded_owner <= '0;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        if (newest_read[macro]) begin
          owner[macro] <= OWNER_NEWEST;
        end else if (record_read[macro] && !record_hit) begin
          owner[macro] <= OWNER_RECORD;
        end else if (sweep_read[macro]) begin
          owner[macro] <= OWNER_SWEEP;
        end else begin
          owner[macro] <= OWNER_NONE;
        end
      end
      decoded_owner <= owner;
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : gen_decode
    logic [33:0] checked;

    assign checked = decode(mem_read_data[macro]);

    always_ff @(posedge clk) begin
      if (owner[macro] != OWNER_NONE) begin
        decoded_data[macro]          <= checked[31:0];
        decoded_corrected[macro]     <= checked[32];
        decoded_uncorrectable[macro] <= checked[33];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count     <= 2'd0;
      uncorrectable_count <= 2'd0;
    end else begin
      corrected_count     <= 2'(decoded_owner[0] != OWNER_NONE && decoded_corrected[0])
                           + 2'(decoded_owner[1] != OWNER_NONE && decoded_corrected[1]);
      uncorrectable_count <= 2'(decoded_owner[0] != OWNER_NONE && decoded_uncorrectable[0])
                           + 2'(decoded_owner[1] != OWNER_NONE && decoded_uncorrectable[1]);
    end
  end

  // ===========================================================================
  // Record result, three cycles after the record goes
  // ===========================================================================

  logic        first_valid;
  logic [1:0]  first_tag;
  logic [1:0]  second_tag;
  logic        first_hit;
  logic [6:0]  first_hit_slot;
  logic        first_macro;
  logic [30:0] first_number;
  logic        second_valid;
  logic        second_hit;
  logic [30:0] second_hit_number;
  logic        second_macro;
  logic [30:0] second_number;
  logic        second_wraps;
  logic        second_hit_live;
  logic [1:0]  decoded_live;
  logic        candidate_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      first_valid  <= fire;
      second_valid <= first_valid;
      result_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_tag         <= tag_q;
    first_hit         <= record_hit;
    first_hit_slot    <= hit_slot;
    first_macro       <= bucket_q[0];
    first_number      <= number_q;
    second_tag        <= first_tag;
    second_hit        <= first_hit;
    second_hit_number <= slot_number(first_number, first_hit_slot);
    second_macro      <= first_macro;
    second_number     <= first_number;
    second_wraps      <= !at_least(first_number, log_tail);
  end

  assign second_hit_live = live(second_hit_number, log_tail, second_number, second_wraps);

  // each memory's entry is checked on its own, so no select comes first
  for (genvar macro = 0; macro < 2; macro++) begin : gen_record_live
    assign decoded_live[macro] = decoded_data[macro][31]
                              && live(decoded_data[macro][30:0], log_tail, second_number, second_wraps);
  end

  assign candidate_live = second_hit ? second_hit_live : decoded_live[second_macro];

  always_ff @(posedge clk) begin
    result_tag         <= second_tag;
    result_prev_valid  <= candidate_live;
    result_prev_number <= (second_hit ? second_hit_number : decoded_data[second_macro][30:0])
                        & {31{candidate_live}};
  end

  // ===========================================================================
  // Newest record and sweep results
  // ===========================================================================

  // Merge and sweep reads wait one more cycle before their liveness check,
  // which is off every path that sets a rate. The comparisons are made as
  // the entry moves into the late register.
  logic        late_valid;
  logic [1:0]  late_owner;
  logic [31:0] late_data;
  logic        late_live;
  logic        late_macro;
  logic [1:0]  late_above_tail;
  logic [1:0]  late_below_newest;
  logic        above_tail;
  logic        below_newest;
  logic        late_wraps;

  assign late_macro = decoded_owner[1] == OWNER_NEWEST || decoded_owner[1] == OWNER_SWEEP;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
      late_owner <= OWNER_NONE;
    end else begin
      late_valid <= decoded_owner[late_macro] == OWNER_NEWEST || decoded_owner[late_macro] == OWNER_SWEEP;
      late_owner <= decoded_owner[late_macro];
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : gen_late_compare
    assign late_above_tail[macro]   = at_least(decoded_data[macro][30:0], log_tail);
    assign late_below_newest[macro] = at_least(next_number, decoded_data[macro][30:0]);
  end

  always_ff @(posedge clk) begin
    late_data    <= decoded_data[late_macro];
    above_tail   <= late_above_tail[late_macro];
    below_newest <= late_below_newest[late_macro];
    late_wraps   <= !at_least(next_number, log_tail);
  end

  assign late_live = late_wraps ? above_tail || below_newest : above_tail && below_newest;

  // The search of the slots decides when it found a record, and the memory
  // read when it did not. Records numbered after the start are the merge
  // unit's to take.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_active    <= 1'b0;
      trk_need_read <= 1'b0;
      trk_reading   <= 1'b0;
      read_done     <= 1'b0;
    end else begin
      if (newest_start) begin
        trk_active    <= 1'b1;
        trk_need_read <= 1'b1;
        trk_reading   <= 1'b0;
        read_done     <= 1'b0;
      end else if (newest_stop) begin
        trk_active    <= 1'b0;
        trk_need_read <= 1'b0;
        trk_reading   <= 1'b0;
      end else begin
        if (newest_read != 2'd0) begin
          trk_need_read <= 1'b0;
          trk_reading   <= 1'b1;
        end
        if (trk_reading && late_valid && late_owner == OWNER_NEWEST) begin
          trk_reading <= 1'b0;
          read_done   <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (newest_start) begin
      trk_bucket <= newest_bucket;
    end
    if (trk_reading && late_valid && late_owner == OWNER_NEWEST) begin
      read_valid  <= late_data[31] && late_live;
      read_number <= late_data[30:0];
    end
  end

  assign newest_resolved = trk_active && queue_done && (queue_found || read_done);
  assign newest_valid    = queue_found || read_valid;
  assign newest_number   = queue_found ? queue_number : read_number;

  // the sweep skips its write if the bucket was numbered or drained meanwhile
  assign sweep_result = late_valid && late_owner == OWNER_SWEEP;
  assign sweep_dead   = late_data[31] && !late_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_state    <= SWEEP_IDLE;
      sweep_bucket   <= 12'd0;
      sweep_conflict <= 1'b0;
    end else begin
      case (sweep_state)
        SWEEP_IDLE: begin
          sweep_conflict <= 1'b0;
          if (sweep_read != 2'd0) begin
            sweep_state <= SWEEP_READ;
          end
        end
        SWEEP_READ: begin
          if (sweep_result) begin
            if (sweep_dead) begin
              sweep_state <= SWEEP_WRITE;
            end else begin
              sweep_state  <= SWEEP_IDLE;
              sweep_bucket <= sweep_bucket + 12'd1;
            end
          end
        end
        default: begin
          if (sweep_write != 2'd0 || sweep_conflict) begin
            sweep_state  <= SWEEP_IDLE;
            sweep_bucket <= sweep_bucket + 12'd1;
          end
        end
      endcase
      if (sweep_state != SWEEP_IDLE
          && ((request_q && bucket_q == sweep_bucket) || sweep_drained != 2'd0)) begin
        sweep_conflict <= 1'b1;
      end
    end
  end

endmodule
