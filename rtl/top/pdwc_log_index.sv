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
  input  logic [30:0]      log_tail,
  input  logic             inject_single,
  input  logic             inject_double,
  output logic             inject_done,
  output logic             clear_running,
  output logic [1:0]       corrected_count,
  output logic [1:0]       uncorrectable_count,

  // memories
  output logic [1:0]       mem_enable,
  output logic [1:0]       mem_write,
  output logic [1:0][10:0] mem_address,
  output logic [1:0][38:0] mem_write_data,
  input  logic [1:0][38:0] mem_read_data
);

  localparam int ENTRIES = 16;
  localparam int QUEUE   = 66;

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

  // ===========================================================================
  // Record queue
  // ===========================================================================

  // Records wait here in number order until the record register takes them.
  // Every record in the queue or the register is still in a holding register
  // or in staging, since its Q half needs the previous record, so 65 entries
  // are the most that can be in use.
  logic                    request_q;
  logic [11:0]             bucket_q;
  logic [30:0]             number_q;
  logic [1:0]              tag_q;
  logic                    fire;
  logic                    register_free;
  logic                    queue_empty;
  logic                    direct;
  logic                    dequeue;
  logic                    enqueue;
  logic [6:0]              queue_count;
  logic [6:0]              queue_head;
  logic [QUEUE-1:0]        queue_head_select;
  logic [QUEUE-1:0]        queue_tail_select;
  logic [QUEUE-1:0]        queue_valid;
  logic [QUEUE-1:0][11:0]  queue_bucket;
  logic [QUEUE-1:0][1:0]   queue_tag;
  logic [30:0]             queue_head_number;
  logic [11:0]             head_bucket;
  logic [1:0]              head_tag;
  logic [11:0]             next_bucket;
  logic                    clear_active;
  logic [10:0]             clear_address;

  assign register_free = !request_q || fire;
  assign queue_empty   = queue_count == 7'd0;
  assign direct        = record_request && queue_empty && register_free;
  assign dequeue       = !queue_empty && register_free;
  assign enqueue       = record_request && !direct;

  always_comb begin
    head_bucket = '0;
    head_tag    = '0;
    for (int slot = 0; slot < QUEUE; slot++) begin
      head_bucket = head_bucket | (queue_bucket[slot] & {12{queue_head_select[slot]}});
      head_tag    = head_tag | (queue_tag[slot] & {2{queue_head_select[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count       <= 7'd0;
      queue_head        <= 7'd0;
      queue_head_select <= QUEUE'(1);
      queue_tail_select <= QUEUE'(1);
      queue_valid       <= '0;
    end else begin
      queue_count <= queue_count + 7'(enqueue) - 7'(dequeue);
      if (dequeue) begin
        queue_head        <= queue_head == 7'(QUEUE - 1) ? 7'd0 : queue_head + 7'd1;
        queue_head_select <= {queue_head_select[QUEUE-2:0], queue_head_select[QUEUE-1]};
      end
      if (enqueue) begin
        queue_tail_select <= {queue_tail_select[QUEUE-2:0], queue_tail_select[QUEUE-1]};
      end
      queue_valid <= (queue_valid & ~(queue_head_select & {QUEUE{dequeue}}))
                   | (queue_tail_select & {QUEUE{enqueue}});
    end
  end

  // the queue holds consecutive numbers, so only its head's is kept
  always_ff @(posedge clk) begin
    if (enqueue && (queue_empty || (queue_count == 7'd1 && dequeue))) begin
      queue_head_number <= record_number;
    end else if (dequeue) begin
      queue_head_number <= queue_head_number + 31'd1;
    end
  end

  for (genvar slot = 0; slot < QUEUE; slot++) begin : gen_queue
    logic        slot_clk;
    logic [11:0] bucket;
    logic [1:0]  tag;

    pdwc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enqueue && queue_tail_select[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      bucket <= record_bucket;
      tag    <= record_tag;
    end

    assign queue_bucket[slot] = bucket;
    assign queue_tag[slot]    = tag;
  end

  // ===========================================================================
  // Record register
  // ===========================================================================

  // A record is looked up and entered from this register. It waits there
  // while the merge reads its memory, or while it misses a full pending
  // buffer.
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
      number_q <= queue_head_number;
      tag_q    <= head_tag;
    end else if (direct) begin
      bucket_q <= record_bucket;
      number_q <= record_number;
      tag_q    <= record_tag;
    end
  end

  assign next_bucket = dequeue ? head_bucket : direct ? record_bucket : bucket_q;

  // ===========================================================================
  // Pending updates
  // ===========================================================================

  logic [ENTRIES-1:0]        pending_valid;
  logic [ENTRIES-1:0][11:0]  pending_bucket;
  logic [ENTRIES-1:0][30:0]  pending_number;
  logic [ENTRIES-1:0]        record_same;
  logic [ENTRIES-1:0]        record_same_next;
  logic                      bucket_repeats;
  logic [ENTRIES-1:0]        record_match;
  logic                      record_hit;
  logic [30:0]               hit_number;
  logic [ENTRIES-1:0]        first_free;
  logic                      pending_full;
  logic [ENTRIES-1:0]        load;
  logic [ENTRIES-1:0]        allocate;
  logic [ENTRIES-1:0]        drained;
  logic [ENTRIES-1:0]        pending_next;
  logic [1:0]                record_read;
  logic [1:0]                newest_read;

  // Whether each entry holds the bucket of the record register is decided a
  // cycle ahead, from the bucket that the entry will hold, to keep the
  // compare off the paths to the entries and the memory ports.
  assign bucket_repeats = bucket_q == next_bucket;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      record_same_next[entry] = load[entry] ? bucket_repeats : pending_bucket[entry] == next_bucket;
    end
  end

  always_ff @(posedge clk) begin
    record_same <= record_same_next;
  end

  always_comb begin
    record_match = '0;
    hit_number   = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      record_match[entry] = pending_valid[entry] && record_same[entry];
      hit_number          = hit_number | (pending_number[entry] & {31{record_match[entry]}});
    end
  end

  assign record_hit = record_match != '0;

  always_comb begin
    first_free = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!pending_valid[entry]) begin
        first_free        = '0;
        first_free[entry] = 1'b1;
      end
    end
  end

  assign pending_full = pending_valid == '1;

  // The merge's read goes ahead of a record's, and a record that misses
  // needs a free entry, so the record register may wait.
  assign record_read[0] = request_q && !record_hit && !bucket_q[0] && !newest_read[0]
                       && !pending_full && !clear_active;
  assign record_read[1] = request_q && !record_hit && bucket_q[0] && !newest_read[1]
                       && !pending_full && !clear_active;

  assign fire = request_q && !clear_active && (record_hit || record_read != 2'd0);

  // The first free entry takes every record that goes, hit or miss, and is
  // made valid on a miss only.
  assign load     = first_free & {ENTRIES{fire}};
  assign allocate = load & {ENTRIES{!record_hit}};

  // an entry updated in the cycle of its drain stays for the newer number
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pending_next[entry] = allocate[entry]
                         || (pending_valid[entry] && !(drained[entry] && !(fire && record_match[entry])));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= pending_next;
    end
  end

  // Each entry's registers run on a gated clock, since a record loads or
  // updates at most one entry a cycle. An update rewrites the bucket with the
  // same value.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    logic        entry_clk;
    logic [11:0] bucket;
    logic [30:0] number;

    pdwc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[entry] || (fire && record_match[entry])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bucket <= bucket_q;
      number <= number_q;
    end

    assign pending_bucket[entry] = bucket;
    assign pending_number[entry] = number;
  end

  // ===========================================================================
  // Newest record of the merge's bucket
  // ===========================================================================

  logic                trk_active;
  logic [11:0]         trk_bucket;
  logic                trk_need_read;
  logic                trk_reading;
  logic                trk_overridden;
  logic [30:0]         trk_override_number;
  logic [ENTRIES-1:0]  trk_same;
  logic [ENTRIES-1:0]  trk_same_next;
  logic [ENTRIES-1:0]  trk_match;
  logic [30:0]         trk_match_number;
  logic                trk_override;
  logic                read_done;
  logic                read_valid;
  logic [30:0]         read_number;

  // Whether each entry's bucket is the merge's is registered, from the
  // bucket that each of the two will hold in the next cycle.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (load[entry]) begin
        trk_same_next[entry] = newest_start ? bucket_q == newest_bucket : bucket_q == trk_bucket;
      end else begin
        trk_same_next[entry] = newest_start ? pending_bucket[entry] == newest_bucket
                                            : pending_bucket[entry] == trk_bucket;
      end
    end
  end

  always_ff @(posedge clk) begin
    trk_same <= trk_same_next;
  end

  always_comb begin
    trk_match        = '0;
    trk_match_number = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      trk_match[entry] = pending_valid[entry] && trk_same[entry];
      trk_match_number = trk_match_number | (pending_number[entry] & {31{trk_match[entry]}});
    end
  end

  // a record of the bucket numbered at or after the start is the newest
  assign trk_override = record_request
                     && (newest_start ? record_bucket == newest_bucket
                                      : trk_active && record_bucket == trk_bucket);

  assign newest_read[0] = trk_need_read && trk_match == '0 && !trk_bucket[0];
  assign newest_read[1] = trk_need_read && trk_match == '0 && trk_bucket[0];

  // Records numbered before the start that still wait in the queue or the
  // record register are newer than every entry of the buffer and the
  // memories. The queue is searched from its tail back to its head, in
  // three registered steps.
  logic [QUEUE-1:0]  scan_match;
  logic              scan_register_match;
  logic [30:0]       scan_register_number;
  logic [6:0]        scan_head;
  logic [30:0]       scan_head_number;
  logic [QUEUE-1:0]  scan_wrapped;
  logic [QUEUE-1:0]  scan_unwrapped;
  logic [6:0]        scan_newer_slot;
  logic [6:0]        scan_older_slot;
  logic              scan_found;
  logic              scan_in_wrap;
  logic [6:0]        scan_slot;
  logic [1:0]        scan_step;
  logic              queue_found;
  logic [30:0]       queue_number;
  logic              queue_done;

  always_ff @(posedge clk) begin
    if (newest_start) begin
      for (int slot = 0; slot < QUEUE; slot++) begin
        scan_match[slot] <= queue_valid[slot] && queue_bucket[slot] == newest_bucket;
      end
      scan_register_match  <= request_q && bucket_q == newest_bucket;
      scan_register_number <= number_q;
      scan_head            <= queue_head;
      scan_head_number     <= queue_head_number;
    end
  end

  // slots below the head were written after those at and above it
  always_comb begin
    for (int slot = 0; slot < QUEUE; slot++) begin
      scan_wrapped[slot]   = scan_match[slot] && 7'(slot) < scan_head;
      scan_unwrapped[slot] = scan_match[slot] && 7'(slot) >= scan_head;
    end
    scan_newer_slot = '0;
    scan_older_slot = '0;
    for (int slot = 0; slot < QUEUE; slot++) begin
      if (scan_wrapped[slot]) begin
        scan_newer_slot = 7'(slot);
      end
      if (scan_unwrapped[slot]) begin
        scan_older_slot = 7'(slot);
      end
    end
  end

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
      scan_found   <= scan_match != '0 || scan_register_match;
      scan_in_wrap <= scan_wrapped != '0;
      scan_slot    <= scan_wrapped != '0 ? scan_newer_slot : scan_older_slot;
    end
    if (scan_step == 2'd2) begin
      queue_found <= scan_found;
      if (scan_match == '0) begin
        queue_number <= scan_register_number;
      end else if (scan_in_wrap) begin
        queue_number <= scan_head_number + 31'(scan_slot) + 31'(QUEUE) - 31'(scan_head);
      end else begin
        queue_number <= scan_head_number + 31'(scan_slot) - 31'(scan_head);
      end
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

  logic [1:0]               drain;
  logic [1:0][ENTRIES-1:0]  drain_select;
  logic [1:0][38:0]         write_word;
  logic [1:0]               inject_here;
  logic [1:0]               busy_high;

  for (genvar macro = 0; macro < 2; macro++) begin : gen_port
    logic [ENTRIES-1:0] candidates;
    logic [11:0]        drain_bucket;
    logic [30:0]        drain_number;

    always_comb begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        candidates[entry] = pending_valid[entry] && pending_bucket[entry][0] == 1'(macro);
      end
      drain_select[macro] = '0;
      for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
        if (candidates[entry]) begin
          drain_select[macro]        = '0;
          drain_select[macro][entry] = 1'b1;
        end
      end
      drain_bucket = '0;
      drain_number = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        drain_bucket = drain_bucket | (pending_bucket[entry] & {12{drain_select[macro][entry]}});
        drain_number = drain_number | (pending_number[entry] & {31{drain_select[macro][entry]}});
      end
    end

    assign busy_high[macro]   = clear_active || record_read[macro] || newest_read[macro];
    assign drain[macro]       = candidates != '0 && !busy_high[macro];
    assign sweep_read[macro]  = sweep_state == SWEEP_IDLE && !clear_active && sweep_bucket[0] == 1'(macro)
                             && !busy_high[macro] && candidates == '0 && newest_read == 2'd0;
    assign sweep_write[macro] = sweep_state == SWEEP_WRITE && !sweep_conflict && sweep_bucket[0] == 1'(macro)
                             && !busy_high[macro] && candidates == '0;
    assign sweep_drained[macro] = drain[macro] && drain_bucket == sweep_bucket;

    // The check bits are made as the entry drains. The word is 0 when the
    // macro has no pending entry. A sweep writes only then, and 0 is the
    // invalid entry it writes.
    assign write_word[macro] = candidates != '0 ? encode({1'b1, drain_number}) : 39'd0;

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

  assign drained = (drain_select[0] & {ENTRIES{drain[0]}}) | (drain_select[1] & {ENTRIES{drain[1]}});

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
        end else if (record_read[macro]) begin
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
  logic [30:0] first_hit_number;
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
    first_hit_number  <= hit_number;
    first_macro       <= bucket_q[0];
    first_number      <= number_q;
    second_tag        <= first_tag;
    second_hit        <= first_hit;
    second_hit_number <= first_hit_number;
    second_macro      <= first_macro;
    second_number     <= first_number;
    second_wraps      <= !at_least(first_number, log_tail);
    second_hit_live   <= live(first_hit_number, log_tail, first_number, !at_least(first_number, log_tail));
  end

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

  // An override decides at once. Otherwise the queue's search decides when
  // it found a record, and the buffer or the memory read when it did not.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_active     <= 1'b0;
      trk_need_read  <= 1'b0;
      trk_reading    <= 1'b0;
      trk_overridden <= 1'b0;
      read_done      <= 1'b0;
    end else begin
      if (newest_start) begin
        trk_active     <= 1'b1;
        trk_need_read  <= !trk_override;
        trk_reading    <= 1'b0;
        trk_overridden <= trk_override;
        read_done      <= 1'b0;
      end else if (newest_stop) begin
        trk_active     <= 1'b0;
        trk_need_read  <= 1'b0;
        trk_reading    <= 1'b0;
        trk_overridden <= 1'b0;
      end else begin
        if (trk_override) begin
          trk_overridden <= 1'b1;
        end
        if (trk_override || (trk_need_read && trk_match != '0) || newest_read != 2'd0) begin
          trk_need_read <= 1'b0;
        end
        if (trk_need_read && trk_match != '0) begin
          read_done <= 1'b1;
        end
        if (newest_read != 2'd0) begin
          trk_reading <= 1'b1;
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
    if (trk_override) begin
      trk_override_number <= record_number;
    end
    if (trk_need_read && trk_match != '0) begin
      read_valid  <= 1'b1;
      read_number <= trk_match_number;
    end else if (trk_reading && late_valid && late_owner == OWNER_NEWEST) begin
      read_valid  <= late_data[31] && late_live;
      read_number <= late_data[30:0];
    end
  end

  assign newest_resolved = trk_active && (trk_overridden || (queue_done && (queue_found || read_done)));
  assign newest_valid    = trk_overridden || queue_found || read_valid;
  assign newest_number   = trk_overridden ? trk_override_number
                         : queue_found    ? queue_number : read_number;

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
