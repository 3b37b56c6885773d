// ---------------------------------------------------------------------------
// pdwc_tb_test_pkg.sv    Directed and random tests of pdwc
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

package pdwc_tb_test_pkg;

  import pdwc_tb_common_pkg::*;
  import pdwc_tb_model_pkg::*;
  import pdwc_tb_port_pkg::*;

  class pdwc_tb_test;

    localparam real APB_PERIOD_NS = 10.0;
    localparam int  RESET_SETTLE  = 9;

    // Core resets off the clock edge, in ps of an 833 ps period
    localparam real RESET_OFFSETS_PS[4] = '{178.0, 421.0, 551.0, 721.0};

    virtual pdwc_tb_if  vif;
    pdwc_tb_host_driver host;
    pdwc_tb_controller  ctrl;
    pdwc_tb_apb_master  apb;
    pdwc_tb_monitor     mon;

    real         period_ns;
    string       test_name;
    logic [31:0] irq_enable;
    logic [7:0]  irq_extra;
    int          ecc_corr_min;
    int          ecc_corr_max;
    int          ecc_uncorr_min;
    int          ecc_uncorr_max;
    int          apb_count_base;
    real         window_gbps[$];
    bit          used_keys[int];

    function new(virtual pdwc_tb_if vif, pdwc_tb_host_driver host, pdwc_tb_controller ctrl,
                 pdwc_tb_apb_master apb, pdwc_tb_monitor mon, real period_ns, string test_name);
      this.vif       = vif;
      this.host      = host;
      this.ctrl      = ctrl;
      this.apb       = apb;
      this.mon       = mon;
      this.period_ns = period_ns;
      this.test_name = test_name;
      irq_enable     = '0;
      irq_extra      = '0;
      ecc_corr_min   = 0;
      ecc_corr_max   = 0;
      ecc_uncorr_min = 0;
      ecc_uncorr_max = 0;
      apb_count_base = 0;
    endfunction

    function void fail(input string message);
      score.fail(message);
    endfunction

    function void phase(input string name);
      $display("INFO cycle %0d: %s", mon.cycle, name);
      score.phase_name = name;
    endfunction

    // =========================================================================
    // Small functions
    // =========================================================================

    task wait_cycles(input int count);
      repeat (count) @(posedge vif.clk);
    endtask

    task wait_quiet(input int needed = 40, input int limit = 30000);
      int waited;
      waited = 0;
      repeat (2) @(posedge vif.clk);
      while (mon.quiet_cycles < needed) begin
        @(posedge vif.clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("the design did not go quiet within %0d cycles", limit));
          break;
        end
      end
    endtask

    task wait_host_taken(input int limit = 30000);
      int waited;
      waited = 0;
      while (host.backlog() != 0) begin
        @(posedge vif.clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("host beats still waiting after %0d cycles", limit));
          break;
        end
      end
    endtask

    task wait_merges(input int count, input int limit = 5000);
      int waited;
      waited = 0;
      while (score.merges_total < count) begin
        @(posedge vif.clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("merge %0d did not complete within %0d cycles", count, limit));
          break;
        end
      end
    endtask

    // The monitor times host beats first to last of a window
    function void open_window(input longint skip, input longint beats);
      mon.window_first_beat  = mon.host_accepts + skip + 1;
      mon.window_last_beat   = mon.window_first_beat + beats - 1;
      mon.window_first_cycle = 0;
      mon.window_last_cycle  = 0;
    endfunction

    function longint window_beats();
      return mon.window_last_beat - mon.window_first_beat + 1;
    endfunction

    function longint window_cycles();
      return (mon.window_last_cycle > 0) ? mon.window_last_cycle - mon.window_first_cycle + 1 : 0;
    endfunction

    function void close_window(input string name);
      real gbps;
      if (window_cycles() == 0) begin
        fail($sformatf("bench: the write window of %s did not end", name));
        return;
      end
      gbps = real'(window_beats()) * 64.0 / (real'(window_cycles()) * period_ns);
      $display("INFO write window, %s: %0d beats in %0d cycles, %.4f a cycle, %.2f GB/s", name, window_beats(),
               window_cycles(), real'(window_beats()) / real'(window_cycles()), gbps);
      window_gbps.push_back(gbps);
    endfunction

    // One host beat a cycle through the whole window
    function void expect_full_rate(input string name);
      if (window_cycles() > window_beats())
        fail($sformatf("%s: %0d host beats in %0d cycles, %.4f a cycle (host_ready low in %0d cycles), one a cycle required",
                       name, window_beats(), window_cycles(), real'(window_beats()) / real'(window_cycles()),
                       window_cycles() - window_beats()));
    endfunction

    function logic [29:0] new_key_in_set(input int slice, input logic [4:0] set);
      logic [29:0] key;
      do
        key = key_in_set(24'($urandom()), 2'(slice), set, 1'($urandom()));
      while (used_keys.exists(int'(key)));
      used_keys[int'(key)] = 1;
      return key;
    endfunction

    function logic [23:0] random_stripe(input int slice);
      return stripe_in_slice(24'($urandom()), 2'(slice));
    endfunction

    function logic [7:0] random_disk();
      return 8'($urandom_range(254, 0));
    endfunction

    // The bucket fixes the slice, and the chunk picks the set
    function logic [29:0] key_in_bucket(input logic [11:0] bucket, input logic [4:0] set, input logic chunk_high);
      logic [11:0] high;
      logic [23:0] stripe;
      high   = 12'($urandom());
      stripe = {high, bucket ^ high};
      return make_key(stripe, {chunk_high, set ^ fold5(stripe[23:2])});
    endfunction

    // Buckets of one log index memory, spread over slices 0 to 2
    function logic [11:0] even_bucket(input int slice);
      logic [11:0] bucket;
      bucket      = 12'($urandom()) & 12'hFFE;
      bucket[3:2] = bucket[3:2] ^ fold2({12'd0, bucket}) ^ 2'(slice);
      return bucket;
    endfunction

    // Both disks of one stripe, 64 beats each
    task full_stripe(input logic [23:0] stripe, input logic [7:0] disk_a, input logic [7:0] disk_b,
                     input int chunks = 64);
      for (int c = 0; c < chunks; c++)
        host.push(make_key(stripe, 6'(c)), disk_a);
      for (int c = 0; c < chunks; c++)
        host.push(make_key(stripe, 6'(c)), disk_b);
    endtask

    task merge_key(input logic [29:0] key, input int q_delay = 2);
      ctrl.send_parity(RD_OLD_P, key, random_line(), 0);
      ctrl.send_parity(RD_OLD_Q, key, random_line(), longint'(q_delay));
    endtask

    // Old P due the given cycles from now and old Q 0 to 3 cycles behind it,
    // both among the old-data beats of a running stream
    function void merge_among_old_data(input logic [29:0] key, input int lead, input int q_delay);
      ctrl.insert_parity(RD_OLD_P, key, random_line(), longint'(lead));
      ctrl.insert_parity(RD_OLD_Q, key, random_line(), longint'(lead + q_delay));
    endfunction

    // =========================================================================
    // Register access with the bookkeeping of the scoreboard
    // =========================================================================

    task reg_write(input logic [11:0] address, input logic [31:0] data, input bit start_now = 0);
      longint t_early;
      t_early = mon.cycle;
      if (address == REG_CTRL && data[CTRL_HOST_EN]) begin
        score.host_enable();
        mon.host_enable_known = 1;
      end
      apb.write(address, data, start_now);
      case (address)
        REG_LOG_TAIL:        score.tail_write(data[30:0], t_early, mon.cycle);
        REG_LOG_SIZE:        score.size_write(data[30:0], t_early, mon.cycle);
        REG_REC_NEXT:        score.rec_next_write(data[30:0], t_early, mon.cycle);
        REG_IRQ_STATUS: begin
          score.irq_cleared(data[7:0]);
          irq_extra &= ~data[7:0];
        end
        REG_IRQ_ENABLE:      irq_enable = data;
        REG_DISK_ERR_COUNT,
        REG_PAIR_ERR_COUNT,
        REG_UNMATCHED_COUNT,
        REG_ORDER_ERR_COUNT: score.counter_cleared(address);
        default: ;
      endcase
    endtask

    task reg_read(input logic [11:0] address, output logic [31:0] data, input bit start_now = 0);
      apb.read(address, data, start_now);
    endtask

    task reg_expect(input logic [11:0] address, input logic [31:0] expected,
                    input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
      apb.expect_value(address, expected, mask, what);
    endtask

    function logic [7:0] irq_expected();
      return score.irq_seen | irq_extra;
    endfunction

    // IRQ_STATUS against the events seen, and the pin against it
    task check_irq(input string where);
      logic [31:0] status;
      reg_read(REG_IRQ_STATUS, status);
      if (status[7:0] != irq_expected())
        fail($sformatf("IRQ_STATUS reads %h %s, expected %h", status[7:0], where, irq_expected()));
      repeat (3) @(posedge vif.apb_pclk);
      if (vif.irq != |(status[7:0] & irq_enable[7:0]))
        fail($sformatf("irq is %0d %s with IRQ_STATUS %h and IRQ_ENABLE %h", vif.irq, where, status[7:0],
                       irq_enable[7:0]));
    endtask

    task clear_irq(input logic [7:0] mask);
      reg_write(REG_IRQ_STATUS, {24'd0, mask});
      check_irq("after the write-1-to-clear");
    endtask

    task check_counters(input string where);
      logic [31:0] value;
      reg_expect(REG_DISK_ERR_COUNT, score.expected_disk_err, 32'hFFFF_FFFF, where);
      reg_expect(REG_PAIR_ERR_COUNT, score.expected_pair_err, 32'hFFFF_FFFF, where);
      reg_expect(REG_UNMATCHED_COUNT, score.expected_unmatched, 32'hFFFF_FFFF, where);
      reg_expect(REG_ORDER_ERR_COUNT, score.expected_order_err, 32'hFFFF_FFFF, where);
      reg_read(REG_ECC_CORR_COUNT, value);
      if (value < ecc_corr_min || value > ecc_corr_max)
        fail($sformatf("ECC_CORR_COUNT reads %0d %s, expected %0d to %0d", value, where, ecc_corr_min, ecc_corr_max));
      reg_read(REG_ECC_UNCORR_COUNT, value);
      if (value < ecc_uncorr_min || value > ecc_uncorr_max)
        fail($sformatf("ECC_UNCORR_COUNT reads %0d %s, expected %0d to %0d", value, where, ecc_uncorr_min,
                       ecc_uncorr_max));
    endtask

    // =========================================================================
    // Resets, index clear and start of traffic
    // =========================================================================

    // Dropped between two rising edges of clk, the given time after one
    task core_reset_assert(input real delay_ns);
      @(posedge vif.clk);
      #(delay_ns);
      core_reset_drop();
    endtask

    function void core_reset_drop();
      vif.rst_n = 1'b0;
      score.core_reset();
      mon.host_enable_known = 0;
      mon.flush_watch       = 0;
      mon.log_watch         = 0;
      apb_count_base        = apb.accesses;
      irq_extra             = 8'h00;
      irq_enable            = 32'd0;
      ecc_corr_min          = 0;
      ecc_corr_max          = 0;
      ecc_uncorr_min        = 0;
      ecc_uncorr_max        = 0;
    endfunction

    task core_reset_release();
      @(posedge vif.clk);
      vif.rst_n <= 1'b1;
      mon.release_cycle = mon.cycle;
    endtask

    task apb_reset_assert();
      @(posedge vif.apb_pclk);
      #(APB_PERIOD_NS * 0.4);
      vif.apb_presetn = 1'b0;
      apb_count_base = apb.accesses;
    endtask

    // Ends at the rising edge where apb_presetn is released
    task apb_reset_release();
      @(posedge vif.apb_pclk);
      vif.apb_presetn <= 1'b1;
    endtask

    // An access within 8 apb_pclk cycles of an edge of rst_n may be answered
    // either way, so it must read the reset value or 0 with PSLVERR
    task read_near_reset(input logic [11:0] address, input logic [31:0] expected, input string what,
                         input bit start_now = 0);
      logic [31:0] data;
      bit          error;
      bit          dropped;
      apb.access(0, address, '0, data, error, dropped, start_now);
      if (dropped)
        fail($sformatf("APB read of %h was dropped (%s)", address, what));
      else if (error && data != '0)
        fail($sformatf("APB read of %h with PSLVERR reads %h, not 0 (%s)", address, data, what));
      else if (!error && data != expected)
        fail($sformatf("register %h reads %h %s, expected %h", address, data, what, expected));
    endtask

    task wait_index_clear(input bit expect_running = 1);
      logic [31:0] status;
      int          polls;
      reg_read(REG_STATUS, status);
      if (expect_running && !status[STATUS_CLEARING])
        fail("STATUS does not show the index clear right after the core reset");
      polls = 0;
      while (status[STATUS_CLEARING]) begin
        reg_read(REG_STATUS, status, 1);
        polls++;
        if (polls > 1000) begin
          fail("the index clear did not end");
          break;
        end
      end
      if (mon.cycle - mon.release_cycle < longint'(INDEX_CLEAR_CYCLES))
        fail($sformatf("the index clear ended %0d cycles after rst_n rose", mon.cycle - mon.release_cycle));
    endtask

    // An APB access starts in the first apb_pclk cycle after rd_ready rises,
    // with beats offered on both ports in that cycle
    task access_after_clear(input string label);
      logic [31:0] status;
      longint      waited;
      if (mon.read_open_seen)
        fail($sformatf("bench: the index clear ended before the bench waited for it %s", label));
      waited = 0;
      while (!mon.read_open_seen) begin
        @(posedge vif.clk);
        waited++;
        if (waited > longint'(INDEX_CLEAR_CYCLES) + 100) begin
          fail("the index clear did not end");
          return;
        end
      end
      phase("Access in the first cycle after the index clear");
      @(posedge vif.apb_pclk);
      reg_read(REG_STATUS, status, 1);
      if (status[3:0] != 4'd0)
        fail($sformatf("STATUS reads %h in the first access after the index clear %s, expected 0", status, label));
      if (!mon.host_offered_at_open || !mon.read_offered_at_open)
        fail($sformatf("bench: the host or read return port had no beat offered in the first cycle after the index clear %s",
                       label));
    endtask

    task check_reset_registers(input string where);
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, where);
      reg_expect(REG_CTRL, 32'd0, 32'hFFFF_FFFF, where);
      reg_expect(REG_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, where);
      reg_expect(REG_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, where);
      reg_expect(REG_LOG_TAIL, 32'd0, 32'h7FFF_FFFF, where);
      reg_expect(REG_LOG_SIZE, LOG_SIZE_RESET, 32'h7FFF_FFFF, where);
      reg_expect(REG_REC_NEXT, 32'd0, 32'h7FFF_FFFF, where);
      reg_expect(REG_DISK_ERR_COUNT, 32'd0, 32'hFFFF_FFFF, where);
      reg_expect(REG_PAIR_ERR_COUNT, 32'd0, 32'hFFFF_FFFF, where);
      reg_expect(REG_UNMATCHED_COUNT, 32'd0, 32'hFFFF_FFFF, where);
      reg_expect(REG_ECC_CORR_COUNT, 32'd0, 32'hFFFF_FFFF, where);
      reg_expect(REG_ECC_UNCORR_COUNT, 32'd0, 32'hFFFF_FFFF, where);
      reg_expect(REG_ORDER_ERR_COUNT, 32'd0, 32'hFFFF_FFFF, where);
      reg_expect(REG_RECORD_COUNT, 32'd0, 32'hFFFF_FFFF, where);
      reg_expect(REG_MERGE_COUNT, 32'd0, 32'hFFFF_FFFF, where);
      reg_expect(REG_ERR_INJECT, 32'd0, 32'hFFFF_FFFF, where);
    endtask

    task enable_host();
      reg_write(REG_IRQ_ENABLE, 32'h0000_00FF);
      reg_write(REG_CTRL, 32'd1 << CTRL_HOST_EN);
    endtask

    task start_up();
      vif.rst_n       = 1'b1;
      vif.apb_presetn = 1'b1;
      #1;
      vif.rst_n       = 1'b0;
      vif.apb_presetn = 1'b0;
      repeat (4) @(posedge vif.clk);
      mon.checks_on = 1;
      repeat (4) @(posedge vif.apb_pclk);
      apb_reset_release();
      core_reset_release();
      repeat (RESET_SETTLE) @(posedge vif.apb_pclk);
      wait_index_clear(1);
      check_reset_registers("after the first reset");
      enable_host();
    endtask

    // =========================================================================
    // Flush and end of test
    // =========================================================================

    task run_flush(input bit offer_beats = 0);
      logic [31:0] control;
      logic [31:0] status;
      longint      read_start;
      int          polls;
      wait_quiet(48);
      phase("Flush");
      score.flush_started();
      reg_write(REG_CTRL, (32'd1 << CTRL_HOST_EN) | (32'd1 << CTRL_FLUSH));
      mon.flush_ready_cycle = -1;
      mon.flush_watch       = 1;
      if (offer_beats)
        for (int i = 0; i < 8; i++)
          host.push(make_key(random_stripe(i % 4), 6'(i)), random_disk());
      polls = 0;
      forever begin
        read_start = mon.cycle;
        reg_read(REG_STATUS, status);
        reg_read(REG_CTRL, control);
        if (control[CTRL_FLUSH] && !status[STATUS_FLUSHING])
          fail("CTRL.FLUSH reads 1 but STATUS does not show the flush");
        if (!control[CTRL_FLUSH])
          break;
        if (mon.flush_ready_cycle >= 0 && mon.flush_ready_cycle < read_start)
          fail($sformatf("host_ready was high at cycle %0d while the flush ran", mon.flush_ready_cycle));
        polls++;
        if (polls > 500) begin
          fail("CTRL.FLUSH did not clear");
          break;
        end
      end
      mon.flush_watch = 0;
      score.flush_finished();
      irq_extra[IRQ_FLUSH_DONE] = 1'b1;
      wait_quiet(40);
    endtask

    task finish_test();
      real gbps;

      wait_host_taken();
      wait_quiet(40);

      // One merge from an idle port, so that every run times at least one
      merge_key(score.last_key());
      wait_merges(score.merges_total + 1);
      run_flush();
      wait_quiet(40);

      check_counters("at the end of the test");
      reg_expect(REG_RECORD_COUNT, 32'(score.records_since_reset), 32'hFFFF_FFFF, " at the end of the test");
      reg_expect(REG_MERGE_COUNT, 32'(score.merges_since_reset), 32'hFFFF_FFFF, " at the end of the test");
      reg_expect(REG_STATUS, 32'd0, 32'h0000_000F, " at the end of the test");
      reg_expect(REG_CTRL, 32'd1, 32'h0000_0003, " at the end of the test");
      reg_expect(REG_ERR_INJECT, 32'd0, 32'h0000_3300, " at the end of the test");
      check_irq("at the end of the test");
      clear_irq(8'hFF);

      score.epoch_end(1);

      for (int s = 0; s < 4; s++)
        if (score.slice_deltas[s] == 0 || score.slice_outputs[s] == 0)
          fail($sformatf("the test did not reach slice %0d (%0d deltas, %0d outputs)", s, score.slice_deltas[s],
                         score.slice_outputs[s]));

      $display("INFO test %s: %0d cycles, %0d host beats, %0d deltas, %0d records, %0d merges (%0d timed), %0d epochs",
               test_name, mon.cycle, mon.host_accepts, score.deltas_total, score.records_total, score.merges_total,
               score.timed_merges, score.epochs);
      $display("INFO checked: %0d records predicted by the cache model, %0d hit flags, %0d previous-record fields, %0d newest-record fields",
               score.predicted_outputs, score.hit_checks, score.chain_checks, score.newest_checks);
      $display("INFO previous records: %0d live and named, %0d older than the tail and dropped",
               score.chain_live, score.chain_dead);
      $display("INFO line-out grant order checked for %0d slices in flushes", score.grant_checks);
      if (window_gbps.size() != 0) begin
        gbps = window_gbps.min()[0];
        $display("FIGURE write_gbps %.2f", gbps);
      end
      if (score.merges_total > 0) begin
        if (score.largest_other_latency > 0)
          $display("INFO largest latency of merges issued with a full staging buffer possible: %0d cycles",
                   score.largest_other_latency);
        $display("FIGURE merge_latency_cycles %0d", score.largest_latency);
      end
    endtask

    // =========================================================================
    // Test 1: sustained full-stripe writes
    // =========================================================================

    task test_workload();
      logic [23:0] stripes[$];
      logic [23:0] stripe;
      int          merges;
      int          slices[$];

      ctrl.latency_min = 6;
      ctrl.latency_max = 6;

      // Warm cache: two stripes in each slice
      phase("Warm cache, two stripes in each slice");
      for (int i = 0; i < 8; i++) begin
        stripe = random_stripe(i % 4);
        stripes.push_back(stripe);
        full_stripe(stripe, random_disk(), random_disk());
      end

      // Steady window after one more stripe
      phase("Steady window after one more stripe");
      open_window(8 * 128 + 128, 4096);
      for (int i = 0; i < 36; i++) begin
        stripe = random_stripe(i % 4);
        stripes.push_back(stripe);
        full_stripe(stripe, random_disk(), random_disk());
      end
      wait_host_taken();
      close_window("full stripes into a warm cache");
      wait_quiet(40);

      // A few merges on keys of recent stripes, cached or evicted
      phase("A few merges on keys of recent stripes, cached or evicted");
      merges = score.merges_total;
      for (int i = 0; i < 8; i++) begin
        stripe = stripes[stripes.size() - 1 - 3 * i];
        merge_key(make_key(stripe, 6'($urandom_range(63, 0))));
        merges++;
        wait_merges(merges);
        wait_quiet(40);
      end

      two_deltas_in_one_slice();
      stripes_over_distinct_lines(12, 12);
      stripes_over_distinct_lines(1, 6);

      // Both index memories and a 3:1 skew, each in a slice of its own from
      // an empty cache
      run_flush();
      for (int s = 0; s < 4; s++)
        slices.push_back(s);
      slices.shuffle();
      burst_into_one_memory(slices[0], 0);
      burst_into_one_memory(slices[1], 1);
      burst_into_one_memory(slices[2], $urandom_range(1, 0), 1);
      rounds_over_distinct_buckets(slices[3], $urandom_range(1, 0));
    endtask

    // Four lines of distinct keys in every set of the slices given
    task fill_sets(input logic [3:0] slices);
      logic [29:0] keys[$];
      push_fill(slices, keys);
      wait_host_taken();
      wait_quiet(40);
    endtask

    function void push_fill(input logic [3:0] slices, ref logic [29:0] keys[$]);
      logic [29:0] key;
      for (int s = 0; s < 4; s++)
        if (slices[s])
          for (int w = 0; w < 4; w++)
            for (int set = 0; set < 32; set++) begin
              key = new_key_in_set(s, 5'(set));
              keys.push_back(key);
              host.push(key, random_disk());
            end
    endfunction

    // A host beat every cycle into one full slice: groups of 16 new keys in
    // 16 sets and buckets, each written twice, so every new line evicts one
    // and takes two deltas, and records fill the write port
    task two_deltas_in_one_slice();
      localparam int GROUPS = 130;
      localparam int GROUP  = 16;
      logic [29:0] keys[GROUP];
      logic [4:0]  sets[$];
      logic [11:0] buckets[$];
      logic [4:0]  set;
      int          slice;

      slice = $urandom_range(3, 0);
      phase($sformatf("Two deltas a line in slice %0d, a host beat every cycle", slice));
      ctrl.latency_min = 12;
      ctrl.latency_max = 12;
      fill_sets(4'b0001 << slice);

      open_window(2 * 2 * GROUP, (GROUPS - 2) * 2 * GROUP);
      for (int g = 0; g < GROUPS; g++) begin
        sets.delete();
        buckets.delete();
        for (int k = 0; k < GROUP; k++) begin
          do
            set = 5'($urandom());
          while (set inside {sets});
          sets.push_back(set);
          do
            keys[k] = new_key_in_set(slice, set);
          while (bucket_of(keys[k]) inside {buckets});
          buckets.push_back(bucket_of(keys[k]));
        end
        for (int pass = 0; pass < 2; pass++)
          for (int k = 0; k < GROUP; k++)
            host.push(keys[k], random_disk());
      end
      wait_host_taken();
      close_window($sformatf("two deltas a line in slice %0d", slice));
      expect_full_rate($sformatf("Two deltas a line in slice %0d", slice));
      wait_quiet(40);
    endtask

    // Full-stripe writes over two disks into a cache whose lines all have
    // distinct keys and buckets, so the first stripes of each slice evict
    // lines of many buckets at a line a cycle
    task stripes_over_distinct_lines(input int latency_min, input int latency_max);
      string name;

      name = $sformatf("Full stripes over lines of distinct buckets, old data after %0d to %0d cycles", latency_min,
                       latency_max);
      phase(name);
      ctrl.latency_min = latency_min;
      ctrl.latency_max = latency_max;
      fill_sets(4'b1111);

      open_window(0, 16 * 128);
      for (int i = 0; i < 16; i++)
        full_stripe(random_stripe(i % 4), random_disk(), random_disk());
      wait_host_taken();
      close_window(name);
      expect_full_rate(name);
      wait_quiet(40);
    endtask

    // A bucket of one log index memory whose keys fall in the slice
    function logic [11:0] bucket_in_memory(input int slice, input int memory);
      logic [11:0] bucket;
      bucket      = 12'($urandom());
      bucket[0]   = 1'(memory);
      bucket[3:2] = bucket[3:2] ^ fold2({12'd0, bucket}) ^ 2'(slice);
      return bucket;
    endfunction

    // With skew, every fourth group takes the other memory
    function int memory_of_group(input int memory, input bit skew, input int group);
      return (skew && group % 4 == 3) ? 1 - memory : memory;
    endfunction

    // Four new keys in each set of the slice, each of a stripe and a bucket
    // of its own, every bucket in one index memory or, with skew, the sets
    // 3, 7, 11 and on in the other
    function void choose_warm_keys(input int slice, input int memory, ref logic [29:0] keys[$],
                                   ref bit buckets[int], input bit skew = 0);
      logic [11:0] bucket;
      keys.delete();
      buckets.delete();
      for (int w = 0; w < 4; w++)
        for (int set = 0; set < 32; set++) begin
          do
            bucket = bucket_in_memory(slice, memory_of_group(memory, skew, set));
          while (buckets.exists(int'(bucket)));
          buckets[int'(bucket)] = 1;
          keys.push_back(new_key_in_bucket(bucket, 5'(set)));
        end
    endfunction

    function logic [23:0] stripe_in_bucket(input logic [11:0] bucket);
      logic [11:0] high;
      high = 12'($urandom());
      return {high, bucket ^ high};
    endfunction

    // Each key twice, over two different disks
    function void push_twice(ref logic [29:0] keys[$]);
      logic [7:0] disks[$];
      foreach (keys[k]) begin
        disks.push_back(random_disk());
        host.push(keys[k], disks[k]);
      end
      foreach (keys[k])
        host.push(keys[k], other_disk(disks[k]));
    endfunction

    function logic [7:0] other_disk(input logic [7:0] disk);
      return 8'((int'(disk) + $urandom_range(254, 1)) % 255);
    endfunction

    // Two full stripes of the slice, each over two disks
    task push_stripe_pair(input int slice);
      logic [7:0] disk;
      for (int i = 0; i < 2; i++) begin
        disk = random_disk();
        full_stripe(random_stripe(slice), disk, other_disk(disk));
      end
    endtask

    // The empty sets of one slice take 128 warm lines of two deltas, each
    // with a bucket of its own in one index memory. Eight full stripes of the
    // slice follow, a host beat every cycle with old data after 12 cycles,
    // each stripe with a bucket of its own in the same memory. The first two
    // stripes evict the warm lines one record a cycle, and each record reads
    // and later writes that memory. From the third on, each stripe evicts
    // the 64 lines of the stripe two before it, a run of records of one
    // bucket. With skew, one bucket in four is in the other memory.
    task burst_into_one_memory(input int slice, input int memory, input bit skew = 0);
      localparam int ROUNDS = 8;
      logic [29:0] keys[$];
      logic [23:0] stripes[ROUNDS];
      logic [11:0] bucket;
      logic [7:0]  disk;
      bit          buckets[int];
      string       name;
      int          first;
      int          found;
      int          in_memory;

      if (skew)
        name = $sformatf("Full stripes of slice %0d over warm lines, three buckets in four in index memory %0d",
                         slice, memory);
      else
        name = $sformatf("Full stripes of slice %0d over warm lines of index memory %0d", slice, memory);
      phase(name);
      ctrl.latency_min = 12;
      ctrl.latency_max = 12;
      choose_warm_keys(slice, memory, keys, buckets, skew);
      push_twice(keys);
      wait_host_taken();
      wait_quiet(40);

      foreach (stripes[k]) begin
        do
          bucket = bucket_in_memory(slice, memory_of_group(memory, skew, k));
        while (buckets.exists(int'(bucket)));
        buckets[int'(bucket)] = 1;
        stripes[k] = stripe_in_bucket(bucket);
      end

      first = score.record_count();
      open_window(0, ROUNDS * 128);
      foreach (stripes[k]) begin
        disk = random_disk();
        full_stripe(stripes[k], disk, other_disk(disk));
      end
      wait_host_taken();
      close_window(name);
      expect_full_rate(name);
      wait_quiet(40);

      found     = 0;
      in_memory = 0;
      for (int r = first; r < score.record_count(); r++) begin
        bucket = bucket_of(score.record_key(r));
        if (buckets.exists(int'(bucket)))
          found++;
        if (bucket[0] == 1'(memory))
          in_memory++;
      end
      $display("INFO %s: %0d records, %0d in index memory %0d", name, score.record_count() - first, in_memory,
               memory);
      if (found != ROUNDS * 64 || (!skew && in_memory != found))
        fail($sformatf("bench: the stripes of slice %0d gave %0d records of the chosen buckets, %0d in index memory %0d, not %0d",
                       slice, found, in_memory, memory, ROUNDS * 64));
      for (int k = 0; k + 2 < ROUNDS; k++)
        check_bucket_run(first, bucket_of(make_key(stripes[k], 6'd0)), 64);
      $display("INFO %s: %0d runs of 64 records of one bucket checked", name, ROUNDS - 2);
    endtask

    // Rounds of 64 new keys in the slice, two in each set, each key of a
    // stripe and a bucket of its own in one index memory and written twice
    // (64 misses, then 64 hits), after warm lines as above. Each round
    // evicts the lines of the round two before it, so every record reads and
    // later writes that memory for a bucket that no cached line shares.
    // Full stripes give that only once, since the 64 lines of a stripe share
    // one bucket.
    task rounds_over_distinct_buckets(input int slice, input int memory);
      localparam int ROUNDS = 8;
      logic [29:0] keys[$];
      logic [11:0] chosen[ROUNDS][64];
      logic [11:0] bucket;
      bit          warm[int];
      bit          cached[int];
      string       name;
      int          first;
      int          in_memory;

      name = $sformatf("Rounds of 64 misses and 64 hits in slice %0d over distinct buckets of index memory %0d",
                       slice, memory);
      phase(name);
      ctrl.latency_min = 12;
      ctrl.latency_max = 12;
      choose_warm_keys(slice, memory, keys, warm);
      push_twice(keys);
      wait_host_taken();
      wait_quiet(40);

      first = score.record_count();
      open_window(0, ROUNDS * 128);
      for (int round = 0; round < ROUNDS; round++) begin
        cached.delete();
        if (round < 2)
          cached = warm;
        for (int back = 1; back <= 2 && back <= round; back++)
          foreach (chosen[round - back][c])
            cached[int'(chosen[round - back][c])] = 1;
        keys.delete();
        for (int c = 0; c < 64; c++) begin
          do
            bucket = bucket_in_memory(slice, memory);
          while (cached.exists(int'(bucket)));
          cached[int'(bucket)] = 1;
          chosen[round][c] = bucket;
          keys.push_back(new_key_in_bucket(bucket, 5'(c % 32)));
        end
        push_twice(keys);
      end
      wait_host_taken();
      close_window(name);
      expect_full_rate(name);
      wait_quiet(40);

      in_memory = 0;
      for (int r = first; r < score.record_count(); r++)
        if (bucket_of(score.record_key(r))[0] == 1'(memory))
          in_memory++;
      if (score.record_count() - first != ROUNDS * 64 || in_memory != ROUNDS * 64)
        fail($sformatf("bench: the rounds in slice %0d gave %0d records, %0d in index memory %0d, not %0d", slice,
                       score.record_count() - first, in_memory, memory, ROUNDS * 64));
    endtask

    // The records of one bucket from the given record on, numbered in a row,
    // each naming the one numbered before it as previous
    function void check_bucket_run(input int first, input logic [11:0] bucket, input int expected);
      int          by_number[int];
      int          number;
      int          r;
      logic [30:0] previous;
      bit          started;

      for (int i = first; i < score.record_count(); i++)
        if (bucket_of(score.record_key(i)) == bucket)
          by_number[int'(score.record_number(i))] = i;
      if (by_number.size() != expected) begin
        fail($sformatf("bench: bucket %h has %0d records, not the %0d of a run", bucket, by_number.size(), expected));
        return;
      end
      started = 0;
      if (by_number.first(number) != 0)
        do begin
          r = by_number[number];
          if (started && score.record_number(r) != previous + 31'd1) begin
            fail($sformatf("records of bucket %h are not numbered in a row: record %0d follows record %0d",
                           bucket, score.record_number(r), previous));
            return;
          end
          if (started && (!score.record_prev_valid(r) || score.record_prev(r) != previous)) begin
            fail($sformatf("record %0d of bucket %h names record %0d (valid %0d) as previous, the record numbered just before it is %0d",
                           score.record_number(r), bucket, score.record_prev(r), score.record_prev_valid(r),
                           previous));
            return;
          end
          previous = score.record_number(r);
          started  = 1;
        end while (by_number.next(number) != 0);
    endfunction

    // =========================================================================
    // Test 2: merges behind miss runs and a staging backlog, parity order
    // =========================================================================

    task test_merge();
      logic [23:0] first[4];
      logic [23:0] stripe;
      logic [29:0] key;
      logic [29:0] other;
      logic [31:0] status;
      logic [11:0] buckets[24];
      logic [4:0]  sets[24];
      int          merges;
      int          memory;

      ctrl.latency_min = 3;
      ctrl.latency_max = 9;

      // Fill every slice
      phase("Fill every slice");
      for (int s = 0; s < 4; s++) begin
        first[s] = random_stripe(s);
        full_stripe(first[s], random_disk(), random_disk());
        full_stripe(random_stripe(s), random_disk(), random_disk());
      end
      wait_host_taken();
      wait_quiet(40);

      // Old P right after a run of 64 evicting misses
      phase("Old P right after a run of 64 evicting misses");
      merges = score.merges_total;
      for (int s = 0; s < 4; s++) begin
        stripe = random_stripe(s);
        for (int c = 0; c < 64; c++)
          host.push(make_key(stripe, 6'(c)), random_disk());
        wait_host_taken();
        key = (s % 2 == 0) ? make_key(stripe, 6'd63) : make_key(first[s], 6'(s));
        merge_key(key, 3);
        merges++;
        wait_merges(merges);
        for (int c = 0; c < 64; c++)
          host.push(make_key(stripe, 6'(c)), random_disk());
        wait_host_taken();
        wait_quiet(40);
      end

      // Old P with a staging backlog behind a held write port
      phase("Old P with a staging backlog behind a held write port");
      for (int s = 0; s < 4; s++) begin
        stripe = random_stripe(s);
        ctrl.write_hold_low = 1;
        for (int c = 0; c < 40; c++)
          host.push(make_key(stripe, 6'(c)), random_disk());
        wait_host_taken();
        wait_cycles(12);
        merge_key(make_key(stripe, 6'(2 + s)), 4);
        merges++;
        wait_cycles(20);
        ctrl.write_hold_low = 0;
        if (s >= 2)
          ctrl.write_ready_percent = 60;
        wait_merges(merges);
        ctrl.write_ready_percent = 100;
        wait_quiet(40);
      end

      // Merges with traffic flowing and old data between old P and old Q
      phase("Merges with traffic flowing and old data between old P and old Q");
      for (int s = 0; s < 4; s++)
        full_stripe(random_stripe(s), random_disk(), random_disk(), 32);
      for (int i = 0; i < 6; i++) begin
        wait_cycles(10);
        merge_key(make_key(first[i % 4], 6'(10 + i)), 6);
        merges++;
        wait_merges(merges);
      end
      wait_host_taken();
      wait_quiet(40);

      // Two merges back to back: the second old P waits for the first new Q
      phase("Two merges back to back");
      merge_key(make_key(first[2], 6'd40));
      merge_key(make_key(first[3], 6'd41));
      merges += 2;
      wait_merges(merges);
      wait_quiet(40);

      // A key merged twice, and a key never written
      phase("A key merged twice, and a key never written");
      key = make_key(first[1], 6'd20);
      host.push(key, 8'd7);
      wait_host_taken();
      wait_cycles(60);
      merge_key(key);
      merge_key(key);
      merge_key(make_key(random_stripe(3), 6'd5));
      merges += 3;
      wait_merges(merges);
      wait_quiet(40);

      // Parity beats out of order
      phase("Parity beats out of order");
      key   = make_key(first[0], 6'd33);
      other = make_key(first[2], 6'd34);
      ctrl.send_parity(RD_OLD_Q, key, random_line());
      ctrl.send_raw({30'h0, RD_RESERVED}, random_line());
      ctrl.send_parity(RD_OLD_P, key, random_line());
      ctrl.send_parity(RD_OLD_P, other, random_line(), 2);
      ctrl.send_parity(RD_OLD_Q, key, random_line(), 2);
      ctrl.send_parity(RD_OLD_P, other, random_line(), 2);
      ctrl.send_parity(RD_OLD_Q, key, random_line(), 2);
      ctrl.send_parity(RD_OLD_Q, other, random_line(), 2);
      merges += 2;
      wait_merges(merges);
      wait_quiet(40);
      if (score.expected_order_err != 4)
        fail($sformatf("bench: the parity order sequence gave %0d order errors, not 4", score.expected_order_err));
      reg_expect(REG_ORDER_ERR_COUNT, 32'd4, 32'hFFFF_FFFF, " after the parity order sequence");
      check_irq("after the parity order sequence");

      // STATUS shows an open merge
      phase("STATUS shows an open merge");
      ctrl.send_parity(RD_OLD_P, key, random_line());
      wait_cycles(40);
      reg_read(REG_STATUS, status);
      if (!status[STATUS_MERGE_OPEN])
        fail("STATUS does not show the open merge");
      ctrl.send_parity(RD_OLD_Q, key, random_line());
      merges++;
      wait_merges(merges);
      wait_quiet(40);
      reg_expect(REG_STATUS, 32'd0, 32'h0000_0008, " after the merge closed");

      // Old P at 12 offsets into a run of 17 evictions, the first of its own
      // bucket and the rest to other buckets of the same log index memory
      phase("Old P while the newest record of its bucket waits for the log index");
      ctrl.latency_min = 3;
      ctrl.latency_max = 3;
      for (int j = 0; j < 17; j++) begin
        buckets[j] = even_bucket((j == 0) ? 2 : j % 2);
        sets[j]    = 5'(20 + j / 2);
        for (int w = 0; w < 4; w++)
          host.push(key_in_bucket(buckets[j], sets[j], 1'(w % 2)), random_disk());
      end
      wait_host_taken();
      wait_quiet(40);
      for (int round = 0; round < 12; round++) begin
        for (int j = 0; j < 17; j++)
          host.push(key_in_bucket(buckets[j], sets[j], 1'(j % 2)), random_disk());
        wait_cycles(4 + round);
        merge_key(key_in_bucket(buckets[0], 5'd31, 1'b0));
        merges++;
        wait_merges(merges);
        wait_host_taken();
        wait_quiet(40);
      end

      merge_after_eviction_run();
      merges_in_eviction_stream();

      run_flush();
      merges_as_own_line_leaves();

      // Every slice in turn from an empty cache, over both index memories
      run_flush();
      memory = $urandom_range(1, 0);
      for (int s = 0; s < 4; s++)
        merges_in_one_memory_burst(s, (memory + s) % 2, s);
    endtask

    // Eight evictions into one slice in eight cycles from an idle write
    // port, then old P of another key of the slice. Every key has an even
    // bucket, so the records and the lookup share index memory 0.
    task merge_after_eviction_run();
      logic [29:0] merged[13];
      logic [4:0]  sets[$];
      logic [4:0]  set;
      int          slice;
      int          m;
      int          latency;
      int          bound;

      phase("Old P 0 to 12 cycles after eight evictions in eight cycles, one index memory");
      ctrl.latency_min = 3;
      ctrl.latency_max = 3;
      slice = $urandom_range(3, 0);
      while (sets.size() < 8 + 13) begin
        set = 5'($urandom());
        if (!(set inside {sets}))
          sets.push_back(set);
      end
      for (int j = 0; j < 8; j++)
        for (int w = 0; w < 4; w++)
          host.push(key_in_bucket(even_bucket(slice), sets[j], 1'(w % 2)), random_disk());
      for (int d = 0; d < 13; d++) begin
        merged[d] = key_in_bucket(even_bucket(slice), sets[8 + d], 1'($urandom()));
        host.push(merged[d], random_disk());
      end
      wait_host_taken();

      for (int d = 0; d < 13; d++) begin
        wait_quiet(40);
        for (int j = 0; j < 8; j++)
          host.push(key_in_bucket(even_bucket(slice), sets[j], 1'($urandom())), random_disk());
        wait_host_taken();
        ctrl.send_parity(RD_OLD_P, merged[d], random_line(), longint'(ctrl.latency_max + d));
        ctrl.send_parity(RD_OLD_Q, merged[d], random_line(), longint'(ctrl.latency_max + d + 2));
        wait_merges(score.merges_total + 1);
        m       = score.merge_count() - 1;
        latency = score.merge_latency(m);
        bound   = PIPELINE_LATENCY + (score.merge_behind_q_half(m) ? 1 : 0);
        if (bound > MERGE_LATENCY_LIMIT)
          bound = MERGE_LATENCY_LIMIT;
        if (!score.merge_qualified(m))
          fail($sformatf("bench: the merge %0d cycles after eight evictions was not timed", d));
        else if (latency > bound)
          fail($sformatf("old P %0d cycles after eight evictions in one index memory: new P valid %0d cycles after old P, more than the %0d of the merge pipeline%s",
                         d, latency, bound, score.merge_behind_q_half(m) ? " behind the Q half of a record" : ""));
      end
      wait_quiet(40);
    endtask

    // Host beats every cycle on nine keys of one set, all with even
    // buckets, so that most of them evict. Each stream starts from a
    // drained design and old P comes 40 to 60 cycles into it, while the
    // bench can still show that staging has room.
    task merges_in_eviction_stream();
      logic [29:0] keys[9];
      logic [4:0]  set;
      int          slice;
      int          m;
      int          latency;
      int          worst;

      phase("Merges in a stream of evictions to one set, one index memory");
      ctrl.latency_min = 3;
      ctrl.latency_max = 3;
      slice = $urandom_range(3, 0);
      set   = 5'($urandom());
      for (int k = 0; k < 9; k++)
        keys[k] = key_in_bucket(even_bucket(slice), set, 1'($urandom()));
      worst = 0;
      for (int round = 0; round < 16; round++) begin
        wait_quiet(40);
        for (int i = 0; i < 100; i++)
          host.push(keys[$urandom_range(8, 0)], random_disk());
        wait_cycles($urandom_range(60, 40));
        merge_key(keys[$urandom_range(8, 0)], $urandom_range(6, 2));
        wait_merges(score.merges_total + 1);
        m       = score.merge_count() - 1;
        latency = score.merge_latency(m);
        if (!score.merge_qualified(m))
          fail($sformatf("bench: merge %0d in the eviction stream was not timed, up to %0d records may have been held",
                         round, score.merge_staging_bound(m)));
        else if (latency > MERGE_LATENCY_LIMIT)
          fail($sformatf("merge %0d in a stream of evictions to one set: new P valid %0d cycles after old P, more than %0d",
                         round, latency, MERGE_LATENCY_LIMIT));
        if (latency > worst)
          worst = latency;
        wait_host_taken();
      end
      wait_quiet(40);
      $display("INFO merges in the eviction stream: largest latency %0d cycles", worst);
    endtask

    // Four keys of buckets of their own in an empty set of the slice, then a
    // fifth, whose miss evicts the first. Returns once the fifth is taken.
    task evict_first_of_set(input int slice, input logic [4:0] set, ref logic [29:0] keys[5],
                            ref bit buckets[int]);
      logic [11:0] bucket;
      longint      accepts;
      foreach (keys[k]) begin
        do
          bucket = bucket_in_memory(slice, $urandom_range(1, 0));
        while (buckets.exists(int'(bucket)));
        buckets[int'(bucket)] = 1;
        keys[k] = new_key_in_bucket(bucket, set);
      end
      for (int k = 0; k < 4; k++)
        host.push(keys[k], random_disk());
      wait_host_taken();
      wait_quiet(40);
      accepts = mon.host_accepts;
      host.push(keys[4], random_disk());
      while (mon.host_accepts == accepts)
        @(posedge vif.clk);
    endtask

    function int record_of_key(input int first, input logic [29:0] key);
      for (int r = first; r < score.record_count(); r++)
        if (score.record_key(r) == key)
          return r;
      return -1;
    endfunction

    // A merge of a key whose own line is evicted about when the merge
    // starts. The bench cannot see the cycle in which a record is numbered.
    // A first eviction without a merge gives the cycles from the old data of
    // the miss to the P half of the record, and the record is taken as
    // numbered 4 cycles before that, the fastest path through the holding
    // registers. Old P then follows the old data of the miss by 1 cycle and
    // on, to 4 cycles after the estimated numbering, one offset a set. The
    // early offsets find the line still cached. Whenever the record of the
    // merged key's line exists, new P must name it as the newest record of
    // the bucket, whose other lines are all in other buckets.
    task merges_as_own_line_leaves();
      localparam int AHEAD_LOW = -4;
      logic [29:0] keys[5];
      bit          buckets[int];
      longint      numbered;
      int          slice;
      int          to_numbered;
      int          ahead;
      int          first;
      int          delta;
      int          own;
      int          m;
      int          hits;
      int          last_hit;

      phase("Old P as the merged key's own line is evicted");
      ctrl.latency_min = 3;
      ctrl.latency_max = 3;
      slice = $urandom_range(3, 0);

      first = score.record_count();
      delta = score.delta_count() + 4;
      evict_first_of_set(slice, 5'd0, keys, buckets);
      wait_host_taken();
      wait_quiet(40);
      own = record_of_key(first, keys[0]);
      if (own < 0) begin
        fail("bench: the fifth key of an empty set did not evict the first");
        return;
      end
      to_numbered = int'(score.record_p_half_time(own) - score.delta_pair_time(delta)) - 4;
      $display("INFO record of the evicted line taken as numbered %0d cycles after the old data of the miss",
               to_numbered);
      if (to_numbered - AHEAD_LOW > 31) begin
        fail($sformatf("bench: %0d offsets do not fit in the sets of one slice", to_numbered - AHEAD_LOW));
        return;
      end

      hits     = 0;
      last_hit = -1;
      for (int gap = 1; gap <= to_numbered - AHEAD_LOW; gap++) begin
        first = score.record_count();
        delta = score.delta_count() + 4;
        evict_first_of_set(slice, 5'(gap), keys, buckets);
        merge_among_old_data(keys[0], int'(ctrl.last_due - ctrl.cycle) + gap, 2);
        wait_merges(score.merges_total + 1);
        wait_host_taken();
        wait_quiet(40);

        own      = record_of_key(first, keys[0]);
        m        = score.merge_count() - 1;
        numbered = score.delta_pair_time(delta) + longint'(to_numbered);
        ahead    = int'(numbered - score.merge_old_p_time(m));
        if (own < 0) begin
          hits++;
          last_hit = gap;
          $display("INFO old P %0d cycles after the old data of the miss: the lookup took the line", gap);
          if (ahead <= 2)
            fail($sformatf("bench: old P %0d cycles before the estimated numbering found the line still cached, so the offsets miss the numbering",
                           ahead));
          continue;
        end
        $display("INFO old P %0d cycles after the old data of the miss, %0d before the estimated numbering: record %0d, new P names record %0d (valid %0d)",
                 gap, ahead, score.record_number(own), score.merge_newest(m), score.merge_newest_valid(m));
        if (!score.merge_newest_valid(m) || score.merge_newest(m) != score.record_number(own))
          fail($sformatf("merge of key %h, old P %0d cycles before the estimated numbering of the record of its own line: new P names record %0d (valid %0d), not record %0d",
                         keys[0], ahead, score.merge_newest(m), score.merge_newest_valid(m),
                         score.record_number(own)));
      end
      $display("INFO merges as their own line is evicted: %0d lookups took the line, the last with old P %0d cycles after the old data",
               hits, last_hit);
    endtask

    // Warm lines and two full stripes as for the one-memory burst of the
    // workload run, with old P of a warm key 20 to 80 cycles into each
    // stripe and old Q 0 to 3 cycles behind it. The offset is drawn from a
    // quarter of that range chosen by the round, so the four rounds spread
    // over it. Each merge is timed whatever the staging bound.
    task merges_in_one_memory_burst(input int slice, input int memory, input int round);
      localparam int LEAD = 8;
      logic [29:0] keys[$];
      bit          buckets[int];
      longint      accepts;
      longint      start;
      int          offset;
      int          m;

      phase($sformatf("Merges in full stripes of slice %0d over warm lines of index memory %0d", slice, memory));
      ctrl.latency_min = 12;
      ctrl.latency_max = 12;
      choose_warm_keys(slice, memory, keys, buckets);
      push_twice(keys);
      wait_host_taken();
      wait_quiet(40);

      score.time_every_merge = 1;
      accepts = mon.host_accepts;
      push_stripe_pair(slice);
      while (mon.host_accepts == accepts)
        @(posedge vif.clk);
      start = mon.cycle;
      for (int stripe = 0; stripe < 2; stripe++) begin
        offset = 20 + 15 * ((stripe == 0) ? round : 3 - round) + $urandom_range(14, 0);
        while (mon.cycle < start + 128 * stripe + offset - LEAD)
          @(posedge vif.clk);
        merge_among_old_data(keys[$urandom_range(127, 0)], LEAD, $urandom_range(3, 0));
        wait_merges(score.merges_total + 1);
        m = score.merge_count() - 1;
        $display("INFO old P %0d cycles into stripe %0d: new P valid %0d cycles after it (wr_ready high), up to %0d records held",
                 score.merge_old_p_time(m) - start - 128 * stripe, stripe, score.merge_latency(m),
                 score.merge_staging_bound(m));
      end
      score.time_every_merge = 0;
      wait_host_taken();
      wait_quiet(40);
    endtask

    // =========================================================================
    // Test 3: resets of either domain in mid-traffic
    // =========================================================================

    task traffic_burst(input int stripes);
      for (int i = 0; i < stripes; i++)
        full_stripe(random_stripe(i % 4), random_disk(), random_disk(), 32);
    endtask

    task make_apb_parity(input bit odd);
      logic [31:0] unused;
      if (((apb.accesses - apb_count_base) % 2 == 1) != odd)
        reg_read(REG_ID, unused);
    endtask

    task core_reset_in_traffic(input bit odd, input string label);
      logic [29:0] key;
      logic [31:0] status;

      // A reserved parity beat raises ORDER_ERR, so irq is high at the reset
      traffic_burst(16);
      wait_cycles(60);
      ctrl.send_raw({30'h0, RD_RESERVED}, random_line());
      key = make_key(random_stripe(1), 6'd9);
      merge_key(key, 60);
      reg_write(REG_IRQ_ENABLE, 32'h0000_00A5);
      reg_write(REG_LOG_TAIL, 32'd0);
      make_apb_parity(odd);
      repeat (RESET_SETTLE) @(posedge vif.apb_pclk);
      if (!vif.host_valid || ctrl.backlog() == 0)
        fail($sformatf("bench: no traffic in flight at the core reset %s", label));
      if (!vif.irq)
        fail($sformatf("bench: irq is not high before the core reset %s", label));

      // Asserted between edges, with beats offered on both ports. Accesses
      // that start more than 8 apb_pclk cycles from either edge get PSLVERR.
      phase({"Core reset in traffic ", label});
      core_reset_assert(period_ns * 0.3);
      repeat (IRQ_RESET_PCLK) @(posedge vif.apb_pclk);
      if (vif.irq)
        fail($sformatf("irq is still high %0d apb_pclk edges after rst_n fell %s", IRQ_RESET_PCLK, label));
      repeat (RESET_SETTLE) @(posedge vif.apb_pclk);
      apb.expect_error(1, REG_IRQ_ENABLE, 32'h0000_00FF, {"write during core reset ", label});
      apb.expect_error(0, REG_ID, 32'd0, {"read during core reset ", label});
      repeat (RESET_SETTLE) @(posedge vif.apb_pclk);
      core_reset_release();

      // The first APB cycle after the release reads the reset value. Beats
      // have been offered on both ports since the reset, and are not taken.
      phase("Access in the first cycle after the core reset");
      @(posedge vif.apb_pclk);
      read_near_reset(REG_IRQ_ENABLE, 32'd0, {"in the first access after the core reset ", label}, 1);
      if (!mon.host_offered_at_release || !mon.read_offered_at_release)
        fail($sformatf("bench: the host or read return port had no beat offered in the first cycle after the core reset %s",
                       label));
      reg_read(REG_STATUS, status);
      if (!status[STATUS_CLEARING])
        fail("STATUS does not show the index clear right after the core reset");
      check_reset_registers({"during the index clear ", label});
      access_after_clear(label);

      // Stale old data comes back after the clear and is discarded
      phase("Stale old data comes back after the clear and is discarded");
      while (ctrl.backlog() != 0)
        @(posedge vif.clk);
      wait_cycles(20);
      if (score.expected_unmatched == 0)
        fail($sformatf("bench: no stale old data was returned after the core reset %s", label));
      reg_expect(REG_UNMATCHED_COUNT, score.expected_unmatched, 32'hFFFF_FFFF, {" after the clear ", label});
      reg_expect(REG_ORDER_ERR_COUNT, 32'd0, 32'hFFFF_FFFF, {" after the clear ", label});
      enable_host();
      wait_host_taken();
    endtask

    // Core reset dropped off the clock edge, in the cycle after beats were
    // taken on both ports, with the next beats offered on both. A fixed
    // old-data latency keeps the read return port busy every cycle.
    task core_reset_off_edge(input real delay_ns);
      string label;
      int    waited;
      int    latency_min;
      int    latency_max;

      label       = $sformatf("%.3f ns after a rising edge of clk", delay_ns);
      latency_min = ctrl.latency_min;
      latency_max = ctrl.latency_max;
      ctrl.latency_min = 6;
      ctrl.latency_max = 6;
      traffic_burst(2);
      waited = 0;
      do begin
        @(posedge vif.clk);
        waited++;
      end while (!(vif.host_valid && vif.host_ready && vif.rd_valid && vif.rd_ready &&
                   vif.rd_meta[1:0] == RD_OLD_DATA && host.backlog() > 1 && ctrl.backlog() > 1) &&
                 waited < 400);
      if (waited >= 400)
        fail($sformatf("bench: no cycle with beats taken on both ports before the core reset %s", label));
      phase({"Core reset ", label, ", beats offered on both ports"});
      #(delay_ns);
      if (!vif.host_valid || !vif.rd_valid)
        fail($sformatf("bench: no beat offered on the host or read return port at the core reset %s", label));
      core_reset_drop();
      ctrl.latency_min = latency_min;
      ctrl.latency_max = latency_max;
      repeat (4) @(posedge vif.apb_pclk);
      core_reset_release();

      repeat (RESET_SETTLE) @(posedge vif.apb_pclk);
      wait_index_clear(1);
      while (ctrl.backlog() != 0)
        @(posedge vif.clk);
      wait_cycles(20);
      enable_host();
      wait_host_taken();
      wait_quiet(40);
    endtask

    task apb_reset_in_traffic(input bit odd, input string label);
      logic [31:0] value;
      longint      accepts;
      phase({"APB reset in traffic ", label});
      traffic_burst(8);
      wait_cycles(60);
      reg_write(REG_IRQ_ENABLE, 32'h0000_00F7);
      make_apb_parity(odd);
      // Counted from two clk edges after the pin falls, since the monitor's
      // copies are taken at the falling edge before it
      apb_reset_assert();
      repeat (2) @(posedge vif.clk);
      accepts = mon.host_accepts;
      repeat (APB_RESET_EDGE + 2) @(posedge vif.apb_pclk);
      apb_reset_release();
      if (mon.host_accepts == accepts)
        fail($sformatf("no host beat was taken while apb_presetn was low %s", label));
      reg_read(REG_IRQ_ENABLE, value, 1);
      if (value != 32'h0000_00F7)
        fail($sformatf("IRQ_ENABLE reads %h in the first access after the APB reset %s, expected f7", value, label));
      reg_write(REG_IRQ_ENABLE, 32'h0000_00FF);
      reg_expect(REG_CTRL, 32'd1, 32'hFFFF_FFFF, {" after the APB reset ", label});
      wait_host_taken();
      wait_quiet(40);
      check_counters({"after the APB reset ", label});
    endtask

    // APB reset after each of the first six edges of the access phase of a
    // write, once with a master that holds its bus in reset and once with
    // one that clears it. The bridge goes on for two edges after the pin
    // falls and hands the write to the core at the third edge with PENABLE
    // high, with the bus as sampled there. A cleared bus is then a read.
    task apb_reset_in_access();
      logic [31:0] old_value;
      logic [31:0] written;
      logic [31:0] value;
      logic [31:0] expected;
      logic [31:0] unused;
      bit          error;
      bit          dropped;
      bit          clear_bus;
      int          offset;
      int          made;

      phase("APB reset in the access phase of a write");
      made = 0;
      for (int attempt = 0; attempt < 12; attempt++) begin
        offset    = attempt / 2;
        clear_bus = attempt % 2 == 1;
        reg_read(REG_IRQ_ENABLE, old_value);
        written   = {24'd0, old_value[7:0] ^ (8'h01 << offset)};
        fork
          apb.access(1, REG_IRQ_ENABLE, written, unused, error, dropped);
          begin
            @(posedge vif.apb_pclk);
            repeat (1 + offset) @(posedge vif.apb_pclk);
            #(APB_PERIOD_NS * 0.4);
            vif.apb_presetn = 1'b0;
            if (clear_bus) begin
              vif.apb_pwrite = 1'b0;
              vif.apb_paddr  = '0;
              vif.apb_pwdata = '0;
            end
          end
        join
        if (!dropped)
          fail($sformatf("bench: the write cut off %0d edges into its access phase was not cut off", offset));
        repeat (APB_RESET_EDGE + 1) @(posedge vif.apb_pclk);
        apb_reset_release();
        reg_read(REG_IRQ_ENABLE, value, 1);
        expected = (offset >= 2 && !(clear_bus && offset == 2)) ? written : old_value;
        if (value != expected)
          fail($sformatf("IRQ_ENABLE reads %h after a write of %h cut off %0d edges into its access phase (bus %s), expected %h",
                         value, written, offset, clear_bus ? "cleared" : "held", expected));
        if (value == written)
          made++;
        irq_enable = value;
        $display("INFO write cut off %0d edges into its access phase, bus %s: %s", offset,
                 clear_bus ? "cleared" : "held", (value == written) ? "made" : "not made");
      end
      $display("INFO %0d of 12 writes cut off by apb_presetn were made", made);
      reg_write(REG_IRQ_ENABLE, 32'h0000_00FF);
    endtask

    task test_reset();
      logic [31:0] value;
      bit          error;
      bit          dropped;

      ctrl.latency_min = 8;
      ctrl.latency_max = 11;

      traffic_burst(4);
      wait_host_taken();
      wait_quiet(40);

      core_reset_in_traffic(1, "after an odd access count");
      apb_reset_in_traffic(1, "after an odd access count");
      apb_reset_in_traffic(0, "after an even access count");

      // APB reset in the setup phase of a write: the write has no effect
      phase("APB reset in the setup phase of a write");
      fork
        apb.access(1, REG_IRQ_ENABLE, 32'h0000_000F, value, error, dropped);
        begin
          @(posedge vif.apb_pclk);
          #(APB_PERIOD_NS * 0.3);
          vif.apb_presetn = 1'b0;
        end
      join
      if (!dropped)
        fail("bench: the APB write under reset was not cut off");
      repeat (2) @(posedge vif.apb_pclk);
      apb_reset_release();
      reg_read(REG_IRQ_ENABLE, value, 1);
      if (value != 32'h0000_00FF)
        fail($sformatf("IRQ_ENABLE reads %h after a write cut off by the APB reset, expected ff", value));
      apb_reset_in_access();

      core_reset_in_traffic(0, "after an even access count");

      // Both sides of the falling edge of clk
      foreach (RESET_OFFSETS_PS[i])
        core_reset_off_edge(period_ns * RESET_OFFSETS_PS[i] / 833.0);
      traffic_burst(4);
    endtask

    // =========================================================================
    // Test 4: disks 0, 1, 254 and 255 and the pairing rules
    // =========================================================================

    task pairing_case(input string label, input int pair_err, input int unmatched, input int disk_err);
      int pair_before;
      int unmatched_before;
      int disk_before;
      pair_before      = score.expected_pair_err;
      unmatched_before = score.expected_unmatched;
      disk_before      = score.expected_disk_err;
      wait_host_taken();
      wait_quiet(40);
      if (score.expected_pair_err - pair_before != pair_err ||
          score.expected_unmatched - unmatched_before != unmatched ||
          score.expected_disk_err - disk_before != disk_err)
        fail($sformatf("bench: case %s gave %0d pair, %0d unmatched, %0d disk errors", label,
                       score.expected_pair_err - pair_before, score.expected_unmatched - unmatched_before,
                       score.expected_disk_err - disk_before));
      check_counters({"after ", label});
      check_irq({"after ", label});
    endtask

    task test_pairing();
      logic [29:0] key;
      logic [23:0] stripe;
      logic [15:0] old_tag;

      ctrl.latency_min = 2;
      ctrl.latency_max = 7;

      // Disks 0, 1 and 254 on one line, in every slice
      phase("Disks 0, 1 and 254 on one line, in every slice");
      for (int s = 0; s < 4; s++) begin
        stripe = random_stripe(s);
        for (int c = 0; c < 8; c++) begin
          host.push(make_key(stripe, 6'(c)), 8'd0);
          host.push(make_key(stripe, 6'(c)), 8'd1);
          host.push(make_key(stripe, 6'(c)), 8'd254);
        end
        full_stripe(random_stripe(s), 8'd254, 8'd0, 16);
      end
      pairing_case("disks 0, 1 and 254", 0, 0, 0);

      // Disk 255 is discarded
      phase("Disk 255 is discarded");
      for (int s = 0; s < 4; s++) begin
        stripe = random_stripe(s);
        host.push(make_key(stripe, 6'd1), 8'd3);
        host.push(make_key(stripe, 6'd1), 8'd255);
        host.push(make_key(stripe, 6'd2), 8'd255);
      end
      pairing_case("disk 255", 0, 0, 8);
      clear_irq(8'h01);
      reg_write(REG_DISK_ERR_COUNT, 32'd0);
      check_counters("after clearing DISK_ERR_COUNT");

      // Same tag, other disk or chunk
      phase("Same tag, other disk or chunk");
      host.push(make_key(random_stripe(0), 6'd4), 8'd9, FAULT_DISK);
      host.push(make_key(random_stripe(1), 6'd4), 8'd9);
      host.push(make_key(random_stripe(2), 6'd5), 8'd10, FAULT_CHUNK);
      host.push(make_key(random_stripe(3), 6'd5), 8'd10);
      pairing_case("disk or chunk mismatch", 2, 0, 0);

      // Lost old data: the host beat is discarded
      phase("Lost old data discards the host beat");
      host.push(make_key(random_stripe(1), 6'd6), 8'd11, FAULT_SKIP);
      host.push(make_key(random_stripe(2), 6'd6), 8'd12);
      pairing_case("lost old data", 1, 0, 0);

      // Stale old data ahead of the right beat
      phase("Stale old data ahead of the right beat");
      host.push(make_key(random_stripe(3), 6'd7), 8'd13, FAULT_STALE);
      host.push(make_key(random_stripe(0), 6'd7), 8'd14);
      pairing_case("stale old data", 0, 1, 0);

      // Old data with the host queue empty
      phase("Old data with the host queue empty");
      old_tag = host.next_tag - 16'd50;
      ctrl.send_raw(old_data_meta(old_tag, 8'd4, 6'd4), random_line());
      pairing_case("old data with no host beat", 0, 1, 0);

      // Old data returned in swapped order
      phase("Old data returned in swapped order");
      key = make_key(random_stripe(2), 6'd8);
      host.push(key, 8'd20, FAULT_SWAP);
      host.push(make_key(random_stripe(1), 6'd8), 8'd21);
      host.push(make_key(random_stripe(0), 6'd8), 8'd22);
      pairing_case("swapped old data", 1, 1, 0);

      clear_irq(8'hFF);
      for (int s = 0; s < 4; s++)
        full_stripe(random_stripe(s), random_disk(), random_disk(), 16);
      merge_key(key);
      wait_quiet(40);

      // Address outside the map
      phase("Address outside the map");
      apb.expect_error(0, 12'h044, 32'd0, "read outside the register map");
      apb.expect_error(1, 12'h100, 32'hFFFF_FFFF, "write outside the register map");
      apb.expect_error(0, 12'h006, 32'd0, "read of an unaligned address");

      // Any write clears a counter
      phase("Every counter cleared by a write");
      reg_write(REG_PAIR_ERR_COUNT, 32'hFFFF_FFFF);
      reg_write(REG_UNMATCHED_COUNT, 32'd1);
      reg_write(REG_ECC_CORR_COUNT, 32'd0);
      reg_write(REG_ECC_UNCORR_COUNT, 32'd0);
      reg_write(REG_ORDER_ERR_COUNT, 32'd0);
      check_counters("after clearing every counter");

      // HOST_EN cleared later holds the host and nothing else
      phase("HOST_EN cleared after the start");
      reg_write(REG_CTRL, 32'd0);
      host.push(make_key(random_stripe(1), 6'd9), 8'd23);
      wait_cycles(60);
      if (host.backlog() == 0)
        fail("a host beat was taken while CTRL.HOST_EN was 0");
      reg_expect(REG_CTRL, 32'd0, 32'h0000_0003, " with HOST_EN cleared");
      reg_write(REG_CTRL, 32'd1 << CTRL_HOST_EN);
      wait_host_taken(200);
    endtask

    // =========================================================================
    // Test 5: record numbers across the wrap, log tail and log full
    // =========================================================================

    task move_tail(input int behind);
      logic [30:0] tail;
      // The tail only moves forward, as the controller frees the ring
      tail = score.next_number_seen() - 31'(behind);
      if (score.ord(tail) < score.ord(mon.log_watch_tail))
        tail = mon.log_watch_tail;
      mon.log_watch = 0;
      reg_write(REG_LOG_TAIL, {1'b0, tail});
      mon.log_watch_tail = tail;
      wait_cycles(8);
      mon.log_watch = 1;
    endtask

    task wait_log_full(input string label);
      logic [31:0] status;
      int          waited;
      waited = 0;
      while (!(vif.host_valid && !vif.host_ready && mon.log_full_edges > 100)) begin
        @(posedge vif.clk);
        waited++;
        if (waited > 12000) begin
          fail($sformatf("bench: the log did not fill (%s)", label));
          return;
        end
      end
      reg_read(REG_STATUS, status);
      if (!status[STATUS_LOG_FULL])
        fail($sformatf("STATUS does not show log full while the host is held (%s)", label));
      irq_extra[IRQ_LOG_FULL] = 1'b1;
    endtask

    task test_log();
      logic [30:0] base;
      logic [23:0] stripe;
      logic [23:0] reused[$];
      int          merges;

      ctrl.latency_min = 3;
      ctrl.latency_max = 8;

      base = 31'h7FFF_FF00 - 31'd200;
      reg_write(REG_REC_NEXT, {1'b0, base});
      reg_write(REG_LOG_TAIL, {1'b0, base});
      reg_write(REG_LOG_SIZE, 32'd400);
      reg_expect(REG_REC_NEXT, {1'b0, base});
      mon.log_watch_tail = base;
      mon.log_watch_size = 31'd400;
      for (int i = 0; i < 4; i++)
        mon.next_seen_history[i] = base;
      mon.log_full_edges = 0;
      mon.log_watch      = 1;

      // Fill the ring
      phase("Fill the ring");
      for (int i = 0; i < 14; i++) begin
        stripe = random_stripe(i % 4);
        if (i < 4)
          reused.push_back(stripe);
        full_stripe(stripe, random_disk(), random_disk());
      end
      wait_log_full("first fill");

      // Merges are still taken
      phase("Merges are still taken");
      merges = score.merges_total;
      for (int i = 0; i < 2; i++) begin
        merge_key(make_key(reused[i], 6'(3 + i)));
        merges++;
        wait_merges(merges);
      end

      // Moving the tail releases the host, several times across the wrap
      phase("Moving the tail releases the host, several times across the wrap");
      for (int round = 0; round < 4; round++) begin
        mon.log_full_edges = 0;
        move_tail(120);
        for (int i = 0; i < 4; i++)
          full_stripe(random_stripe(i), random_disk(), random_disk());
        if (round == 1)
          foreach (reused[i])
            full_stripe(reused[i], random_disk(), random_disk(), 16);
        wait_log_full($sformatf("round %0d", round));
      end

      // Tail close to next: old entries are no longer live
      phase("Tail close to the next record number");
      move_tail(10);
      foreach (reused[i])
        full_stripe(reused[i] ^ 24'h001001, random_disk(), random_disk(), 8);
      foreach (reused[i]) begin
        merge_key(make_key(reused[i], 6'd40));
        merges++;
        wait_merges(merges, 20000);
      end
      mon.log_watch = 0;
      reg_write(REG_LOG_SIZE, 32'h7FFF_FFFF);
      wait_host_taken();
      wait_quiet(40);

      number_boundaries();
      entries_read_after_drain();
    endtask

    // Records on both sides of 2^28 are looked up by merges while the tail
    // lies below them, then ahead of next, then after REC_NEXT is moved below
    // them. Each case turns on a different bit of the number comparisons.
    task number_boundaries();
      localparam logic [30:0] BOUNDARY = 31'h1000_0000;
      localparam logic [30:0] LOW_BASE = 31'h0000_8000;
      logic [29:0] keys[$];
      logic [29:0] below[$];
      logic [29:0] above[$];
      bit          used[int];
      logic [11:0] bucket;
      logic [29:0] key;
      logic [30:0] number;
      int          first;

      phase("Record numbers across 2^28");
      run_flush();
      reg_write(REG_LOG_TAIL, {1'b0, BOUNDARY - 31'd16});
      reg_write(REG_REC_NEXT, {1'b0, BOUNDARY - 31'd16});
      while (keys.size() < 32) begin
        bucket = 12'($urandom());
        if (used.exists(int'(bucket)))
          continue;
        used[int'(bucket)] = 1;
        keys.push_back(key_in_bucket(bucket, 5'($urandom()), 1'($urandom())));
      end
      first = score.record_count();
      foreach (keys[i])
        host.push(keys[i], random_disk());
      wait_host_taken();
      run_flush();
      for (int r = first; r < score.record_count(); r++) begin
        key    = score.record_key(r);
        number = score.record_number(r);
        if (number >= BOUNDARY - 31'd16 && number < BOUNDARY)
          below.push_back(key);
        else if (number >= BOUNDARY && number < BOUNDARY + 31'd16)
          above.push_back(key);
      end
      if (below.size() < 12 || above.size() < 12) begin
        fail($sformatf("bench: %0d records below 2^28 and %0d above it, 12 of each expected", below.size(),
                       above.size()));
        return;
      end

      // Tail below every record: all are newest and live
      for (int i = 0; i < 4; i++) begin
        merge_key(below.pop_front());
        merge_key(above.pop_front());
        wait_merges(score.merges_total + 2);
      end

      // Tail ahead of next: the live stretch wraps and holds them all
      reg_write(REG_LOG_TAIL, {1'b0, score.next_number_seen() + 31'h1000});
      for (int i = 0; i < 4; i++) begin
        merge_key(below.pop_front());
        merge_key(above.pop_front());
        wait_merges(score.merges_total + 2);
      end

      // REC_NEXT moved below them: none is live any more
      phase("REC_NEXT moved below the records");
      reg_write(REG_LOG_TAIL, {1'b0, LOW_BASE});
      reg_write(REG_REC_NEXT, {1'b0, LOW_BASE});
      for (int i = 0; i < 4; i++) begin
        merge_key(below.pop_front());
        merge_key(above.pop_front());
        wait_merges(score.merges_total + 2);
      end
      wait_quiet(40);
    endtask

    function logic [29:0] new_key_in_bucket(input logic [11:0] bucket, input logic [4:0] set);
      logic [29:0] key;
      do
        key = key_in_bucket(bucket, set, 1'($urandom()));
      while (used_keys.exists(int'(key)));
      used_keys[int'(key)] = 1;
      return key;
    endfunction

    // Three rounds of 48 misses, four in each of three sets of every slice,
    // each way of a set with a bucket of its own in index memory 0. The
    // second round evicts the first and the third round the second, so every
    // bucket gets a record in a run of 48, whose record reads keep the memory
    // from draining until the run ends, and later a second record that reads
    // the drained entry. Merges of unwritten keys read each entry in between.
    task entries_read_after_drain();
      localparam int SETS = 3;
      logic [11:0] buckets[4][SETS][4];
      logic [4:0]  sets[SETS];
      logic [4:0]  set_base;
      bit          chosen[int];
      int          first;
      int          found;
      int          merges;

      phase("Index entries that waited behind a run of record reads, read back");
      ctrl.latency_min = 3;
      ctrl.latency_max = 3;
      set_base = 5'($urandom());
      for (int k = 0; k < SETS; k++)
        sets[k] = set_base + 5'(11 * k);
      for (int s = 0; s < 4; s++)
        for (int k = 0; k < SETS; k++)
          for (int w = 0; w < 4; w++) begin
            do
              buckets[s][k][w] = even_bucket(s);
            while (chosen.exists(int'(buckets[s][k][w])));
            chosen[int'(buckets[s][k][w])] = 1;
          end

      for (int round = 0; round < 3; round++) begin
        // newest record of every bucket, read from the index memory
        if (round == 2) begin
          merges = score.merges_total;
          foreach (buckets[s, k, w]) begin
            merge_key(new_key_in_bucket(buckets[s][k][w], sets[k] ^ 5'd16));
            merges++;
          end
          wait_merges(merges, 10000);
          wait_quiet(40);
        end

        first = score.record_count();
        for (int w = 0; w < 4; w++)
          for (int k = 0; k < SETS; k++)
            for (int s = 0; s < 4; s++)
              host.push(new_key_in_bucket(buckets[s][k][w], sets[k]), random_disk());
        wait_host_taken();
        wait_quiet(40);

        found = 0;
        for (int r = first; r < score.record_count(); r++)
          if (chosen.exists(int'(bucket_of(score.record_key(r)))))
            found++;
        if (round > 0 && found != 4 * SETS * 4)
          fail($sformatf("bench: round %0d of misses gave %0d records in its buckets, not %0d", round, found,
                         4 * SETS * 4));
      end
      check_counters("after the entries that waited to drain were read back");
    endtask

    // =========================================================================
    // Test 6: error injection in lines and in the log index
    // =========================================================================

    task wait_inject_applied(input string label);
      logic [31:0] value;
      reg_read(REG_ERR_INJECT, value);
      if ((value & 32'h0000_3300) != 32'd0)
        fail($sformatf("ERR_INJECT reads %h after the injection %s was applied", value, label));
    endtask

    task expect_last_merge(input bit hit, input logic [2:0] status, input string label);
      int m;
      m = score.merge_count() - 1;
      if (m < 0 || !score.merge_done(m)) begin
        fail($sformatf("bench: no merge completed for %s", label));
        return;
      end
      if (score.merge_hit(m) != hit || score.merge_status(m) != status)
        fail($sformatf("merge for %s: hit %0d status %b, expected hit %0d status %b", label, score.merge_hit(m),
                       score.merge_status(m), hit, status));
    endtask

    task test_ecc();
      logic [29:0] key;
      logic [29:0] fill[4];
      logic [29:0] victim;
      logic [29:0] partner;
      logic [31:0] value;
      int          merges;
      int          records;
      bit          found;

      ctrl.latency_min = 2;
      ctrl.latency_max = 6;
      for (int s = 0; s < 4; s++)
        full_stripe(random_stripe(s), random_disk(), random_disk(), 8);
      wait_host_taken();
      wait_quiet(40);
      merges = score.merges_total;

      // Single error in slice 1: corrected on the next read, reported by the merge
      phase("Single error in slice 1");
      key = key_in_set(24'($urandom()), 2'd1, 5'd3, 1'b0);
      reg_write(REG_ERR_INJECT, (32'd1 << INJECT_SINGLE) | 32'h2);
      score.line_injected(4'b0010);
      host.push(key, 8'd3);
      wait_quiet(40);
      wait_inject_applied("single, slice 1");
      host.push(key, 8'd4);
      wait_quiet(40);
      merge_key(key);
      merges++;
      wait_merges(merges);
      wait_quiet(40);
      expect_last_merge(1, 3'b001, "a single error");
      ecc_corr_min = 1;
      ecc_corr_max = 1;
      irq_extra[IRQ_ECC_CORR] = 1'b1;
      check_counters("after a single error");
      check_irq("after a single error");

      // Double error in slice 2: detected, data used as read
      phase("Double error in slice 2");
      key = key_in_set(24'($urandom()), 2'd2, 5'd7, 1'b1);
      reg_write(REG_ERR_INJECT, (32'd1 << INJECT_DOUBLE) | 32'h4);
      score.line_injected(4'b0100);
      host.push(key, 8'd5);
      wait_quiet(40);
      wait_inject_applied("double, slice 2");
      merge_key(key);
      merges++;
      wait_merges(merges);
      wait_quiet(40);
      expect_last_merge(1, 3'b010, "a double error");
      ecc_uncorr_min = 1;
      ecc_uncorr_max = 1;
      irq_extra[IRQ_ECC_UNCORR] = 1'b1;
      check_counters("after a double error");
      check_irq("after a double error");

      // Single error in slice 3, reported by the eviction record. The flush
      // empties the set, so that four more misses evict the first line.
      phase("Single error in slice 3, reported by the eviction record");
      run_flush(0);
      victim = key_in_set(24'($urandom()), 2'd3, 5'd11, 1'b0);
      reg_write(REG_ERR_INJECT, (32'd1 << INJECT_SINGLE) | 32'h8);
      score.line_injected(4'b1000);
      host.push(victim, 8'd6);
      wait_quiet(40);
      for (int w = 0; w < 4; w++) begin
        fill[w] = key_in_set(24'($urandom()), 2'd3, 5'd11, 1'(w % 2));
        host.push(fill[w], 8'(7 + w));
        wait_quiet(40);
      end
      found = 0;
      for (int r = 0; r < score.record_count(); r++)
        if (score.record_key(r) == victim) begin
          found = 1;
          if (score.record_status(r) != 3'b001)
            fail($sformatf("record of key %h evicted after a single error has status %b, expected 001", victim,
                           score.record_status(r)));
        end
      if (!found)
        fail($sformatf("key %h was not evicted by four misses in its set", victim));
      ecc_corr_min = 2;
      ecc_corr_max = 2;
      check_counters("after a single error in an evicted line");

      // Single errors in two slices at once
      phase("Single errors in two slices at once");
      key     = key_in_set(24'($urandom()), 2'd0, 5'd20, 1'b0);
      partner = key_in_set(24'($urandom()), 2'd1, 5'd21, 1'b0);
      reg_write(REG_ERR_INJECT, (32'd1 << INJECT_SINGLE) | 32'h3);
      score.line_injected(4'b0011);
      host.push(key, 8'd30);
      host.push(partner, 8'd31);
      wait_quiet(40);
      wait_inject_applied("single, slices 0 and 1");
      host.push(key, 8'd32);
      host.push(partner, 8'd33);
      wait_quiet(40);
      ecc_corr_min = 4;
      ecc_corr_max = 4;
      check_counters("after single errors in two slices");

      // Single error in the log index: the entry still names the right record
      phase("Single error in the log index");
      run_flush(0);
      victim  = key_in_set(24'($urandom()), 2'd2, 5'd25, 1'b0);
      partner = make_key(stripe_of(victim), chunk_of(victim) ^ 6'h20);
      host.push(victim, 8'd40);
      host.push(partner, 8'd41);
      for (int w = 0; w < 2; w++)
        host.push(key_in_set(24'($urandom()), 2'd2, 5'd25, 1'(w)), 8'(42 + w));
      wait_quiet(40);
      reg_write(REG_ERR_INJECT, 32'd1 << INJECT_INDEX_SINGLE);
      records = score.record_count();
      host.push(key_in_set(24'($urandom()), 2'd2, 5'd25, 1'b1), 8'd44);
      wait_quiet(40);
      if (score.record_count() != records + 1 || score.record_key(records) != victim)
        fail("bench: the index error case did not evict the expected line");
      wait_inject_applied("index single");
      merge_key(partner);
      merges++;
      wait_merges(merges);
      wait_quiet(40);
      ecc_corr_min = 5;
      ecc_corr_max = 32'hFFFF;
      check_counters("after a single error in the log index");

      // Double error in the log index; later chain checks of the run are skipped
      phase("Double error in the log index");
      run_flush(0);
      score.index_double_injected();
      reg_write(REG_ERR_INJECT, 32'd1 << INJECT_INDEX_DOUBLE);
      victim = key_in_set(24'($urandom()), 2'd0, 5'd9, 1'b0);
      for (int w = 0; w < 5; w++)
        host.push((w == 0) ? victim : key_in_set(24'($urandom()), 2'd0, 5'd9, 1'(w % 2)), 8'(50 + w));
      wait_quiet(40);
      wait_inject_applied("index double");
      merge_key(make_key(stripe_of(victim), chunk_of(victim) ^ 6'h20));
      merges++;
      wait_merges(merges);
      wait_quiet(40);
      ecc_uncorr_min = 2;
      ecc_uncorr_max = 32'hFFFF;
      check_counters("after a double error in the log index");
      check_irq("after the index errors");
    endtask

    // =========================================================================
    // Test 7: same-line bursts, way rotation and near collisions
    // =========================================================================

    task test_sameline();
      logic [29:0] key;
      logic [29:0] ways[6];
      logic [23:0] stripe;
      int          merges;
      int          order[4];
      int          swap;
      int          pick;

      ctrl.latency_min = 2;
      ctrl.latency_max = 10;
      merges = score.merges_total;

      // One line every cycle
      phase("One line every cycle");
      for (int s = 0; s < 4; s++) begin
        key = key_in_set(24'($urandom()), 2'(s), 5'(s), 1'b0);
        wait_quiet(40);
        mon.stall_edges = 0;
        for (int i = 0; i < ((s == 0) ? 160 : 48); i++)
          host.push(key, random_disk());
        mon.stall_watch = 1;
        wait_host_taken();
        mon.stall_watch = 0;
        if (mon.stall_edges != 0)
          fail($sformatf("a burst to one line in slice %0d was held for %0d cycles", s, mon.stall_edges));
        merge_key(key);
        merges++;
        wait_merges(merges);
      end

      // Four ways of one set in turn, then misses that evict a line still in the pipeline
      phase("Four ways of one set in turn, then misses that evict a line still in the pipeline");
      for (int s = 0; s < 4; s++) begin
        for (int w = 0; w < 6; w++)
          ways[w] = key_in_set(24'($urandom()), 2'(s), 5'(8 + s), 1'(w % 2));
        for (int w = 0; w < 4; w++)
          order[w] = w;
        for (int round = 0; round < 6; round++) begin
          for (int w = 3; w > 0; w--) begin
            pick        = $urandom_range(w, 0);
            swap        = order[w];
            order[w]    = order[pick];
            order[pick] = swap;
          end
          for (int w = 0; w < 4; w++)
            host.push(ways[order[w]], random_disk());
        end
        host.push(ways[4], random_disk());
        for (int i = 0; i < 24; i++)
          host.push(ways[i % 6], random_disk());
        wait_host_taken();
      end
      wait_quiet(40);

      // A delta and a merge lookup on one key a few cycles apart
      phase("A delta and a merge lookup on one key a few cycles apart");
      for (int s = 0; s < 4; s++) begin
        key = key_in_set(24'($urandom()), 2'(s), 5'(16 + s), 1'b0);
        host.push(key, random_disk());
        host.push(key, random_disk());
        wait_host_taken();
        wait_cycles(s);
        merge_key(key);
        merges++;
        wait_merges(merges);
        wait_quiet(40);
      end

      // An eviction just before a merge of the same key
      phase("An eviction just before a merge of the same key");
      for (int s = 0; s < 4; s++) begin
        for (int w = 0; w < 5; w++)
          ways[w] = key_in_set(24'($urandom()), 2'(s), 5'(24 + s), 1'(w % 2));
        for (int w = 0; w < 4; w++)
          host.push(ways[w], random_disk());
        wait_quiet(40);
        host.push(ways[4], random_disk());
        wait_host_taken();
        wait_cycles(2 * s);
        merge_key(ways[0]);
        merges++;
        wait_merges(merges);
        wait_quiet(40);
      end

      // Two records in one bucket: chunks c and c+32 of one stripe share a set
      phase("Two records in one bucket");
      for (int s = 0; s < 4; s++) begin
        key    = key_in_set(24'($urandom()), 2'(s), 5'(4 + s), 1'b0);
        stripe = stripe_of(key);
        ways[0] = key;
        ways[1] = make_key(stripe, chunk_of(key) ^ 6'h20);
        for (int w = 2; w < 6; w++)
          ways[w] = key_in_set(24'($urandom()), 2'(s), 5'(4 + s), 1'(w % 2));
        for (int w = 0; w < 6; w++)
          host.push(ways[w], random_disk());
        wait_quiet(40);
        merge_key(make_key(stripe, 6'd63));
        merges++;
        wait_merges(merges);
      end
      wait_quiet(40);

      // Three evictions back to back fill both holding registers and stage
      // one record. Each round moves the staging pointer by one, so every
      // slot is read right after its write.
      phase("Three evictions back to back, one staged record in each staging slot");
      ctrl.latency_min = 4;
      ctrl.latency_max = 4;
      for (int w = 0; w < 4; w++)
        for (int k = 0; k < 3; k++)
          host.push(key_in_set(24'($urandom()), 2'd1, 5'(12 + k), 1'(w % 2)), random_disk());
      wait_quiet(40);
      for (int round = 0; round < 66; round++) begin
        for (int k = 0; k < 3; k++)
          host.push(key_in_set(24'($urandom()), 2'd1, 5'(12 + k), 1'(round % 2)), random_disk());
        wait_quiet(8);
      end
    endtask

    // =========================================================================
    // Test 8: flush of every valid line
    // =========================================================================

    task test_flush();
      logic [23:0] stripes[$];
      logic [23:0] stripe;
      int          merges;
      int          records;

      ctrl.latency_min = 2;
      ctrl.latency_max = 8;
      merges = score.merges_total;

      for (int i = 0; i < 12; i++) begin
        stripe = random_stripe(i % 4);
        stripes.push_back(stripe);
        full_stripe(stripe, random_disk(), random_disk(), 24);
      end
      wait_host_taken();
      run_flush(1);

      // Every flushed key now misses
      phase("Every flushed key now misses");
      for (int i = 0; i < 4; i++) begin
        merge_key(make_key(stripes[i], 6'(i)));
        merges++;
        wait_merges(merges);
      end
      wait_host_taken();
      wait_quiet(40);

      // A flush of a few lines, then of an empty cache
      phase("A flush of a few lines, then of an empty cache");
      for (int s = 0; s < 4; s++)
        host.push(make_key(random_stripe(s), 6'd1), random_disk());
      wait_host_taken();
      run_flush(0);
      records = score.record_count();
      run_flush(0);
      if (score.record_count() != records)
        fail("a flush of an empty cache wrote records");
      check_irq("after the flushes");
      clear_irq(8'h80);
      for (int s = 0; s < 4; s++)
        full_stripe(random_stripe(s), random_disk(), random_disk(), 8);
    endtask

    // =========================================================================
    // Test 9: write port back-pressure, random gaps and latencies
    // =========================================================================

    task test_backpressure();
      logic [23:0] stripes[$];
      logic [23:0] stripe;

      ctrl.latency_min             = 1;
      ctrl.latency_max             = 11;
      ctrl.read_gap_percent        = 20;
      ctrl.write_ready_percent     = 75;
      ctrl.write_low_burst_permille = 5;
      ctrl.write_low_burst_max     = 60;
      host.gap_percent             = 15;

      for (int i = 0; i < 16; i++) begin
        stripe = random_stripe($urandom_range(3, 0));
        stripes.push_back(stripe);
        full_stripe(stripe, random_disk(), random_disk(), 32);
        if (i % 4 == 3) begin
          while (host.backlog() > 40)
            @(posedge vif.clk);
          merge_key(make_key(stripes[$urandom_range(i, 0)], 6'($urandom_range(31, 0))), $urandom_range(8, 0));
          wait_merges(score.merges_total + 1);
        end
      end
      wait_host_taken();

      // Staging full: the host is held, nothing is lost
      phase("Staging full behind a held write port");
      ctrl.write_hold_low = 1;
      mon.backlog_ready_low_edges = 0;
      mon.backlog_watch = 1;
      for (int i = 0; i < 4; i++)
        full_stripe(random_stripe(i), random_disk(), random_disk());
      wait_cycles(400);
      mon.backlog_watch = 0;
      if (mon.backlog_ready_low_edges == 0)
        fail("host_ready never fell with the write port held for 400 cycles");
      ctrl.write_hold_low = 0;
      wait_host_taken();

      for (int i = 0; i < 8; i++) begin
        stripe = random_stripe(i % 4);
        full_stripe(stripe, random_disk(), random_disk(), 16);
        while (host.backlog() > 20)
          @(posedge vif.clk);
        merge_key(make_key(stripe, 6'($urandom_range(15, 0))), $urandom_range(8, 0));
        wait_merges(score.merges_total + 1);
      end
      wait_host_taken();
      ctrl.write_ready_percent     = 100;
      ctrl.write_low_burst_permille = 0;
      ctrl.read_gap_percent        = 0;
      host.gap_percent             = 0;

      lookup_behind_stall();
      merges_while_every_beat_evicts();
    endtask

    // Slice 0 is left with seven lines that the held write port keeps from
    // the log. Deltas into a set with a free way must still be taken, and a
    // lookup that meets an eviction stalled in C1 must keep its own set while
    // a delta to another set passes into the command queue. That line has
    // the tag of the merged key, so a lookup in the wrong set would hit it.
    task lookup_behind_stall();
      logic [29:0] key;
      logic [29:0] later;
      logic [29:0] evicting[4][$];
      int          merges;

      phase("Lookup behind a slice stalled for line-out slots");
      ctrl.latency_min = 3;
      ctrl.latency_max = 6;
      run_flush();

      // The merged key, a line with its tag in another set, and a full set
      // in each slice
      key   = key_in_set(24'($urandom()), 2'd0, 5'd9, 1'b0);
      later = make_key(stripe_of(key), {1'b0, 5'd14 ^ fold5(stripe_of(key)[23:2])});
      host.push(key, random_disk());
      host.push(later, random_disk());
      for (int s = 0; s < 4; s++)
        for (int i = 0; i < 34; i++)
          evicting[s].push_back(key_in_set(24'($urandom()), 2'(s), 5'd20, 1'($urandom())));
      for (int s = 0; s < 4; s++)
        for (int i = 0; i < 4; i++)
          host.push(evicting[s].pop_front(), random_disk());
      wait_host_taken();
      wait_quiet(40);

      // Staging fills from slices 1 to 3, whose own slots then fill
      ctrl.write_hold_low = 1;
      for (int i = 0; i < 30; i++)
        for (int s = 1; s < 4; s++)
          host.push(evicting[s].pop_front(), random_disk());
      wait_host_taken(2000);
      wait_cycles(100);

      // Seven evictions take the slots of slice 0
      for (int i = 0; i < 7; i++)
        host.push(evicting[0].pop_front(), random_disk());
      wait_host_taken(2000);
      wait_cycles(40);

      mon.stall_edges = 0;
      mon.stall_watch = 1;
      for (int i = 0; i < 40; i++)
        host.push(key, random_disk());
      for (int i = 0; i < 200 && host.backlog() != 0; i++)
        @(posedge vif.clk);
      mon.stall_watch = 0;
      if (mon.stall_edges != 0) begin
        fail($sformatf("deltas into a set with a free way were held for %0d cycles while slice 0 waited for slots",
                       mon.stall_edges));
        ctrl.write_hold_low = 0;
        return;
      end

      // The eighth eviction stalls in C1, the lookup waits in the slot
      host.push(evicting[0].pop_front(), random_disk());
      wait_host_taken(2000);
      wait_cycles(20);
      merges = score.merges_total;
      ctrl.send_parity(RD_OLD_P, key, random_line(), 0);
      while (!score.merge_open)
        @(posedge vif.clk);
      host.push(later, random_disk());
      wait_host_taken(2000);
      ctrl.send_parity(RD_OLD_Q, key, random_line(), 2);
      wait_cycles(100);
      ctrl.write_hold_low = 0;
      wait_merges(merges + 1);
      wait_quiet(40);
    endtask

    // Every set of every slice is full, and each host beat brings a new key
    // of a random slice and set with old data 4 cycles later, so every delta
    // evicts a line. Records land about one a cycle and the write port takes
    // one every two, so staging fills and host_ready is high about half the
    // time. Old P of a written key is offered every 40 to 160 cycles, for
    // the cycle in which the port carries the Q half of a record, and old Q
    // 0 to 3 cycles behind it. The monitor fails a write port that stays
    // idle while records or new parity are due.
    task merges_while_every_beat_evicts();
      localparam int BEATS = 2400;
      logic [29:0] written[$];
      logic [29:0] stream[$];
      logic [29:0] key;
      longint      accepts;
      longint      taken;
      longint      next_offer;
      int          merges;
      int          first_merge;
      int          worst;

      phase("Merges while every host beat evicts a line");
      ctrl.latency_min = 4;
      ctrl.latency_max = 4;
      push_fill(4'b1111, written);
      wait_host_taken();
      wait_quiet(40);

      score.start_eviction_watch();
      mon.idle_edges           = 0;
      mon.longest_idle         = 0;
      mon.idle_watch           = 1;
      ctrl.old_p_beside_q_half = 1;
      merges      = score.merges_total;
      first_merge = score.merge_count();
      for (int i = 0; i < BEATS; i++) begin
        key = new_key_in_set($urandom_range(3, 0), 5'($urandom()));
        stream.push_back(key);
        host.push(key, random_disk());
      end
      accepts = mon.host_accepts;
      open_window(0, BEATS);
      next_offer = mon.cycle + longint'($urandom_range(160, 40));
      forever begin
        while (mon.cycle < next_offer)
          @(posedge vif.clk);
        if (host.backlog() == 0)
          break;
        taken = mon.host_accepts - accepts;
        if (taken > 0 && $urandom_range(1, 0) == 1)
          key = stream[$urandom_range(int'(taken) - 1, 0)];
        else
          key = written[$urandom_range(written.size() - 1, 0)];
        merge_among_old_data(key, 1, $urandom_range(3, 0));
        next_offer = mon.cycle + longint'($urandom_range(160, 40));
        merges++;
        wait_merges(merges, 1000);
      end
      wait_host_taken();
      wait_quiet(40);
      mon.idle_watch           = 0;
      ctrl.old_p_beside_q_half = 0;
      score.stop_eviction_watch();

      worst = 0;
      for (int m = first_merge; m < score.merge_count(); m++)
        if (score.merge_latency(m) > worst)
          worst = score.merge_latency(m);
      $display("INFO merges while every beat evicts: %0d host beats in %0d cycles, %.3f a cycle, %0d merges, largest latency %0d cycles, write port idle for at most %0d cycles with outputs due",
               window_beats(), window_cycles(), real'(window_beats()) / real'(window_cycles()),
               score.merge_count() - first_merge, worst, mon.longest_idle);
    endtask

    // =========================================================================
    // Tests 10 and on: random mix
    // =========================================================================

    task test_random();
      localparam int BEATS    = 3000;
      localparam int FLUSH_AT = 1500;
      logic [29:0] pool[$];
      logic [29:0] key;
      fault_t      fault;
      int          roll;

      ctrl.latency_min              = $urandom_range(4, 1);
      ctrl.latency_max              = $urandom_range(11, 5);
      ctrl.read_gap_percent         = $urandom_range(20, 0);
      ctrl.write_ready_percent      = $urandom_range(100, 70);
      ctrl.write_low_burst_permille = $urandom_range(4, 0);
      ctrl.write_low_burst_max      = 40;
      host.gap_percent              = $urandom_range(25, 0);

      for (int i = 0; i < 400; i++)
        pool.push_back(make_key(random_stripe(i % 4), 6'($urandom_range(63, 0))));
      for (int i = 0; i < BEATS; i++) begin
        roll = $urandom_range(999, 0);
        key  = pool[$urandom_range(pool.size() - 1, 0)];
        if (roll < 5)
          fault = FAULT_SKIP;
        else if (roll < 10)
          fault = FAULT_DISK;
        else if (roll < 14)
          fault = FAULT_STALE;
        else
          fault = FAULT_NONE;

        // Only the old data of a later beat discards a beat whose old data
        // never comes, so the beats before the flush and the end get theirs
        if (fault == FAULT_SKIP && (i == FLUSH_AT || i == BEATS - 1))
          fault = FAULT_NONE;

        host.push(key, (roll >= 990) ? 8'd255 : random_disk(), fault);
        if (roll >= 500 && roll < 520)
          pool[$urandom_range(pool.size() - 1, 0)] = make_key(random_stripe(roll % 4), 6'($urandom_range(63, 0)));
        if (i % 150 == 149) begin
          merge_key(pool[$urandom_range(pool.size() - 1, 0)], $urandom_range(10, 0));
          while (host.backlog() > 100)
            @(posedge vif.clk);
        end
        if (i == FLUSH_AT) begin
          wait_host_taken();
          run_flush(1);
        end
      end
    endtask

    // =========================================================================
    // Whole run
    // =========================================================================

    task run();
      start_up();
      case (test_name)
        "workload":     test_workload();
        "merge":        test_merge();
        "reset":        test_reset();
        "pairing":      test_pairing();
        "log":          test_log();
        "ecc":          test_ecc();
        "sameline":     test_sameline();
        "flush":        test_flush();
        "backpressure": test_backpressure();
        "random":       test_random();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      finish_test();
    endtask

  endclass

endpackage
