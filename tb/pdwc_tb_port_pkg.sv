// ---------------------------------------------------------------------------
// pdwc_tb_port_pkg.sv    Host driver, controller model, APB master, monitor
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

package pdwc_tb_port_pkg;

  import pdwc_tb_common_pkg::*;
  import pdwc_tb_model_pkg::*;

  // =========================================================================
  // Host write port driver
  // =========================================================================

  class pdwc_tb_host_driver;

    virtual pdwc_tb_if vif;
    host_beat_t        pending[$];
    fault_t            fault_by_tag[int];
    logic [15:0]       next_tag;
    bit                presenting;
    int                gap_percent;

    function new(virtual pdwc_tb_if vif);
      this.vif    = vif;
      next_tag    = 16'($urandom());
      presenting  = 0;
      gap_percent = 0;
    endfunction

    function void push(input logic [29:0] key, input logic [7:0] disk, input fault_t fault = FAULT_NONE);
      host_beat_t beat;
      beat.key      = key;
      beat.disk     = disk;
      beat.tag      = next_tag;
      beat.data     = random_line();
      beat.old_data = '0;
      beat.fault    = fault;
      beat.t_accept = 0;
      if (fault != FAULT_NONE)
        fault_by_tag[int'(next_tag)] = fault;
      next_tag++;
      pending.push_back(beat);
    endfunction

    function fault_t take_fault(input logic [15:0] tag);
      fault_t fault;
      fault = FAULT_NONE;
      if (fault_by_tag.exists(int'(tag))) begin
        fault = fault_by_tag[int'(tag)];
        fault_by_tag.delete(int'(tag));
      end
      return fault;
    endfunction

    function int backlog();
      return pending.size();
    endfunction

    // A beat is taken at an edge where valid and ready were both high
    task run();
      forever begin
        @(posedge vif.clk);
        if (vif.host_valid && vif.host_ready) begin
          void'(pending.pop_front());
          presenting = 0;
        end
        if (!presenting && pending.size() != 0 && ($urandom_range(99, 0) >= gap_percent)) begin
          vif.host_valid <= 1'b1;
          vif.host_data  <= pending[0].data;
          vif.host_meta  <= host_meta_of(pending[0].key, pending[0].disk, pending[0].tag);
          presenting = 1;
        end else if (!presenting) begin
          vif.host_valid <= 1'b0;
        end
      end
    endtask

  endclass

  // =========================================================================
  // DRAM cache controller: read returns in order, write port ready
  // =========================================================================

  typedef struct {
    rd_beat_t beat;
    longint   due;
  } scheduled_t;

  class pdwc_tb_controller;

    virtual pdwc_tb_if vif;
    scheduled_t        scheduled[$];
    rd_beat_t          queue_out[$];
    rd_beat_t          swapped;
    bit                swap_waiting;
    bit                presenting;
    longint            cycle;
    longint            last_due;

    int                latency_min;
    int                latency_max;
    int                read_gap_percent;
    int                write_ready_percent;
    bit                write_hold_low;
    int                write_low_burst_permille;
    int                write_low_burst_max;
    int                write_low_left;
    bit                old_p_beside_q_half;
    int                old_p_held;

    function new(virtual pdwc_tb_if vif);
      this.vif                 = vif;
      swap_waiting             = 0;
      presenting               = 0;
      cycle                    = 0;
      last_due                 = 0;
      latency_min              = 4;
      latency_max              = 8;
      read_gap_percent         = 0;
      write_ready_percent      = 100;
      write_hold_low           = 0;
      write_low_burst_permille = 0;
      write_low_burst_max      = 1;
      write_low_left           = 0;
      old_p_beside_q_half      = 0;
      old_p_held               = 0;
    endfunction

    // Old P is offered for the edge after a record's P half was taken, so
    // that it is accepted beside the Q half, or after 16 cycles without one
    function bit may_present(input rd_beat_t beat);
      if (!old_p_beside_q_half || beat.meta[1:0] != RD_OLD_P)
        return 1;
      if ((vif.wr_valid && vif.wr_ready && vif.wr_meta[1:0] == WR_LOG_P) || old_p_held >= 16) begin
        old_p_held = 0;
        return 1;
      end
      old_p_held++;
      return 0;
    endfunction

    function void schedule(input rd_beat_t beat, input longint delay);
      scheduled_t entry;
      entry.beat = beat;
      entry.due  = cycle + delay;
      if (entry.due < last_due)
        entry.due = last_due;
      last_due = entry.due;
      scheduled.push_back(entry);
    endfunction

    // Old data for a host beat that was just accepted
    function void host_accepted(input logic [63:0] meta, input fault_t fault);
      rd_beat_t    beat;
      rd_beat_t    stale;
      logic [15:0] tag;
      logic [7:0]  disk;
      logic [5:0]  chunk;
      longint      delay;
      tag       = meta[53:38];
      disk      = meta[37:30];
      chunk     = meta[29:24];
      delay     = longint'($urandom_range(latency_max, latency_min));
      beat.data = random_line();
      beat.meta = old_data_meta(tag, disk, chunk);
      case (fault)
        FAULT_SKIP:  return;
        FAULT_DISK:  beat.meta = old_data_meta(tag, disk ^ 8'h01, chunk);
        FAULT_CHUNK: beat.meta = old_data_meta(tag, disk, chunk ^ 6'h01);
        FAULT_STALE: begin
          stale.data = random_line();
          stale.meta = old_data_meta(tag - 16'h4000, disk, chunk);
          schedule(stale, delay);
        end
        default: ;
      endcase
      if (fault == FAULT_SWAP) begin
        swapped      = beat;
        swap_waiting = 1;
        return;
      end
      schedule(beat, delay);
      if (swap_waiting) begin
        schedule(swapped, delay);
        swap_waiting = 0;
      end
    endfunction

    function void send_parity(input logic [1:0] kind, input logic [29:0] key, input line_t data,
                              input longint delay = 0);
      rd_beat_t beat;
      beat.meta = parity_meta(kind, key);
      beat.data = data;
      schedule(beat, delay);
    endfunction

    // Placed among the beats already scheduled, after those due no later,
    // so that old data keeps its own latency around it
    function void insert_parity(input logic [1:0] kind, input logic [29:0] key, input line_t data,
                                input longint delay);
      scheduled_t entry;
      int         at;
      entry.beat.meta = parity_meta(kind, key);
      entry.beat.data = data;
      entry.due       = cycle + delay;
      at = scheduled.size();
      while (at > 0 && scheduled[at - 1].due > entry.due)
        at--;
      scheduled.insert(at, entry);
      if (entry.due > last_due)
        last_due = entry.due;
    endfunction

    function void send_raw(input logic [31:0] meta, input line_t data, input longint delay = 0);
      rd_beat_t beat;
      beat.meta = meta;
      beat.data = data;
      schedule(beat, delay);
    endfunction

    function int backlog();
      return scheduled.size() + queue_out.size() + (swap_waiting ? 1 : 0);
    endfunction

    task run();
      forever begin
        @(posedge vif.clk);
        cycle++;
        if (vif.rd_valid && vif.rd_ready) begin
          void'(queue_out.pop_front());
          presenting = 0;
        end
        while (scheduled.size() != 0 && scheduled[0].due <= cycle) begin
          queue_out.push_back(scheduled[0].beat);
          void'(scheduled.pop_front());
        end
        if (!presenting && queue_out.size() != 0 && may_present(queue_out[0]) &&
            ($urandom_range(99, 0) >= read_gap_percent)) begin
          vif.rd_valid <= 1'b1;
          vif.rd_data  <= queue_out[0].data;
          vif.rd_meta  <= queue_out[0].meta;
          presenting = 1;
        end else if (!presenting) begin
          vif.rd_valid <= 1'b0;
        end

        if (write_hold_low) begin
          vif.wr_ready <= 1'b0;
        end else if (write_low_left > 0) begin
          write_low_left--;
          vif.wr_ready <= 1'b0;
        end else if (write_low_burst_permille > 0 && $urandom_range(999, 0) < write_low_burst_permille) begin
          write_low_left = $urandom_range(write_low_burst_max, 1);
          vif.wr_ready <= 1'b0;
        end else begin
          vif.wr_ready <= ($urandom_range(99, 0) < write_ready_percent);
        end
      end
    endtask

  endclass

  // =========================================================================
  // APB master
  // =========================================================================

  class pdwc_tb_apb_master;

    localparam int WAIT_LIMIT = 400;

    virtual pdwc_tb_if vif;
    int                accesses;
    int                dropped_accesses;

    function new(virtual pdwc_tb_if vif);
      this.vif         = vif;
      accesses         = 0;
      dropped_accesses = 0;
    endfunction

    // With start_now the setup phase is driven from the current edge, so the
    // caller must be right after a rising edge of apb_pclk
    task access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                output logic [31:0] read_data, output bit error, output bit dropped, input bit start_now = 0);
      int waits;
      read_data = '0;
      error     = 0;
      dropped   = 0;
      if (!start_now)
        @(posedge vif.apb_pclk);
      vif.apb_psel    <= 1'b1;
      vif.apb_penable <= 1'b0;
      vif.apb_pwrite  <= write;
      vif.apb_paddr   <= address;
      vif.apb_pwdata  <= write_data;
      @(posedge vif.apb_pclk);
      if (!vif.apb_presetn) begin
        dropped = 1;
      end else begin
        vif.apb_penable <= 1'b1;
        waits = 0;
        forever begin
          @(posedge vif.apb_pclk);
          if (!vif.apb_presetn) begin
            dropped = 1;
            break;
          end
          if (vif.apb_pready)
            break;
          waits++;
          if (waits > WAIT_LIMIT) begin
            score.fail($sformatf("APB access to %h got no PREADY in %0d cycles", address, WAIT_LIMIT));
            dropped = 1;
            break;
          end
        end
      end
      read_data = vif.apb_prdata;
      error     = vif.apb_pslverr;
      vif.apb_psel    <= 1'b0;
      vif.apb_penable <= 1'b0;
      if (dropped) begin
        dropped_accesses++;
        read_data = '0;
        error     = 0;
      end else begin
        accesses++;
      end
    endtask

    task write(input logic [11:0] address, input logic [31:0] data, input bit start_now = 0);
      logic [31:0] unused;
      bit          error;
      bit          dropped;
      access(1, address, data, unused, error, dropped, start_now);
      if (error)
        score.fail($sformatf("APB write of %h to %h answered with PSLVERR", data, address));
      if (dropped)
        score.fail($sformatf("APB write of %h to %h was dropped", data, address));
    endtask

    task read(input logic [11:0] address, output logic [31:0] data, input bit start_now = 0);
      bit error;
      bit dropped;
      access(0, address, '0, data, error, dropped, start_now);
      if (error)
        score.fail($sformatf("APB read of %h answered with PSLVERR", address));
      if (dropped)
        score.fail($sformatf("APB read of %h was dropped", address));
    endtask

    task expect_value(input logic [11:0] address, input logic [31:0] expected,
                      input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
      logic [31:0] data;
      read(address, data);
      if ((data & mask) != (expected & mask))
        score.fail($sformatf("register %h reads %h %s, expected %h (mask %h)", address, data, what, expected, mask));
    endtask

    task expect_error(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                      input string what, input bit start_now = 0);
      logic [31:0] data;
      bit          error;
      bit          dropped;
      access(write, address, write_data, data, error, dropped, start_now);
      if (dropped)
        score.fail($sformatf("APB %s of %h was dropped (%s)", write ? "write" : "read", address, what));
      else if (!error)
        score.fail($sformatf("APB %s of %h completed without PSLVERR (%s)", write ? "write" : "read", address, what));
      else if (data != '0)
        score.fail($sformatf("APB %s of %h with PSLVERR reads %h, not 0 (%s)", write ? "write" : "read", address,
                             data, what));
    endtask

  endclass

  // =========================================================================
  // Port monitor: every handshake goes to the scoreboard in a fixed order
  // =========================================================================

  class pdwc_tb_monitor;

    localparam int QUIET_DRAIN = 32;

    virtual pdwc_tb_if  vif;
    pdwc_tb_host_driver host;
    pdwc_tb_controller  ctrl;

    longint      watchdog_cycles;
    longint      cycle;
    bit          checks_on;
    int          reset_edges;
    int          release_edges;
    longint      release_cycle;
    bit          host_offered_at_release;
    bit          read_offered_at_release;
    bit          host_offered_at_open;
    bit          read_offered_at_open;
    bit          read_open_seen;
    int          apb_reset_edges;
    bit          host_enable_known;
    int          quiet_cycles;
    longint      host_accepts;
    bit          prev_wr_held;
    logic [63:0] prev_wr_meta;
    line_t       prev_wr_data;

    longint      window_first_beat;
    longint      window_last_beat;
    longint      window_first_cycle;
    longint      window_last_cycle;

    bit          flush_watch;
    longint      flush_ready_cycle;

    bit          stall_watch;
    int          stall_edges;

    bit          log_watch;
    logic [30:0] log_watch_tail;
    logic [30:0] log_watch_size;
    logic [30:0] next_seen_history [4];
    int          log_full_edges;

    bit          backlog_watch;
    int          backlog_ready_low_edges;

    bit          idle_watch;
    int          idle_edges;
    int          longest_idle;

    function new(virtual pdwc_tb_if vif, pdwc_tb_host_driver host, pdwc_tb_controller ctrl);
      this.vif                = vif;
      this.host               = host;
      this.ctrl               = ctrl;
      watchdog_cycles         = 40000;
      cycle                   = 0;
      checks_on               = 0;
      reset_edges             = 0;
      release_edges           = 0;
      release_cycle           = 0;
      host_offered_at_release = 0;
      read_offered_at_release = 0;
      host_offered_at_open    = 0;
      read_offered_at_open    = 0;
      read_open_seen          = 0;
      apb_reset_edges         = 0;
      host_enable_known       = 0;
      quiet_cycles            = 0;
      host_accepts            = 0;
      prev_wr_held            = 0;
      prev_wr_meta            = '0;
      prev_wr_data            = '0;
      window_first_beat       = -1;
      window_last_beat        = -1;
      window_first_cycle      = 0;
      window_last_cycle       = 0;
      flush_watch             = 0;
      flush_ready_cycle       = -1;
      stall_watch             = 0;
      stall_edges             = 0;
      log_watch               = 0;
      log_watch_tail          = '0;
      log_watch_size          = '0;
      log_full_edges          = 0;
      backlog_watch           = 0;
      backlog_ready_low_edges = 0;
      idle_watch              = 0;
      idle_edges              = 0;
      longest_idle            = 0;
      for (int i = 0; i < 4; i++)
        next_seen_history[i] = '0;
    endfunction

    function void fail(string message);
      score.fail(message);
    endfunction

    task run();
      fork
        forever begin
          @(posedge vif.clk);
          sample();
        end
        forever begin
          @(posedge vif.apb_pclk);
          sample_apb();
        end
      join
    endtask

    // The bridge takes the APB reset at edge 3, so PREADY is low from edge 4
    function void sample_apb();
      if (vif.apb_presetn) begin
        apb_reset_edges = 0;
        return;
      end
      apb_reset_edges++;
      if (checks_on && apb_reset_edges > APB_RESET_EDGE && vif.apb_pready)
        fail($sformatf("apb_pready is high at edge %0d of an APB reset", apb_reset_edges));
    endfunction

    function void sample();
      host_beat_t  beat;
      logic [30:0] used;

      cycle++;
      score.now = cycle;

      // Edges of a core reset: the top's registers take it at edge 3, so a
      // write port beat may still be taken up to that edge
      if (!vif.rst_n) begin
        reset_edges++;
        release_edges = 0;
        if (checks_on) begin
          if (reset_edges >= PORT_CLOSED_EDGE && vif.host_ready)
            fail($sformatf("host_ready is high at an edge where rst_n is low (edge %0d)", reset_edges));
          if (reset_edges >= PORT_CLOSED_EDGE && vif.rd_ready)
            fail($sformatf("rd_ready is high at an edge where rst_n is low (edge %0d)", reset_edges));
          if (reset_edges >= CORE_RESET_EDGE && vif.host_valid && vif.host_ready)
            fail($sformatf("a host beat was taken at edge %0d of a core reset, with the port logic in reset from edge %0d",
                           reset_edges, CORE_RESET_EDGE));
          if (reset_edges >= CORE_RESET_EDGE && vif.rd_valid && vif.rd_ready)
            fail($sformatf("a read return beat was taken at edge %0d of a core reset, with the port logic in reset from edge %0d",
                           reset_edges, CORE_RESET_EDGE));
          if (reset_edges > CORE_RESET_EDGE && vif.wr_valid)
            fail($sformatf("wr_valid is high at edge %0d of a core reset", reset_edges));
        end
        prev_wr_held = 0;
        quiet_cycles = 0;
      end else if (checks_on) begin
        if (reset_edges != 0) begin
          release_edges           = 1;
          host_offered_at_release = vif.host_valid;
          read_offered_at_release = vif.rd_valid;
          read_open_seen          = 0;
        end else if (release_edges != 0 && release_edges < READ_OPEN_EDGE) begin
          release_edges++;
        end
        reset_edges = 0;

        // Outputs around resets, the index clear and HOST_EN
        if (!host_enable_known && vif.host_ready)
          fail("host_ready is high before CTRL.HOST_EN was set after the reset");
        if (!host_enable_known && vif.wr_valid)
          fail("wr_valid is high before CTRL.HOST_EN was set after the reset");
        if (release_edges != 0 && release_edges < READ_OPEN_EDGE && vif.rd_ready)
          fail($sformatf("rd_ready is high at edge %0d after rst_n rose, before the index clear ends", release_edges));
        if (release_edges == READ_OPEN_EDGE && !read_open_seen) begin
          read_open_seen       = 1;
          host_offered_at_open = vif.host_valid;
          read_offered_at_open = vif.rd_valid;
          if (!vif.rd_ready)
            fail($sformatf("rd_ready is low at edge %0d after rst_n rose, the first edge after the index clear",
                           READ_OPEN_EDGE));
        end
        if (flush_watch && vif.host_ready && flush_ready_cycle < 0)
          flush_ready_cycle = cycle;
        if (prev_wr_held && (!vif.wr_valid || vif.wr_meta != prev_wr_meta || vif.wr_data != prev_wr_data))
          fail("the write port beat changed while wr_ready was low");

        // Write port, host port, read return port
        score.write_edge(vif.wr_valid, vif.wr_ready, vif.wr_meta);
        if (vif.wr_valid && vif.wr_ready)
          score.write_accept(vif.wr_meta, vif.wr_data);
        if (vif.host_valid && vif.host_ready) begin
          beat.key      = make_key(vif.host_meta[23:0], vif.host_meta[29:24]);
          beat.disk     = vif.host_meta[37:30];
          beat.tag      = vif.host_meta[53:38];
          beat.data     = vif.host_data;
          beat.old_data = '0;
          beat.fault    = FAULT_NONE;
          beat.t_accept = cycle;
          score.host_accept(beat);
          ctrl.host_accepted(vif.host_meta, host.take_fault(beat.tag));
          host_accepts++;
          if (host_accepts == window_first_beat)
            window_first_cycle = cycle;
          if (host_accepts == window_last_beat)
            window_last_cycle = cycle;
        end
        if (vif.rd_valid && vif.rd_ready)
          score.read_accept(vif.rd_meta, vif.rd_data);

        if ((vif.host_valid && !vif.host_ready) || (vif.wr_valid && !vif.wr_ready))
          score.note_hold();

        // Same-line bursts must be taken every cycle
        if (stall_watch && vif.host_valid && !vif.host_ready)
          stall_edges++;

        // Log space: host_ready is low while fewer than 256 records are free
        if (log_watch) begin
          used = next_seen_history[3] - log_watch_tail;
          if (used > log_watch_size)
            fail($sformatf("%0d records numbered past the log tail, more than the log size of %0d", used,
                           log_watch_size));
          else if (int'(log_watch_size - used) < LOG_FULL_MARGIN && vif.host_ready)
            fail($sformatf("host_ready is high with at most %0d free log records", log_watch_size - used));
          if (!vif.host_ready && vif.host_valid)
            log_full_edges++;
        end
        for (int i = 3; i > 0; i--)
          next_seen_history[i] = next_seen_history[i - 1];
        next_seen_history[0] = score.next_number_seen();

        if (backlog_watch && vif.host_valid && !vif.host_ready)
          backlog_ready_low_edges++;

        // Write port idle while records or new parity are due
        if (idle_watch && vif.wr_ready && !vif.wr_valid && score.outputs_due())
          idle_edges++;
        else
          idle_edges = 0;
        if (idle_edges > longest_idle)
          longest_idle = idle_edges;
        if (idle_edges == IDLE_PORT_LIMIT)
          fail($sformatf("the write port was idle for %0d cycles with wr_ready high while at least %s were due (%s)",
                         IDLE_PORT_LIMIT, score.outputs_due_text(), score.phase_name));

        // Quiet: nothing offered, pending or leaving
        if (!vif.host_valid && !vif.rd_valid && !vif.wr_valid && host.backlog() == 0 && ctrl.backlog() == 0 &&
            score.idle())
          quiet_cycles++;
        else
          quiet_cycles = 0;
        if (quiet_cycles == QUIET_DRAIN)
          score.mark_drained();

        prev_wr_held = vif.wr_valid && !vif.wr_ready;
        prev_wr_meta = vif.wr_meta;
        prev_wr_data = vif.wr_data;
      end

      if (cycle == watchdog_cycles) begin
        $display("ERROR cycle %0d: watchdog, the test did not finish", cycle);
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
    endfunction

  endclass

endpackage
