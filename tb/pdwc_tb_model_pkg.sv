// ---------------------------------------------------------------------------
// pdwc_tb_model_pkg.sv    Reference model and scoreboard of pdwc
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

package pdwc_tb_model_pkg;

  import pdwc_tb_common_pkg::*;

  // =========================================================================
  // Types
  // =========================================================================

  typedef struct {
    logic [29:0] key;
    logic [7:0]  disk;
    line_t       p;
    line_t       q;
    longint      t_pair;
    longint      t_host;
    int          ordinal;
  } delta_t;

  typedef struct {
    logic [29:0] key;
    line_t       p;
    line_t       q;
    logic [30:0] number;
    logic [30:0] prev;
    logic        prev_valid;
    logic [2:0]  status;
    longint      t_exit;
    longint      t_num_lo;
    longint      t_num_hi;
    int          seg_lo;
    int          seg_hi;
    bit          placed;
    bit          predicted;
  } record_t;

  typedef struct {
    logic [29:0] key;
    line_t       old_p;
    line_t       old_q;
    line_t       new_p;
    line_t       new_q;
    longint      t_p;
    longint      t_q;
    longint      t_valid_p;
    longint      t_new_p;
    longint      t_new_q;
    bit          got_q;
    bit          seen_valid_p;
    bit          got_new_p;
    bit          got_new_q;
    logic        hit;
    logic        newest_valid;
    logic [30:0] newest;
    logic [2:0]  status;
    int          stalls;
    int          latency;
    bit          qualified;
    bit          timed;
    bit          behind_q_half;
    longint      staging_at_p;
    bit          early_rule;
    int          pos_lo;
    int          pos_hi;
    bit          placed;
  } merge_t;

  typedef struct {
    logic [30:0] value;
    longint      t_early;
    longint      t_late;
  } history_t;

  typedef struct {
    bit          valid [4];
    logic [29:0] key [4];
    int          start [4];
    bit          plru [3];
    bit          plru_known [3];
    bit          lines_known;
    bit          ever_unknown;
  } set_model_t;

  typedef struct {
    longint time_key;
    bit     is_flush;
    int     index;
    bit     ambiguous;
  } event_t;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // =========================================================================
  // Scoreboard
  // =========================================================================

  class pdwc_tb_scoreboard;

    // ----------------------------------------------------------------------
    // Run state
    // ----------------------------------------------------------------------

    int          errors;
    longint      now;
    string       phase_name;

    int          expected_disk_err;
    int          expected_pair_err;
    int          expected_unmatched;
    int          expected_order_err;
    longint      records_since_reset;
    longint      merges_since_reset;
    logic [7:0]  irq_seen;

    host_beat_t  host_queue[$];
    bit          read_enabled;
    bit          merge_open;
    int          open_merge;

    bit          drained;
    longint      misses_since_drain;
    longint      records_since_drain;
    int          set_misses [128];
    int          key_touch[int];
    bit          key_merged[int];
    bit          flush_active;
    longint      last_hold;

    bit          eviction_watch;
    longint      watch_deltas;
    longint      watch_merges;
    longint      watch_records;

    int          largest_latency;
    int          largest_other_latency;
    int          merges_total;
    int          timed_merges;
    bit          time_every_merge;
    int          records_total;
    int          deltas_total;
    int          slice_deltas [4];
    int          slice_outputs [4];
    int          epochs;
    int          predicted_outputs;
    int          chain_checks;
    int          newest_checks;
    int          hit_checks;
    int          chain_live;
    int          chain_dead;
    int          grant_checks;

    // ----------------------------------------------------------------------
    // Epoch state, dropped at every core reset
    // ----------------------------------------------------------------------

    delta_t      deltas[$];
    int          key_deltas[int][$];
    record_t     records[$];
    int          record_by_number[int];
    merge_t      merges[$];
    int          wait_new_p[$];
    int          wait_new_q[$];
    logic [30:0] segment_base[$];
    longint      segment_start[$];
    longint      segment_early[$];
    longint      segment_late[$];
    history_t    tail_history[$];
    history_t    size_history[$];
    longint      flush_times[$];
    longint      flush_ends[$];
    bit          slice_injected [4];
    longint      index_poison_time;
    bit          half_pending;
    record_t     half;
    longint      last_write_time;
    logic [1:0]  last_write_kind;
    bit          size_written;
    longint      largest_order;
    set_model_t  sets [128];

    function new();
      errors                = 0;
      now                   = 0;
      phase_name            = "start";
      largest_latency       = 0;
      largest_other_latency = 0;
      merges_total          = 0;
      timed_merges          = 0;
      time_every_merge      = 0;
      eviction_watch        = 0;
      watch_deltas          = 0;
      watch_merges          = 0;
      watch_records         = 0;
      records_total         = 0;
      deltas_total          = 0;
      epochs                = 0;
      predicted_outputs     = 0;
      chain_checks          = 0;
      newest_checks         = 0;
      hit_checks            = 0;
      chain_live            = 0;
      chain_dead            = 0;
      grant_checks          = 0;
      for (int s = 0; s < 4; s++) begin
        slice_deltas[s]  = 0;
        slice_outputs[s] = 0;
      end
      reset_state();
    endfunction

    // ----------------------------------------------------------------------
    // Reporting
    // ----------------------------------------------------------------------

    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", now, message);
      $display("BENCH FAIL");
      $error("%s", message);
    endfunction

    function int saturate(int value);
      return (value > 32'hFFFF) ? 32'hFFFF : value;
    endfunction

    // Numbering order in the epoch. Each REC_NEXT write starts a segment of
    // consecutive numbers, and the segments of one epoch never overlap.
    function longint ord(logic [30:0] number);
      logic [30:0] offset;
      int          last;
      last = segment_base.size() - 1;
      for (int k = 0; k < last; k++) begin
        offset = number - segment_base[k];
        if (longint'(offset) < segment_start[k + 1] - segment_start[k])
          return segment_start[k] + longint'(offset);
      end
      offset = number - segment_base[last];
      return segment_start[last] + longint'(offset);
    endfunction

    function logic [30:0] number_at(longint order);
      int k;
      k = segment_base.size() - 1;
      while (k > 0 && segment_start[k] > order)
        k--;
      return segment_base[k] + 31'(order - segment_start[k]);
    endfunction

    // ----------------------------------------------------------------------
    // Reset and configuration events
    // ----------------------------------------------------------------------

    function void reset_state();
      history_t entry;
      expected_disk_err   = 0;
      expected_pair_err   = 0;
      expected_unmatched  = 0;
      expected_order_err  = 0;
      records_since_reset = 0;
      merges_since_reset  = 0;
      irq_seen            = 8'h00;
      host_queue.delete();
      read_enabled        = 0;
      merge_open          = 0;
      open_merge          = -1;
      drained             = 0;
      flush_active        = 0;
      last_hold           = 0;
      clear_miss_bound();
      deltas.delete();
      key_deltas.delete();
      records.delete();
      record_by_number.delete();
      merges.delete();
      wait_new_p.delete();
      wait_new_q.delete();
      segment_base.delete();
      segment_start.delete();
      segment_early.delete();
      segment_late.delete();
      segment_base.push_back(31'd0);
      segment_start.push_back(0);
      segment_early.push_back(0);
      segment_late.push_back(0);
      tail_history.delete();
      size_history.delete();
      entry.value   = 31'd0;
      entry.t_early = 0;
      entry.t_late  = 0;
      tail_history.push_back(entry);
      entry.value = LOG_SIZE_RESET[30:0];
      size_history.push_back(entry);
      size_written  = 0;
      largest_order = -1;
      flush_times.delete();
      flush_ends.delete();
      for (int s = 0; s < 4; s++)
        slice_injected[s] = 0;
      index_poison_time = NEVER;
      half_pending      = 0;
      last_write_time   = -1;
      last_write_kind   = WR_LOG_P;
    endfunction

    function void core_reset();
      epoch_end(0);
      reset_state();
    endfunction

    function void host_enable();
      read_enabled = 1;
    endfunction

    function void tail_write(logic [30:0] value, longint t_early, longint t_late);
      history_t entry;
      entry.value   = value;
      entry.t_early = t_early;
      entry.t_late  = t_late;
      tail_history.push_back(entry);
    endfunction

    function void size_write(logic [30:0] value, longint t_early, longint t_late);
      history_t entry;
      entry.value   = value;
      entry.t_early = t_early;
      entry.t_late  = t_late;
      size_history.push_back(entry);
      size_written = 1;
    endfunction

    // Written only while no line is on its way to the log. A write after
    // the first record of the epoch starts a new segment.
    function void rec_next_write(logic [30:0] value, longint t_early, longint t_late);
      if (half_pending || host_queue.size() != 0)
        fail("bench: REC_NEXT written while a record may be on its way");
      if (records.size() == 0) begin
        segment_base[segment_base.size() - 1] = value;
      end else begin
        segment_base.push_back(value);
        segment_start.push_back(largest_order + 1);
        segment_early.push_back(t_early);
        segment_late.push_back(t_late);
      end
    endfunction

    function void counter_cleared(logic [11:0] address);
      case (address)
        REG_DISK_ERR_COUNT:  expected_disk_err  = 0;
        REG_PAIR_ERR_COUNT:  expected_pair_err  = 0;
        REG_UNMATCHED_COUNT: expected_unmatched = 0;
        REG_ORDER_ERR_COUNT: expected_order_err = 0;
        default: ;
      endcase
    endfunction

    function void irq_cleared(logic [7:0] mask);
      irq_seen &= ~mask;
    endfunction

    function void flush_started();
      flush_active = 1;
      clear_miss_bound();
      drained = 0;
      flush_times.push_back(now);
    endfunction

    function void flush_finished();
      flush_active = 0;
      flush_ends.push_back(now);
    endfunction

    function void line_injected(logic [3:0] slices);
      for (int s = 0; s < 4; s++)
        if (slices[s])
          slice_injected[s] = 1;
    endfunction

    function void index_double_injected();
      if (index_poison_time == NEVER)
        index_poison_time = now;
    endfunction

    // Records still inside the design are bounded by the deltas that may have
    // missed since the design was last seen empty. A delta can miss only when
    // its key is new since then, or its set took a possible miss or its key
    // was merged after the key's last delta.
    function void clear_miss_bound();
      misses_since_drain  = 0;
      records_since_drain = 0;
      key_touch.delete();
      key_merged.delete();
      for (int s = 0; s < 128; s++)
        set_misses[s] = 0;
    endfunction

    function void count_possible_miss(logic [29:0] key);
      int slot;
      int index;
      slot  = 32 * int'(slice_of(key)) + int'(set_of(key));
      index = int'(key);
      if (!key_touch.exists(index) || key_touch[index] != set_misses[slot] || key_merged.exists(index)) begin
        misses_since_drain++;
        set_misses[slot]++;
      end
      key_touch[index] = set_misses[slot];
      key_merged.delete(index);
    endfunction

    function longint staging_bound();
      return misses_since_drain + longint'(host_queue.size()) - records_since_drain;
    endfunction

    // An edge where the host or write port held a beat back
    function void note_hold();
      last_hold = now;
    endfunction

    function void mark_drained();
      drained = 1;
      clear_miss_bound();
    endfunction

    function bit idle();
      return host_queue.size() == 0 && !merge_open && wait_new_p.size() == 0 &&
             wait_new_q.size() == 0 && !half_pending;
    endfunction

    // Started with every set of every slice full and drained, and followed
    // only by new keys. Each delta then evicts a line, unless a merge has
    // emptied a way of its set, so at least this many records are due.
    function void start_eviction_watch();
      eviction_watch = 1;
      watch_deltas   = 0;
      watch_merges   = 0;
      watch_records  = 0;
    endfunction

    function void stop_eviction_watch();
      eviction_watch = 0;
    endfunction

    function longint records_due();
      longint due;
      if (!eviction_watch)
        return 0;
      due = watch_deltas - watch_merges - watch_records;
      return (due > 0) ? due : 0;
    endfunction

    function bit new_q_due();
      return wait_new_q.size() != 0 && merges[wait_new_q[0]].got_q;
    endfunction

    function bit outputs_due();
      return records_due() > 0 || wait_new_p.size() != 0 || new_q_due();
    endfunction

    function string outputs_due_text();
      string text;
      text = $sformatf("%0d records", records_due());
      if (wait_new_p.size() != 0)
        text = {text, $sformatf(" and the new P of the merge of key %h (old P at cycle %0d)",
                                merges[wait_new_p[0]].key, merges[wait_new_p[0]].t_p)};
      else if (new_q_due())
        text = {text, $sformatf(" and the new Q of the merge of key %h (old Q at cycle %0d)",
                                merges[wait_new_q[0]].key, merges[wait_new_q[0]].t_q)};
      return text;
    endfunction

    // ----------------------------------------------------------------------
    // Host and read return ports
    // ----------------------------------------------------------------------

    function void host_accept(host_beat_t beat);
      host_queue.push_back(beat);
    endfunction

    function void count_unmatched();
      expected_unmatched      = saturate(expected_unmatched + 1);
      irq_seen[IRQ_UNMATCHED] = 1'b1;
    endfunction

    function void count_pair_err();
      expected_pair_err      = saturate(expected_pair_err + 1);
      irq_seen[IRQ_PAIR_ERR] = 1'b1;
    endfunction

    function void count_order_err();
      expected_order_err      = saturate(expected_order_err + 1);
      irq_seen[IRQ_ORDER_ERR] = 1'b1;
    endfunction

    function void read_accept(logic [31:0] meta, line_t data);
      merge_t merge;
      if (!read_enabled) begin
        if (meta[1:0] == RD_OLD_DATA)
          count_unmatched();
        return;
      end
      case (meta[1:0])
        RD_OLD_DATA: pair_old_data(meta, data);
        RD_OLD_P: begin
          if (merge_open) begin
            count_order_err();
          end else begin
            if (wait_new_p.size() != 0 || wait_new_q.size() != 0)
              fail($sformatf("old P of key %h accepted before the new Q of the merge of key %h (old P at cycle %0d, old Q at cycle %0d) left",
                             meta[31:2], merges[merges.size() - 1].key, merges[merges.size() - 1].t_p,
                             merges[merges.size() - 1].t_q));
            merge              = '{default: '0};
            merge.key          = meta[31:2];
            merge.old_p        = data;
            merge.t_p          = now;
            merge.staging_at_p = staging_bound();
            merge.qualified    = drained && !flush_active && staging_bound() <= longint'(STAGING_RECORDS - 16);
            merge.timed        = merge.qualified || time_every_merge;
            merge.early_rule   = merge.qualified && now - last_hold > longint'(LOOKUP_WINDOW);
            if (eviction_watch)
              watch_merges++;
            key_merged[int'(merge.key)] = 1;
            merge.pos_lo       = -1;
            merge.pos_hi       = -1;
            merges.push_back(merge);
            open_merge = merges.size() - 1;
            merge_open = 1;
            wait_new_p.push_back(open_merge);
          end
        end
        RD_OLD_Q: begin
          if (!merge_open || meta[31:2] != merges[open_merge].key) begin
            count_order_err();
          end else begin
            merges[open_merge].old_q = data;
            merges[open_merge].t_q   = now;
            merges[open_merge].got_q = 1;
            merge_open               = 0;
            merges_since_reset++;
          end
        end
        default: count_order_err();
      endcase
    endfunction

    function void pair_old_data(logic [31:0] meta, line_t data);
      logic [15:0] tag;
      logic [7:0]  disk;
      logic [5:0]  chunk;
      logic [15:0] distance;
      host_beat_t  head;
      tag   = meta[17:2];
      disk  = meta[25:18];
      chunk = meta[31:26];
      forever begin
        if (host_queue.size() == 0) begin
          count_unmatched();
          return;
        end
        head     = host_queue[0];
        distance = tag - head.tag;
        if (distance == 16'd0) begin
          void'(host_queue.pop_front());
          if (disk != head.disk || chunk != chunk_of(head.key)) begin
            count_pair_err();
          end else if (disk == 8'hFF) begin
            expected_disk_err      = saturate(expected_disk_err + 1);
            irq_seen[IRQ_DISK_ERR] = 1'b1;
          end else begin
            add_delta(head, data);
          end
          return;
        end else if (distance < 16'h8000) begin
          void'(host_queue.pop_front());
          count_pair_err();
        end else begin
          count_unmatched();
          return;
        end
      end
    endfunction

    function void add_delta(host_beat_t beat, line_t old_data);
      delta_t delta;
      int     key;
      key           = int'(beat.key);
      delta.key     = beat.key;
      delta.disk    = beat.disk;
      delta.p       = beat.data ^ old_data;
      delta.q       = q_scale(delta.p, beat.disk);
      delta.t_pair  = now;
      delta.t_host  = beat.t_accept;
      delta.ordinal = key_deltas.exists(key) ? key_deltas[key].size() : 0;
      deltas.push_back(delta);
      if (eviction_watch)
        watch_deltas++;
      key_deltas[key].push_back(deltas.size() - 1);
      count_possible_miss(beat.key);
      slice_deltas[slice_of(beat.key)]++;
      deltas_total++;
    endfunction

    // ----------------------------------------------------------------------
    // Write port
    // ----------------------------------------------------------------------

    // Called at every clock edge, before write_accept, to time merges
    function void write_edge(bit valid, bit ready, logic [63:0] meta);
      int m;
      if (wait_new_p.size() == 0)
        return;
      m = wait_new_p[0];
      if (merges[m].seen_valid_p || now <= merges[m].t_p)
        return;
      if (valid && meta[1:0] == WR_NEW_P) begin
        merges[m].seen_valid_p  = 1;
        merges[m].t_valid_p     = now;
        merges[m].latency       = int'(now - merges[m].t_p) - merges[m].stalls;
        merges[m].behind_q_half = last_write_time == now - 1 && last_write_kind == WR_LOG_Q;
        if (merges[m].timed) begin
          timed_merges++;
          if (merges[m].latency > largest_latency)
            largest_latency = merges[m].latency;
          assert (merges[m].latency <= MERGE_LATENCY_LIMIT)
          else begin
            errors++;
            $display("ERROR cycle %0d: merge of key %h: new P valid %0d cycles (wr_ready high) after old P at cycle %0d (%s%s)",
                     now, merges[m].key, merges[m].latency, merges[m].t_p, phase_name,
                     merges[m].qualified ? "" : $sformatf(", up to %0d records held", merges[m].staging_at_p));
            $display("BENCH FAIL");
            $error("merge latency %0d exceeds %0d", merges[m].latency, MERGE_LATENCY_LIMIT);
          end
        end else if (merges[m].latency > largest_other_latency) begin
          largest_other_latency = merges[m].latency;
        end
      end else if (!ready) begin
        merges[m].stalls++;
      end
    endfunction

    function void write_accept(logic [63:0] meta, line_t data);
      int m;
      last_write_time = now;
      last_write_kind = meta[1:0];
      case (meta[1:0])
        WR_LOG_P: begin
          if (half_pending)
            fail($sformatf("log P half of record %0d follows the P half of record %0d", meta[62:32], half.number));
          if (meta[63] != 1'b0)
            fail("log P half has unused bit 63 set");
          half          = '{default: '0};
          half.key      = meta[31:2];
          half.number   = meta[62:32];
          half.p        = data;
          half.seg_lo   = -1;
          half.seg_hi   = -1;
          half_pending  = 1;
        end
        WR_LOG_Q: begin
          if (!half_pending) begin
            fail("log Q half without a P half before it");
          end else begin
            if (meta[63:37] != '0)
              fail($sformatf("log Q half of record %0d has unused bits set: %h", half.number, meta));
            half.prev       = meta[32:2];
            half.prev_valid = meta[33];
            half.status     = meta[36:34];
            half.q          = data;
            half.t_exit     = now;
            half_pending    = 0;
            add_record(half);
          end
        end
        WR_NEW_P: begin
          if (half_pending)
            fail($sformatf("new P between the halves of record %0d", half.number));
          if (wait_new_p.size() == 0) begin
            fail($sformatf("new P of key %h with no merge waiting for it", meta[31:2]));
          end else begin
            m = wait_new_p.pop_front();
            if (meta[31:2] != merges[m].key)
              fail($sformatf("new P carries key %h, the open merge is for key %h", meta[31:2], merges[m].key));
            merges[m].new_p     = data;
            merges[m].hit       = meta[32];
            merges[m].newest    = meta[63:33];
            merges[m].got_new_p = 1;
            merges[m].t_new_p   = now;
            wait_new_q.push_back(m);
          end
        end
        default: begin
          if (half_pending)
            fail($sformatf("new Q between the halves of record %0d", half.number));
          if (wait_new_q.size() == 0) begin
            fail($sformatf("new Q of key %h with no new P before it", meta[31:2]));
          end else begin
            m = wait_new_q.pop_front();
            if (!merges[m].got_q)
              fail($sformatf("new Q of key %h left before its old Q was accepted", merges[m].key));
            if (meta[31:2] != merges[m].key)
              fail($sformatf("new Q carries key %h, the merge is for key %h", meta[31:2], merges[m].key));
            if (meta[32] != merges[m].hit)
              fail($sformatf("merge of key %h: hit %0d in new P, %0d in new Q", merges[m].key, merges[m].hit, meta[32]));
            if (meta[63:37] != '0)
              fail($sformatf("new Q of key %h has unused bits set: %h", merges[m].key, meta));
            merges[m].newest_valid = meta[33];
            merges[m].status       = meta[36:34];
            merges[m].new_q        = data;
            merges[m].got_new_q    = 1;
            merges[m].t_new_q      = now;
            merges_total++;
            slice_outputs[slice_of(merges[m].key)]++;
            check_merge_now(m);
          end
        end
      endcase
    endfunction

    function void check_merge_now(int m);
      merge_t merge;
      merge = merges[m];
      if (merge.status[STATUS_FLUSHED])
        fail($sformatf("new Q of key %h has the flushed status bit", merge.key));
      if (merge.status[1:0] != 2'b00 && !slice_injected[slice_of(merge.key)])
        fail($sformatf("new Q of key %h has status %b with no injected error", merge.key, merge.status));
      if (!merge.hit) begin
        if (merge.new_p != merge.old_p)
          fail($sformatf("merge of key %h missed but new P differs from old P", merge.key));
        if (merge.new_q != merge.old_q)
          fail($sformatf("merge of key %h missed but new Q differs from old Q", merge.key));
        if (merge.status != 3'b000)
          fail($sformatf("merge of key %h missed but reports status %b", merge.key, merge.status));
      end
    endfunction

    function void add_record(record_t record);
      int number;
      number = int'(record.number);
      if (record_by_number.exists(number))
        fail($sformatf("record number %0d used twice (keys %h and %h)", record.number,
                       records[record_by_number[number]].key, record.key));
      if (record.status[1:0] != 2'b00 && !slice_injected[slice_of(record.key)])
        fail($sformatf("record %0d of key %h has status %b with no injected error", record.number,
                       record.key, record.status));
      if (record.status[STATUS_FLUSHED] && flush_times.size() == 0)
        fail($sformatf("record %0d of key %h has the flushed bit but no flush was started", record.number,
                       record.key));
      if (ord(record.number) > largest_order)
        largest_order = ord(record.number);
      records.push_back(record);
      record_by_number[number] = records.size() - 1;
      records_since_reset++;
      records_since_drain++;
      records_total++;
      if (eviction_watch)
        watch_records++;
      slice_outputs[slice_of(record.key)]++;
    endfunction

    // ----------------------------------------------------------------------
    // Queries for directed tests
    // ----------------------------------------------------------------------

    function logic [29:0] last_key();
      if (deltas.size() == 0)
        return make_key(24'h5A5A5A, 6'd0);
      return deltas[deltas.size() - 1].key;
    endfunction

    function int merge_count();
      return merges.size();
    endfunction

    function bit merge_done(int m);
      return m < merges.size() && merges[m].got_new_q;
    endfunction

    function logic [2:0] merge_status(int m);
      return merges[m].status;
    endfunction

    function int merge_latency(int m);
      return merges[m].seen_valid_p ? merges[m].latency : -1;
    endfunction

    function bit merge_qualified(int m);
      return merges[m].qualified;
    endfunction

    function longint merge_old_p_time(int m);
      return merges[m].t_p;
    endfunction

    function bit merge_behind_q_half(int m);
      return merges[m].behind_q_half;
    endfunction

    function longint merge_staging_bound(int m);
      return merges[m].staging_at_p;
    endfunction

    function logic merge_hit(int m);
      return merges[m].hit;
    endfunction

    function logic merge_newest_valid(int m);
      return merges[m].newest_valid;
    endfunction

    function logic [30:0] merge_newest(int m);
      return merges[m].newest;
    endfunction

    function int record_count();
      return records.size();
    endfunction

    function logic [29:0] record_key(int r);
      return records[r].key;
    endfunction

    function logic [2:0] record_status(int r);
      return records[r].status;
    endfunction

    function logic [30:0] record_number(int r);
      return records[r].number;
    endfunction

    function logic record_prev_valid(int r);
      return records[r].prev_valid;
    endfunction

    function logic [30:0] record_prev(int r);
      return records[r].prev;
    endfunction

    // With wr_ready high the P half left one cycle before the Q half
    function longint record_p_half_time(int r);
      return records[r].t_exit - 1;
    endfunction

    function int delta_count();
      return deltas.size();
    endfunction

    function longint delta_pair_time(int g);
      return deltas[g].t_pair;
    endfunction

    function logic [30:0] next_number_seen();
      return number_at(largest_order + 1);
    endfunction

    // REC_NEXT values possible between t_lo and t_hi, from the numbering
    // windows of the records and the times of REC_NEXT writes
    function void next_candidates(longint t_lo, longint t_hi, ref logic [30:0] values[$]);
      longint count_lo;
      longint count_hi;
      longint order;
      int     k;
      count_lo = segment_start[0];
      count_hi = segment_start[0];
      foreach (records[r]) begin
        order = ord(records[r].number);
        if (records[r].t_num_hi < t_lo && order + 1 > count_lo)
          count_lo = order + 1;
        if (records[r].t_num_lo <= t_hi && order + 1 > count_hi)
          count_hi = order + 1;
      end
      values.delete();
      for (longint c = count_lo; c <= count_hi; c++) begin
        k = segment_base.size() - 1;
        while (k > 0 && segment_start[k] > c)
          k--;
        // Right at a segment start, the old count runs on until the write
        if (k > 0 && segment_start[k] == c && segment_late[k] >= t_lo)
          values.push_back(segment_base[k - 1] + 31'(c - segment_start[k - 1]));
        if (k == 0 || segment_start[k] != c || segment_early[k] <= t_hi)
          values.push_back(segment_base[k] + 31'(c - segment_start[k]));
      end
    endfunction

    // ----------------------------------------------------------------------
    // History windows
    // ----------------------------------------------------------------------

    function void values_in_window(ref history_t history[$], input longint t_lo, input longint t_hi,
                                   ref logic [30:0] values[$]);
      longint valid_until;
      values.delete();
      for (int k = 0; k < history.size(); k++) begin
        valid_until = (k + 1 < history.size()) ? history[k + 1].t_late : NEVER;
        if (history[k].t_early <= t_hi && valid_until >= t_lo)
          values.push_back(history[k].value);
      end
    endfunction

    function bit is_live(logic [30:0] record, logic [30:0] next, logic [30:0] tail);
      logic [30:0] age;
      logic [30:0] span;
      age  = next - record;
      span = next - tail;
      return age <= span;
    endfunction

    // 1 live under every candidate, 0 dead under every candidate, 2 either
    function int liveness(logic [30:0] record, logic [30:0] nexts[$], logic [30:0] tails[$]);
      bit any_live;
      bit any_dead;
      any_live = 0;
      any_dead = 0;
      foreach (nexts[n])
        foreach (tails[t])
          if (is_live(record, nexts[n], tails[t]))
            any_live = 1;
          else
            any_dead = 1;
      if (any_live && !any_dead)
        return 1;
      if (any_dead && !any_live)
        return 0;
      return 2;
    endfunction

    // ----------------------------------------------------------------------
    // Segment search: XOR of deltas [lo, hi) of one key equals value
    // ----------------------------------------------------------------------

    function bit find_segment(input line_t value, input bit allow_flip, ref line_t prefix[$],
                              ref int lookup[longint], output int lo, output int hi);
      line_t target;
      line_t candidate;
      longint low_word;
      lo = -1;
      hi = -1;
      for (int attempt = 0; attempt < (allow_flip ? 2 : 1); attempt++) begin
        candidate = (attempt == 0) ? value : (value ^ line_t'(3));
        for (int i = 0; i + 1 < prefix.size(); i++) begin
          target   = prefix[i] ^ candidate;
          low_word = longint'(target[63:0]);
          if (lookup.exists(low_word)) begin
            if (lookup[low_word] > i && prefix[lookup[low_word]] == target) begin
              lo = i;
              hi = lookup[low_word];
              return 1;
            end
          end
        end
      end
      return 0;
    endfunction

    // ----------------------------------------------------------------------
    // End of an epoch: a core reset (partial) or the end of a test (complete)
    // ----------------------------------------------------------------------

    function void epoch_end(bit complete);
      int          order_to_record[longint];
      int          key_records[int][$];
      int          key_merges[int][$];
      int          bucket_records[int][$];
      int          keys[int];
      longint      first_gap;
      longint      suffix_min;
      longint      position;
      int          r;
      int          key;

      epochs++;
      if (half_pending && complete)
        fail($sformatf("log P half of record %0d never got its Q half", half.number));
      half_pending = 0;

      if (complete) begin
        if (merge_open || wait_new_p.size() != 0 || wait_new_q.size() != 0)
          fail("a merge was still open at the end of the test");
        if (host_queue.size() != 0)
          fail($sformatf("%0d host beats never got their old data", host_queue.size()));
      end

      // Numbering: unique (checked on arrival), consecutive from the base
      foreach (records[i])
        order_to_record[ord(records[i].number)] = i;
      first_gap = longint'(records.size());
      for (longint k = 0; k < longint'(records.size()); k++)
        if (!order_to_record.exists(k)) begin
          first_gap = k;
          break;
        end
      if (complete && first_gap != longint'(records.size()))
        fail($sformatf("record numbers are not consecutive from %0d: %0d records left, number %0d missing",
                       segment_base[0], records.size(), number_at(first_gap)));

      // Latest numbering time: no later than the exit of any later-numbered record
      suffix_min = NEVER;
      if (order_to_record.last(position) != 0)
        do begin
          r = order_to_record[position];
          if (records[r].t_exit < suffix_min)
            suffix_min = records[r].t_exit;
          records[r].t_num_hi = suffix_min;
        end while (order_to_record.prev(position) != 0);

      // Group by key and bucket, in numbering order
      if (order_to_record.first(position) != 0)
        do begin
          r   = order_to_record[position];
          key = int'(records[r].key);
          key_records[key].push_back(r);
          bucket_records[int'(bucket_of(records[r].key))].push_back(r);
          keys[key] = 1;
        end while (order_to_record.next(position) != 0);
      foreach (merges[m])
        if (merges[m].got_new_q) begin
          key_merges[int'(merges[m].key)].push_back(m);
          keys[int'(merges[m].key)] = 1;
        end
      foreach (key_deltas[k])
        keys[k] = 1;

      foreach (keys[k])
        place_key(k, complete, key_records, key_merges);

      check_cache_model(complete, key_records, key_merges);
      check_chains(complete, first_gap, order_to_record);
      check_newest(complete, key_records, bucket_records);

      deltas.delete();
      key_deltas.delete();
      records.delete();
      record_by_number.delete();
      merges.delete();
      largest_order = -1;
    endfunction

    // ----------------------------------------------------------------------
    // Deltas of a key that must be before a merge's lookup (early), and the
    // deltas that may be in it (late). The early rule holds only when no port
    // and no staging buffer held traffic back in the 40 cycles before old P.
    // A delta whose host beat came after old P is queued behind the lookup.
    // ----------------------------------------------------------------------

    function void merge_window(int m, ref int indices[$], output int early, output int late);
      early = 0;
      late  = 0;
      for (int k = 0; k < indices.size(); k++) begin
        if (merges[m].early_rule && deltas[indices[k]].t_host < merges[m].t_p - longint'(LOOKUP_WINDOW))
          early = k + 1;
        if (deltas[indices[k]].t_host <= merges[m].t_p)
          late = k + 1;
      end
    endfunction

    // ----------------------------------------------------------------------
    // Segments of one key: every output holds a run of consecutive deltas
    // ----------------------------------------------------------------------

    function void place_key(int key, bit complete, ref int key_records[int][$], ref int key_merges[int][$]);
      int     indices[$];
      int     list[$];
      line_t  prefix_p[$];
      line_t  prefix_q[$];
      int     lookup[longint];
      int     lo;
      int     hi;
      int     count;
      int     cover_lo[$];
      int     cover_hi[$];
      string  cover_name[$];
      int     r;
      int     m;
      int     last_lo;
      int     next_position;
      int     early;
      int     late;
      int     candidate;
      bit     interior;
      bit     found;
      line_t  value;
      string  name;

      if (key_deltas.exists(key))
        indices = key_deltas[key];
      count = indices.size();
      prefix_p.push_back('0);
      prefix_q.push_back('0);
      lookup[0] = 0;
      for (int k = 0; k < count; k++) begin
        prefix_p.push_back(prefix_p[k] ^ deltas[indices[k]].p);
        prefix_q.push_back(prefix_q[k] ^ deltas[indices[k]].q);
        lookup[longint'(prefix_p[k + 1][63:0])] = k + 1;
      end

      // Records, in numbering order
      last_lo = -1;
      list.delete();
      if (key_records.exists(key))
        list = key_records[key];
      foreach (list[i]) begin
        r    = list[i];
        name = $sformatf("record %0d of key %h", records[r].number, records[r].key);
        if (!find_segment(records[r].p, records[r].status[STATUS_UNCORRECTABLE], prefix_p, lookup, lo, hi)) begin
          fail($sformatf("%s: P half is not the XOR of consecutive deltas of the key (%0d deltas)", name, count));
          continue;
        end
        if ((prefix_q[hi] ^ prefix_q[lo]) != records[r].q)
          fail($sformatf("%s: Q half differs from the scaled deltas %0d to %0d", name, lo, hi - 1));
        if (lo <= last_lo)
          fail($sformatf("%s: holds deltas %0d to %0d, older than those of an earlier-numbered record",
                         name, lo, hi - 1));
        last_lo             = lo;
        records[r].seg_lo   = lo;
        records[r].seg_hi   = hi;
        records[r].placed   = 1;
        records[r].t_num_lo = deltas[indices[hi - 1]].t_pair;
        cover_lo.push_back(lo);
        cover_hi.push_back(hi);
        cover_name.push_back(name);
      end

      // Merge hits
      list.delete();
      if (key_merges.exists(key))
        list = key_merges[key];
      foreach (list[i]) begin
        m = list[i];
        if (!merges[m].hit)
          continue;
        name  = $sformatf("merge of key %h at cycle %0d", merges[m].key, merges[m].t_p);
        value = merges[m].new_p ^ merges[m].old_p;
        if (!find_segment(value, merges[m].status[STATUS_UNCORRECTABLE], prefix_p, lookup, lo, hi)) begin
          fail($sformatf("%s: new P XOR old P is not the XOR of consecutive deltas of the key (%0d deltas)",
                         name, count));
          continue;
        end
        if ((prefix_q[hi] ^ prefix_q[lo]) != (merges[m].new_q ^ merges[m].old_q))
          fail($sformatf("%s: new Q XOR old Q differs from the scaled deltas %0d to %0d", name, lo, hi - 1));
        merges[m].pos_lo = lo;
        merges[m].pos_hi = hi;
        merges[m].placed = 1;
        cover_lo.push_back(lo);
        cover_hi.push_back(hi);
        cover_name.push_back(name);
      end

      // Disjoint, and complete at the end of a test
      for (int a = 0; a < cover_lo.size(); a++)
        for (int b = a + 1; b < cover_lo.size(); b++)
          if (cover_lo[a] < cover_hi[b] && cover_lo[b] < cover_hi[a])
            fail($sformatf("key %h: %s and %s both hold delta %0d", key, cover_name[a], cover_name[b],
                           (cover_lo[a] > cover_lo[b]) ? cover_lo[a] : cover_lo[b]));
      if (complete)
        for (int k = 0; k < count; k++) begin
          found = 0;
          foreach (cover_lo[c])
            if (cover_lo[c] <= k && k < cover_hi[c])
              found = 1;
          if (!found) begin
            fail($sformatf("key %h: delta %0d (disk %0d, paired at cycle %0d) is in no record and no merge",
                           key, k, deltas[indices[k]].disk, deltas[indices[k]].t_pair));
            break;
          end
        end

      // Merge order against delta timing
      next_position = 0;
      list.delete();
      if (key_merges.exists(key))
        list = key_merges[key];
      foreach (list[i]) begin
        m     = list[i];
        name  = $sformatf("merge of key %h at cycle %0d", merges[m].key, merges[m].t_p);
        merge_window(m, indices, early, late);
        if (merges[m].hit) begin
          if (!merges[m].placed)
            continue;
          if (merges[m].pos_hi < early)
            fail($sformatf("%s: delta %0d, accepted at cycle %0d, is neither in an earlier record nor in the merge",
                           name, merges[m].pos_hi, deltas[indices[merges[m].pos_hi]].t_host));
          if (merges[m].pos_hi > late)
            fail($sformatf("%s: holds delta %0d, whose host beat was accepted at cycle %0d, after old P",
                           name, merges[m].pos_hi - 1, deltas[indices[merges[m].pos_hi - 1]].t_host));
          if (merges[m].pos_lo < next_position)
            fail($sformatf("%s: holds deltas older than an earlier merge of the key", name));
          next_position = merges[m].pos_hi;
        end else begin
          candidate = (early > next_position) ? early : next_position;
          found     = 0;
          for (int b = candidate; b <= late && b <= count; b++) begin
            interior = 0;
            foreach (cover_lo[c])
              if (cover_lo[c] < b && b < cover_hi[c])
                interior = 1;
            if (!interior) begin
              found            = 1;
              merges[m].pos_lo = b;
              merges[m].pos_hi = b;
              merges[m].placed = 1;
              next_position    = b;
              break;
            end
          end
          if (!found)
            fail($sformatf("%s: reported a miss, but deltas %0d and later of the key were cached then",
                           name, candidate));
        end
      end
    endfunction

    // ----------------------------------------------------------------------
    // Previous-record chains and the log ring
    // ----------------------------------------------------------------------

    function void check_chains(bit complete, longint first_gap, ref int order_to_record[longint]);
      int          last_in_bucket[int];
      logic [30:0] tails[$];
      logic [30:0] span_tails[$];
      logic [30:0] sizes[$];
      logic [30:0] nexts[$];
      longint      position;
      int          r;
      int          e;
      int          bucket;
      int          live;
      bit          fits;
      string       name;

      if (!order_to_record.first(position) != 0)
        return;
      do begin
        r      = order_to_record[position];
        bucket = int'(bucket_of(records[r].key));
        name   = $sformatf("record %0d of key %h", records[r].number, records[r].key);
        if (position > first_gap || records[r].t_num_hi >= index_poison_time) begin
          last_in_bucket[bucket] = r;
          continue;
        end
        values_in_window(tail_history, records[r].t_num_lo, records[r].t_num_hi, tails);
        nexts.delete();
        nexts.push_back(records[r].number);
        nexts.push_back(records[r].number + 31'd1);

        chain_checks++;
        if (!last_in_bucket.exists(bucket)) begin
          if (records[r].prev_valid)
            fail($sformatf("%s: names record %0d as previous, but it is the first record of bucket %h",
                           name, records[r].prev, bucket));
        end else begin
          // The index entry may have been swept whenever the record was dead,
          // so it must be named only if it stayed live since it was numbered
          e    = last_in_bucket[bucket];
          values_in_window(tail_history, records[e].t_num_lo, records[r].t_num_hi, span_tails);
          live = liveness(records[e].number, nexts, span_tails);
          if (live != 1 && liveness(records[e].number, nexts, tails) == 0)
            live = 0;
          else if (live != 1)
            live = 2;
          if (live == 1)
            chain_live++;
          else if (live == 0)
            chain_dead++;
          if (records[r].prev_valid && records[r].prev != records[e].number)
            fail($sformatf("%s: names record %0d as previous, the previous record of bucket %h is %0d",
                           name, records[r].prev, bucket, records[e].number));
          else if (live == 1 && !records[r].prev_valid)
            fail($sformatf("%s: previous valid is 0, but record %0d of bucket %h is live", name,
                           records[e].number, bucket));
          else if (live == 0 && records[r].prev_valid)
            fail($sformatf("%s: names record %0d as previous, but it is older than the log tail", name,
                           records[e].number));
        end
        last_in_bucket[bucket] = r;

        if (size_written) begin
          values_in_window(size_history, records[r].t_num_lo, records[r].t_num_hi, sizes);
          fits = 0;
          foreach (tails[t])
            foreach (sizes[s])
              if (((records[r].number + 31'd1) - tails[t]) <= sizes[s])
                fits = 1;
          if (!fits)
            fail($sformatf("%s: numbered outside the log ring (tail %0d, size %0d)", name, tails[0], sizes[0]));
        end
      end while (order_to_record.next(position) != 0);
    endfunction

    // ----------------------------------------------------------------------
    // Newest record reported by each merge
    // ----------------------------------------------------------------------

    function void check_newest(bit complete, ref int key_records[int][$], ref int bucket_records[int][$]);
      int          covered;
      int          list[$];
      int          bucket;
      int          key;
      int          r;
      int          n;
      logic [30:0] tails[$];
      logic [30:0] nexts[$];
      int          live;
      string       name;

      foreach (merges[m]) begin
        if (!merges[m].got_new_q || !merges[m].placed)
          continue;
        if (merges[m].t_new_p >= index_poison_time)
          continue;
        newest_checks++;
        key     = int'(merges[m].key);
        bucket  = int'(bucket_of(merges[m].key));
        name    = $sformatf("merge of key %h at cycle %0d", merges[m].key, merges[m].t_p);
        covered = -1;
        list.delete();
        if (key_records.exists(key))
          list = key_records[key];
        foreach (list[i]) begin
          r = list[i];
          if (records[r].placed && records[r].seg_hi <= merges[m].pos_lo)
            if (covered < 0 || ord(records[r].number) > ord(records[covered].number))
              covered = r;
        end
        list.delete();
        if (bucket_records.exists(bucket))
          list = bucket_records[bucket];
        foreach (list[i]) begin
          r = list[i];
          if (records[r].t_num_hi < merges[m].t_p)
            if (covered < 0 || ord(records[r].number) > ord(records[covered].number))
              covered = r;
        end

        // REC_NEXT and LOG_TAIL are compared as they were a cycle earlier
        values_in_window(tail_history, merges[m].t_p - 2, merges[m].t_new_p, tails);
        next_candidates(merges[m].t_p - 2, merges[m].t_new_p, nexts);

        if (merges[m].newest_valid) begin
          n = int'(merges[m].newest);
          if (!record_by_number.exists(n)) begin
            if (complete)
              fail($sformatf("%s: reports newest record %0d, which never left the write port", name,
                             merges[m].newest));
          end else begin
            r = record_by_number[n];
            if (bucket_of(records[r].key) != bucket_of(merges[m].key))
              fail($sformatf("%s: reports newest record %0d, which belongs to bucket %h, not %h", name,
                             merges[m].newest, bucket_of(records[r].key), bucket));
            else if (covered >= 0 && ord(merges[m].newest) < ord(records[covered].number))
              fail($sformatf("%s: reports newest record %0d, older than record %0d numbered before the lookup",
                             name, merges[m].newest, records[covered].number));
            else if (records[r].t_num_lo > merges[m].t_new_p)
              fail($sformatf("%s: reports record %0d, which holds a delta paired after new P left", name,
                             merges[m].newest));
            else if (liveness(merges[m].newest, nexts, tails) == 0)
              fail($sformatf("%s: reports newest record %0d as valid, but it is no longer live (tail %0d, next %0d)",
                             name, merges[m].newest, tails[0], nexts[0]));
          end
        end else if (covered >= 0) begin
          live = liveness(records[covered].number, nexts, tails);
          if (live == 1)
            fail($sformatf("%s: reports no newest record, but record %0d of bucket %h was numbered before the lookup and is live",
                           name, records[covered].number, bucket));
        end
      end
    endfunction

    // ----------------------------------------------------------------------
    // Line-out grant order in a flush
    // ----------------------------------------------------------------------

    // Records are numbered in the order in which their lines are granted. A
    // flush sends each slice one command a cycle in {set, way} order, so a
    // slice can lack a line only for as many cycles as the ways it skips,
    // and then waits for at most GRANT_WAIT_LIMIT grants to other slices.
    // Skipped for a flush with a merge in it, since the slice of a lookup
    // goes first, and with LOG_SIZE written, since log space can pause it.
    function void check_grant_order(int f, ref int line_index[4][$], ref int line_record[4][$],
                                    input bit slice_known[4]);
      int     at_order[longint];
      int     position_of[int];
      int     positions[$];
      int     indices[$];
      longint lo;
      longint hi;
      longint position;
      int     count;
      int     waited;
      int     allowed;
      int     previous;
      int     previous_index;
      bit     known[4];

      if (f >= flush_ends.size() || size_written)
        return;
      foreach (merges[m])
        if (merges[m].t_p >= flush_times[f] && merges[m].t_p <= flush_ends[f])
          return;

      known = slice_known;
      lo    = NEVER;
      hi    = -1;
      for (int slice = 0; slice < 4; slice++)
        foreach (line_record[slice][k]) begin
          if (line_record[slice][k] < 0) begin
            known[slice] = 0;
            continue;
          end
          position = ord(records[line_record[slice][k]].number);
          if (position < lo)
            lo = position;
          if (position > hi)
            hi = position;
        end
      if (hi < 0)
        return;

      // Every record numbered from the flush's first to its last is a grant
      foreach (records[r]) begin
        position = ord(records[r].number);
        if (position >= lo && position <= hi)
          at_order[position] = r;
      end
      if (longint'(at_order.size()) != hi - lo + 1)
        return;
      count = 0;
      if (at_order.first(position) != 0)
        do begin
          position_of[at_order[position]] = count;
          count++;
        end while (at_order.next(position) != 0);

      for (int slice = 0; slice < 4; slice++) begin
        if (!known[slice] || line_record[slice].size() == 0)
          continue;
        positions.delete();
        foreach (line_record[slice][k])
          positions.push_back(position_of[line_record[slice][k]]);
        positions.sort();
        indices = line_index[slice];
        indices.sort();
        previous       = -1;
        previous_index = -1;
        foreach (positions[k]) begin
          waited  = positions[k] - previous - 1;
          allowed = GRANT_WAIT_LIMIT + (indices[k] - previous_index - 1);
          if (waited > allowed) begin
            fail($sformatf("flush at cycle %0d: the line of slice %0d at set %0d way %0d waited for %0d grants to other slices, more than %0d",
                           flush_times[f], slice, indices[k] / 4, indices[k] % 4, waited, allowed));
            break;
          end
          previous       = positions[k];
          previous_index = indices[k];
        end
        grant_checks++;
      end
    endfunction

    // ----------------------------------------------------------------------
    // Exact cache model: allocation, pseudo-LRU, evictions and flushes
    // ----------------------------------------------------------------------

    function int slot_of(logic [29:0] key);
      return 32 * int'(slice_of(key)) + int'(set_of(key));
    endfunction

    function void touch(int slot, int way);
      if (way < 2) begin
        sets[slot].plru[0]       = 1'b1;
        sets[slot].plru[1]       = (way == 0);
        sets[slot].plru_known[1] = 1'b1;
      end else begin
        sets[slot].plru[0]       = 1'b0;
        sets[slot].plru[2]       = (way == 2);
        sets[slot].plru_known[2] = 1'b1;
      end
      sets[slot].plru_known[0] = 1'b1;
    endfunction

    // The cause also bounds the numbering time from below
    function int expect_output(logic [29:0] key, int lo, int hi, bit flushed, bit complete,
                               ref int key_records[int][$], input string cause, input longint t_cause);
      int r;
      int list[$];
      list.delete();
      if (key_records.exists(int'(key)))
        list = key_records[int'(key)];
      foreach (list[i]) begin
        r = list[i];
        if (records[r].placed && records[r].seg_lo == lo && records[r].seg_hi == hi) begin
          if (records[r].status[STATUS_FLUSHED] != flushed)
            fail($sformatf("record %0d of key %h: flushed bit %0d, expected %0d (%s)", records[r].number,
                           key, records[r].status[STATUS_FLUSHED], flushed, cause));
          records[r].predicted = 1;
          if (t_cause > records[r].t_num_lo)
            records[r].t_num_lo = t_cause;
          predicted_outputs++;
          return r;
        end
      end
      if (complete)
        fail($sformatf("key %h: no record holds deltas %0d to %0d, expected from %s", key, lo, hi - 1, cause));
      return -1;
    endfunction

    function void insert_event(ref event_t events[$], input event_t entry);
      int at;
      at = events.size();
      while (at > 0 && events[at - 1].time_key > entry.time_key)
        at--;
      events.insert(at, entry);
    endfunction

    function void check_cache_model(bit complete, ref int key_records[int][$], ref int key_merges[int][$]);
      int         folded[int];
      event_t     events_after[int][$];
      event_t     event_list[$];
      event_t     event_list_empty[$];
      event_t     entry;
      int         at;
      longint     flush_time;
      int         glo;
      int         ghi;
      int         index;
      int         way;
      int         key;
      int         slot;
      int         indices[$];
      bit         ambiguous;
      bit         cached;
      int         cached_way;
      string      cause;
      int         line_index[4][$];
      int         line_record[4][$];
      bit         slice_known[4];

      for (int s = 0; s < 128; s++) begin
        for (int w = 0; w < 4; w++) begin
          sets[s].valid[w] = 0;
          sets[s].key[w]   = '0;
          sets[s].start[w] = 0;
        end
        for (int b = 0; b < 3; b++) begin
          sets[s].plru[b]       = 0;
          sets[s].plru_known[b] = 1;
        end
        sets[s].lines_known  = 1;
        sets[s].ever_unknown = 0;
      end

      // Place every lookup and flush in the global fold order, by time where they meet
      foreach (merges[m]) begin
        if (!merges[m].got_new_q || !merges[m].placed)
          continue;
        key     = int'(merges[m].key);
        indices.delete();
        if (key_deltas.exists(key))
          indices = key_deltas[key];
        glo = -1;
        ghi = deltas.size();
        if (merges[m].pos_hi > 0)
          glo = indices[merges[m].pos_hi - 1];
        if (merges[m].pos_hi < indices.size())
          ghi = indices[merges[m].pos_hi];
        foreach (deltas[g]) begin
          if (merges[m].early_rule && deltas[g].t_host < merges[m].t_p - longint'(LOOKUP_WINDOW) && g > glo)
            glo = g;
          if (deltas[g].t_host > merges[m].t_p && g < ghi)
            ghi = g;
        end
        ambiguous = 0;
        for (int g = glo + 1; g < ghi; g++)
          if (deltas[g].key != merges[m].key && slice_of(deltas[g].key) == slice_of(merges[m].key) &&
              set_of(deltas[g].key) == set_of(merges[m].key))
            ambiguous = 1;
        entry.time_key  = merges[m].t_p;
        entry.is_flush  = 0;
        entry.index     = m;
        entry.ambiguous = ambiguous;
        event_list = events_after.exists(glo) ? events_after[glo] : event_list_empty;
        insert_event(event_list, entry);
        events_after[glo] = event_list;
      end
      foreach (flush_times[f]) begin
        glo = -1;
        foreach (deltas[g])
          if (deltas[g].t_pair < flush_times[f])
            glo = g;
        entry.time_key  = flush_times[f];
        entry.is_flush  = 1;
        entry.index     = f;
        entry.ambiguous = 0;
        event_list = events_after.exists(glo) ? events_after[glo] : event_list_empty;
        insert_event(event_list, entry);
        events_after[glo] = event_list;
      end

      for (int g = -1; g < deltas.size(); g++) begin
        if (g >= 0) begin
          key  = int'(deltas[g].key);
          slot = slot_of(deltas[g].key);
          if (!folded.exists(key))
            folded[key] = 0;
          if (sets[slot].lines_known) begin
            way = -1;
            for (int w = 0; w < 4; w++)
              if (sets[slot].valid[w] && sets[slot].key[w] == deltas[g].key)
                way = w;
            if (way < 0) begin
              for (int w = 3; w >= 0; w--)
                if (!sets[slot].valid[w])
                  way = w;
              if (way < 0) begin
                if (!sets[slot].plru_known[0] ||
                    !sets[slot].plru_known[sets[slot].plru[0] ? 2 : 1]) begin
                  sets[slot].lines_known  = 0;
                  sets[slot].ever_unknown = 1;
                end else begin
                  way = sets[slot].plru[0] ? (sets[slot].plru[2] ? 3 : 2) : (sets[slot].plru[1] ? 1 : 0);
                  cause = $sformatf("the miss of key %h paired at cycle %0d", deltas[g].key, deltas[g].t_pair);
                  void'(expect_output(sets[slot].key[way], sets[slot].start[way],
                                      folded[int'(sets[slot].key[way])], 0, complete, key_records, cause,
                                      deltas[g].t_pair));
                end
              end
              if (way >= 0) begin
                sets[slot].valid[way] = 1;
                sets[slot].key[way]   = deltas[g].key;
                sets[slot].start[way] = folded[key];
              end
            end
            if (way >= 0)
              touch(slot, way);
          end
          folded[key] = folded[key] + 1;
        end

        if (!events_after.exists(g))
          continue;
        event_list = events_after[g];
        foreach (event_list[i]) begin
          entry = event_list[i];
          if (entry.is_flush) begin
            flush_time = flush_times[entry.index];
            for (int slice = 0; slice < 4; slice++) begin
              line_index[slice].delete();
              line_record[slice].delete();
              slice_known[slice] = 1;
            end
            for (int s = 0; s < 128; s++) begin
              if (!sets[s].lines_known)
                slice_known[s / 32] = 0;
              if (sets[s].lines_known)
                for (int w = 0; w < 4; w++)
                  if (sets[s].valid[w]) begin
                    cause = $sformatf("the flush at cycle %0d", flush_time);
                    line_index[s / 32].push_back(4 * (s % 32) + w);
                    line_record[s / 32].push_back(expect_output(sets[s].key[w], sets[s].start[w],
                                                                folded[int'(sets[s].key[w])], 1, complete,
                                                                key_records, cause, flush_time));
                  end
              for (int w = 0; w < 4; w++)
                sets[s].valid[w] = 0;
              sets[s].lines_known = 1;
            end
            check_grant_order(entry.index, line_index, line_record, slice_known);
            continue;
          end
          index = entry.index;
          key   = int'(merges[index].key);
          slot  = slot_of(merges[index].key);
          if (!sets[slot].lines_known)
            continue;
          cached     = 0;
          cached_way = -1;
          for (int w = 0; w < 4; w++)
            if (sets[slot].valid[w] && sets[slot].key[w] == merges[index].key) begin
              cached     = 1;
              cached_way = w;
            end
          if (!entry.ambiguous)
            hit_checks++;
          if (!entry.ambiguous && cached != merges[index].hit)
            fail($sformatf("merge of key %h at cycle %0d: hit %0d, but the key is %s in the cache model",
                           merges[index].key, merges[index].t_p, merges[index].hit,
                           cached ? "cached" : "not cached"));
          if (entry.ambiguous && merges[index].hit) begin
            sets[slot].lines_known  = 0;
            sets[slot].ever_unknown = 1;
          end else if (cached && merges[index].hit) begin
            if (sets[slot].start[cached_way] != merges[index].pos_lo)
              fail($sformatf("merge of key %h at cycle %0d: holds deltas from %0d, the cached line from %0d",
                             merges[index].key, merges[index].t_p, merges[index].pos_lo,
                             sets[slot].start[cached_way]));
            sets[slot].valid[cached_way] = 0;
          end
        end
      end

      // Every record of a set that the model followed throughout was predicted
      if (complete)
        foreach (records[r]) begin
          slot = slot_of(records[r].key);
          if (records[r].placed && !records[r].predicted && !sets[slot].ever_unknown)
            fail($sformatf("record %0d of key %h (deltas %0d to %0d, flushed bit %0d) was not expected by the cache model",
                           records[r].number, records[r].key, records[r].seg_lo, records[r].seg_hi - 1,
                           records[r].status[STATUS_FLUSHED]));
        end
    endfunction

  endclass

  pdwc_tb_scoreboard score;

endpackage
