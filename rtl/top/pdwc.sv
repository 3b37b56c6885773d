// ---------------------------------------------------------------------------
// pdwc.sv    Parity-delta write cache, block top
// ---------------------------------------------------------------------------

module pdwc (
  input  logic         clk,
  input  logic         rst_n,

  // host write beats, north edge
  input  logic         host_valid,
  output logic         host_ready,
  input  logic [511:0] host_data,
  input  logic [63:0]  host_meta,

  // read return, south edge
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [511:0] rd_data,
  input  logic [31:0]  rd_meta,

  // write port, south edge
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [511:0] wr_data,
  output logic [63:0]  wr_meta,

  // APB and interrupt, west edge
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_rst_n;
  logic ready_rst_n;
  logic slice_rst_n;
  logic apb_rst_n;
  logic apb_link_rst_n;
  logic core_link_rst_n;

  pdwc_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_n),
    .ready_rst_n     (ready_rst_n),
    .slice_rst_n     (slice_rst_n),
    .apb_rst_n       (apb_rst_n),
    .apb_link_rst_n  (apb_link_rst_n),
    .core_link_rst_n (core_link_rst_n)
  );

  // ===========================================================================
  // Configuration
  // ===========================================================================

  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [30:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        irq_level;

  pdwc_apb_bridge u_bridge (
    .apb_pclk        (apb_pclk),
    .apb_rst_n       (apb_rst_n),
    .link_rst_n      (apb_link_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .irq_level       (irq_level),
    .irq             (irq)
  );

  logic        host_enable;
  logic        read_enable;
  logic        flush_request;
  logic [30:0] log_tail;
  logic [30:0] log_size;
  logic        next_write;
  logic [30:0] next_value;
  logic [3:0]  inject_single;
  logic [3:0]  inject_double;
  logic        index_inject_single;
  logic        index_inject_double;
  logic        index_inject_done;
  logic        clear_running;
  logic        flush_active;
  logic        log_full;
  logic        merge_open;
  logic [30:0] next_number;
  logic        disk_error_event;
  logic        pair_error_event;
  logic        unmatched_event;
  logic        order_error_event;
  logic        flush_done_event;
  logic        record_event;
  logic        merge_done_event;
  logic [3:0]  sts_corrected;
  logic [3:0]  sts_uncorrectable;
  logic [1:0]  index_corrected;
  logic [1:0]  index_uncorrectable;

  pdwc_config u_config (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .link_rst_n          (core_link_rst_n),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .acknowledge         (acknowledge),
    .response_data       (response_data),
    .response_error      (response_error),
    .irq_level           (irq_level),
    .host_enable         (host_enable),
    .read_enable         (read_enable),
    .flush_request       (flush_request),
    .log_tail            (log_tail),
    .log_size            (log_size),
    .next_write          (next_write),
    .next_value          (next_value),
    .inject_single       (inject_single),
    .inject_double       (inject_double),
    .index_inject_single (index_inject_single),
    .index_inject_double (index_inject_double),
    .index_inject_done   (index_inject_done),
    .clear_running       (clear_running),
    .flush_active        (flush_active),
    .log_full            (log_full),
    .merge_open          (merge_open),
    .next_number         (next_number),
    .disk_error_event    (disk_error_event),
    .pair_error_event    (pair_error_event),
    .unmatched_event     (unmatched_event),
    .order_error_event   (order_error_event),
    .flush_done_event    (flush_done_event),
    .record_event        (record_event),
    .merge_done_event    (merge_done_event),
    .sts_corrected       (sts_corrected),
    .sts_uncorrectable   (sts_uncorrectable),
    .index_corrected     (index_corrected),
    .index_uncorrectable (index_uncorrectable)
  );

  // ===========================================================================
  // Pairing
  // ===========================================================================

  // The pairing control keeps every key and valid bit. The data of each half
  // lies on its own side, and takes the loads, pushes and indices below.
  logic         host_ready_reg;
  logic         rd_ready_reg;
  logic         host_open;
  logic         host_load;
  logic         host_push;
  logic [3:0]   host_write_index;
  logic [3:0]   host_read_index;
  logic         read_load;
  logic         old_push;
  logic [1:0]   old_write_index;
  logic [1:0]   old_read_index;
  logic         delta_load;
  logic         parity_valid;
  logic [1:0]   parity_kind;
  logic [29:0]  parity_key;
  logic         parity_taken;
  logic         merge_hold_next;
  logic         merge_open_next;
  logic         delta_valid;
  logic [29:0]  delta_key;
  logic [7:0]   delta_disk;
  logic [1:0]   delta_slice;
  logic         delta_taken;
  logic         host_path_empty;

  pdwc_pairing u_pairing (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ready_rst_n      (ready_rst_n),
    .scan_en          (scan_en),
    .host_valid       (host_valid),
    .host_meta        (host_meta),
    .host_ready_reg   (host_ready_reg),
    .rd_valid         (rd_valid),
    .rd_meta          (rd_meta),
    .rd_ready_reg     (rd_ready_reg),
    .host_load        (host_load),
    .host_push        (host_push),
    .host_write_index (host_write_index),
    .host_read_index  (host_read_index),
    .read_load        (read_load),
    .old_push         (old_push),
    .old_write_index  (old_write_index),
    .old_read_index   (old_read_index),
    .delta_load       (delta_load),
    .host_open        (host_open),
    .read_open        (!clear_running),
    .read_enable      (read_enable),
    .parity_valid     (parity_valid),
    .parity_kind      (parity_kind),
    .parity_key       (parity_key),
    .parity_taken     (parity_taken),
    .merge_hold_next  (merge_hold_next),
    .merge_open_next  (merge_open_next),
    .delta_valid      (delta_valid),
    .delta_key        (delta_key),
    .delta_disk       (delta_disk),
    .delta_slice      (delta_slice),
    .delta_taken      (delta_taken),
    .host_path_empty  (host_path_empty),
    .disk_error_event (disk_error_event),
    .pair_error_event (pair_error_event),
    .unmatched_event  (unmatched_event)
  );

  assign host_ready = host_ready_reg;
  assign rd_ready   = rd_ready_reg;

  // ===========================================================================
  // Host, old data and delta halves
  // ===========================================================================

  logic [255:0] west_host_head;
  logic [255:0] east_host_head;
  logic [255:0] west_parity_data;
  logic [255:0] east_parity_data;
  logic [255:0] west_old_head;
  logic [255:0] east_old_head;
  logic [255:0] west_delta;
  logic [255:0] east_delta;

  logic [255:0] west_host_held;
  logic [255:0] east_host_held;

  pdwc_port_data #(
    .WIDTH (256)
  ) u_west_host_port (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (host_load),
    .port_data (host_data[255:0]),
    .held_data (west_host_held)
  );

  pdwc_port_data #(
    .WIDTH (256)
  ) u_east_host_port (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (host_load),
    .port_data (host_data[511:256]),
    .held_data (east_host_held)
  );

  pdwc_beat_data #(
    .DEPTH (16),
    .WIDTH (256)
  ) u_west_host_data (
    .clk         (clk),
    .scan_en     (scan_en),
    .push        (host_push),
    .push_data   (west_host_held),
    .write_index (host_write_index),
    .read_index  (host_read_index),
    .head_data   (west_host_head)
  );

  pdwc_beat_data #(
    .DEPTH (16),
    .WIDTH (256)
  ) u_east_host_data (
    .clk         (clk),
    .scan_en     (scan_en),
    .push        (host_push),
    .push_data   (east_host_held),
    .write_index (host_write_index),
    .read_index  (host_read_index),
    .head_data   (east_host_head)
  );

  pdwc_port_data #(
    .WIDTH (256)
  ) u_west_read_port (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (read_load),
    .port_data (rd_data[255:0]),
    .held_data (west_parity_data)
  );

  pdwc_port_data #(
    .WIDTH (256)
  ) u_east_read_port (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (read_load),
    .port_data (rd_data[511:256]),
    .held_data (east_parity_data)
  );

  pdwc_beat_data #(
    .DEPTH (4),
    .WIDTH (256)
  ) u_west_old_data (
    .clk         (clk),
    .scan_en     (scan_en),
    .push        (old_push),
    .push_data   (west_parity_data),
    .write_index (old_write_index),
    .read_index  (old_read_index),
    .head_data   (west_old_head)
  );

  pdwc_beat_data #(
    .DEPTH (4),
    .WIDTH (256)
  ) u_east_old_data (
    .clk         (clk),
    .scan_en     (scan_en),
    .push        (old_push),
    .push_data   (east_parity_data),
    .write_index (old_write_index),
    .read_index  (old_read_index),
    .head_data   (east_old_head)
  );

  pdwc_delta_data #(
    .WIDTH (256)
  ) u_west_delta_data (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (delta_load),
    .host_head (west_host_head),
    .old_head  (west_old_head),
    .delta     (west_delta)
  );

  pdwc_delta_data #(
    .WIDTH (256)
  ) u_east_delta_data (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (delta_load),
    .host_head (east_host_head),
    .old_head  (east_old_head),
    .delta     (east_delta)
  );

  // ===========================================================================
  // Merge unit
  // ===========================================================================

  logic         lookup_valid;
  logic [29:0]  lookup_key;
  logic [1:0]   lookup_slice;
  logic         lookup_pending;
  logic [1:0]   pending_slice;
  logic         index_request;
  logic [11:0]  index_bucket;
  logic [30:0]  index_number;
  logic         newest_start;
  logic [11:0]  newest_bucket;
  logic         newest_stop;
  logic         newest_resolved;
  logic         newest_valid;
  logic [30:0]  newest_number;
  logic         record_valid;
  logic         response_valid;
  logic         line_flushed;
  logic         line_hit;
  logic [29:0]  line_key;
  logic [1:0]   line_status;
  logic         merge_start;
  logic         merge_complete;
  logic         merge_keep;
  logic         new_p_request;
  logic [63:0]  new_p_meta;
  logic         new_p_pushed;
  logic         new_q_request;
  logic [63:0]  new_q_meta;
  logic         new_q_pushed;

  pdwc_merge u_merge (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .parity_valid      (parity_valid),
    .parity_kind       (parity_kind),
    .parity_key        (parity_key),
    .parity_taken      (parity_taken),
    .merge_hold_next   (merge_hold_next),
    .merge_open_next   (merge_open_next),
    .read_enable       (read_enable),
    .lookup_valid      (lookup_valid),
    .lookup_key        (lookup_key),
    .lookup_slice      (lookup_slice),
    .lookup_pending    (lookup_pending),
    .pending_slice     (pending_slice),
    .newest_start      (newest_start),
    .newest_bucket     (newest_bucket),
    .newest_stop       (newest_stop),
    .newest_resolved   (newest_resolved),
    .newest_valid      (newest_valid),
    .newest_number     (newest_number),
    .record_request    (index_request),
    .record_bucket     (index_bucket),
    .record_number     (index_number),
    .response_valid    (response_valid),
    .response_hit      (line_hit),
    .response_status   (line_status),
    .data_start        (merge_start),
    .data_complete     (merge_complete),
    .data_keep         (merge_keep),
    .new_p_request     (new_p_request),
    .new_p_meta        (new_p_meta),
    .new_p_pushed      (new_p_pushed),
    .new_q_request     (new_q_request),
    .new_q_meta        (new_q_meta),
    .new_q_pushed      (new_q_pushed),
    .merge_open        (merge_open),
    .merge_done_event  (merge_done_event),
    .order_error_event (order_error_event)
  );

  logic [255:0] west_line_p;
  logic [255:0] west_line_q;
  logic [255:0] east_line_p;
  logic [255:0] east_line_q;
  logic [255:0] west_new_p;
  logic [255:0] west_new_q;
  logic [255:0] east_new_p;
  logic [255:0] east_new_q;

  pdwc_merge_data #(
    .WIDTH (256)
  ) u_west_merge_data (
    .clk            (clk),
    .scan_en        (scan_en),
    .start          (merge_start),
    .complete       (merge_complete),
    .keep           (merge_keep),
    .response_valid (response_valid),
    .parity_data    (west_parity_data),
    .response_p     (west_line_p),
    .response_q     (west_line_q),
    .new_p_data     (west_new_p),
    .new_q_data     (west_new_q)
  );

  pdwc_merge_data #(
    .WIDTH (256)
  ) u_east_merge_data (
    .clk            (clk),
    .scan_en        (scan_en),
    .start          (merge_start),
    .complete       (merge_complete),
    .keep           (merge_keep),
    .response_valid (response_valid),
    .parity_data    (east_parity_data),
    .response_p     (east_line_p),
    .response_q     (east_line_q),
    .new_p_data     (east_new_p),
    .new_q_data     (east_new_q)
  );

  // ===========================================================================
  // Dispatch and command data
  // ===========================================================================

  logic [3:0]         cmd_valid;
  logic [3:0][1:0]    cmd_kind;
  logic [3:0][29:0]   cmd_key;
  logic [3:0][7:0]    cmd_disk;
  logic [3:0][511:0]  cmd_data;
  logic [3:0]         cmd_data_load;
  logic [3:0]         cmd_credit;
  logic [3:0]         out_valid;
  logic [3:0][1:0]    out_kind;
  logic [3:0][29:0]   out_key;
  logic [3:0][2:0]    out_status;
  logic [3:0][511:0]  out_p;
  logic [3:0][511:0]  out_q;
  logic [3:0]         out_credit;
  logic [3:0][3:0]    sts_lines;
  logic [3:0]         sts_idle;
  logic               lines_idle;
  logic [6:0]         stage_count;
  logic [7:0]         index_used;
  logic               renumber_hold;

  pdwc_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .delta_valid      (delta_valid),
    .delta_key        (delta_key),
    .delta_disk       (delta_disk),
    .delta_slice      (delta_slice),
    .delta_taken      (delta_taken),
    .lookup_valid     (lookup_valid),
    .lookup_key       (lookup_key),
    .lookup_slice     (lookup_slice),
    .host_enable      (host_enable),
    .flush_request    (flush_request),
    .log_full         (log_full),
    .clear_running    (clear_running),
    .host_path_empty  (host_path_empty),
    .host_ready_reg   (host_ready_reg),
    .lines_idle       (lines_idle),
    .host_open        (host_open),
    .flush_active     (flush_active),
    .flush_done_event (flush_done_event),
    .cmd_valid        (cmd_valid),
    .cmd_kind         (cmd_kind),
    .cmd_key          (cmd_key),
    .cmd_disk         (cmd_disk),
    .cmd_data_load    (cmd_data_load),
    .cmd_credit       (cmd_credit),
    .sts_idle         (sts_idle)
  );

  // Each delta half crosses the centre once and fans out there to the
  // command registers of that side's two slices.
  pdwc_command_data u_west_command_data (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (cmd_data_load[1:0]),
    .delta_low  (west_delta),
    .delta_high (east_delta),
    .cmd_data   (cmd_data[1:0])
  );

  pdwc_command_data u_east_command_data (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (cmd_data_load[3:2]),
    .delta_low  (west_delta),
    .delta_high (east_delta),
    .cmd_data   (cmd_data[3:2])
  );

  // ===========================================================================
  // Slices
  // ===========================================================================

  pdwc_slice u_slice0 (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .cmd_valid         (cmd_valid[0]),
    .cmd_kind          (cmd_kind[0]),
    .cmd_key           (cmd_key[0]),
    .cmd_disk          (cmd_disk[0]),
    .cmd_data          (cmd_data[0]),
    .cmd_credit        (cmd_credit[0]),
    .out_valid         (out_valid[0]),
    .out_kind          (out_kind[0]),
    .out_key           (out_key[0]),
    .out_status        (out_status[0]),
    .out_p             (out_p[0]),
    .out_q             (out_q[0]),
    .out_credit        (out_credit[0]),
    .sts_lines         (sts_lines[0]),
    .sts_idle          (sts_idle[0]),
    .sts_corrected     (sts_corrected[0]),
    .sts_uncorrectable (sts_uncorrectable[0]),
    .cfg_inject_single (inject_single[0]),
    .cfg_inject_double (inject_double[0]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0])
  );

  pdwc_slice u_slice1 (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .cmd_valid         (cmd_valid[1]),
    .cmd_kind          (cmd_kind[1]),
    .cmd_key           (cmd_key[1]),
    .cmd_disk          (cmd_disk[1]),
    .cmd_data          (cmd_data[1]),
    .cmd_credit        (cmd_credit[1]),
    .out_valid         (out_valid[1]),
    .out_kind          (out_kind[1]),
    .out_key           (out_key[1]),
    .out_status        (out_status[1]),
    .out_p             (out_p[1]),
    .out_q             (out_q[1]),
    .out_credit        (out_credit[1]),
    .sts_lines         (sts_lines[1]),
    .sts_idle          (sts_idle[1]),
    .sts_corrected     (sts_corrected[1]),
    .sts_uncorrectable (sts_uncorrectable[1]),
    .cfg_inject_single (inject_single[1]),
    .cfg_inject_double (inject_double[1]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8])
  );

  pdwc_slice u_slice2 (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .cmd_valid         (cmd_valid[2]),
    .cmd_kind          (cmd_kind[2]),
    .cmd_key           (cmd_key[2]),
    .cmd_disk          (cmd_disk[2]),
    .cmd_data          (cmd_data[2]),
    .cmd_credit        (cmd_credit[2]),
    .out_valid         (out_valid[2]),
    .out_kind          (out_kind[2]),
    .out_key           (out_key[2]),
    .out_status        (out_status[2]),
    .out_p             (out_p[2]),
    .out_q             (out_q[2]),
    .out_credit        (out_credit[2]),
    .sts_lines         (sts_lines[2]),
    .sts_idle          (sts_idle[2]),
    .sts_corrected     (sts_corrected[2]),
    .sts_uncorrectable (sts_uncorrectable[2]),
    .cfg_inject_single (inject_single[2]),
    .cfg_inject_double (inject_double[2]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16])
  );

  pdwc_slice u_slice3 (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .cmd_valid         (cmd_valid[3]),
    .cmd_kind          (cmd_kind[3]),
    .cmd_key           (cmd_key[3]),
    .cmd_disk          (cmd_disk[3]),
    .cmd_data          (cmd_data[3]),
    .cmd_credit        (cmd_credit[3]),
    .out_valid         (out_valid[3]),
    .out_kind          (out_kind[3]),
    .out_key           (out_key[3]),
    .out_status        (out_status[3]),
    .out_p             (out_p[3]),
    .out_q             (out_q[3]),
    .out_credit        (out_credit[3]),
    .sts_lines         (sts_lines[3]),
    .sts_idle          (sts_idle[3]),
    .sts_corrected     (sts_corrected[3]),
    .sts_uncorrectable (sts_uncorrectable[3]),
    .cfg_inject_single (inject_single[3]),
    .cfg_inject_double (inject_double[3]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[39:32] = 8'h00;

  // ===========================================================================
  // Line-out registers and arbiter
  // ===========================================================================

  // Each slice's line lands beside it. One line is chosen on each side, and
  // only that line's far half crosses the centre.
  logic [3:0][29:0]  landed_key;
  logic [3:0][1:0]   landed_status;
  logic [3:0][511:0] landed_p;
  logic [3:0][511:0] landed_q;
  logic [29:0]       west_key;
  logic [1:0]        west_status;
  logic [29:0]       east_key;
  logic [1:0]        east_status;
  logic [255:0]      west_cross_p;
  logic [255:0]      west_cross_q;
  logic [255:0]      east_cross_p;
  logic [255:0]      east_cross_q;

  pdwc_line_out u_west_line_out0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .out_valid   (out_valid[0]),
    .out_key     (out_key[0]),
    .out_status  (out_status[0][1:0]),
    .out_p       (out_p[0]),
    .out_q       (out_q[0]),
    .line_key    (landed_key[0]),
    .line_status (landed_status[0]),
    .line_p      (landed_p[0]),
    .line_q      (landed_q[0])
  );

  pdwc_line_out u_west_line_out1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .out_valid   (out_valid[1]),
    .out_key     (out_key[1]),
    .out_status  (out_status[1][1:0]),
    .out_p       (out_p[1]),
    .out_q       (out_q[1]),
    .line_key    (landed_key[1]),
    .line_status (landed_status[1]),
    .line_p      (landed_p[1]),
    .line_q      (landed_q[1])
  );

  pdwc_line_out u_east_line_out2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .out_valid   (out_valid[2]),
    .out_key     (out_key[2]),
    .out_status  (out_status[2][1:0]),
    .out_p       (out_p[2]),
    .out_q       (out_q[2]),
    .line_key    (landed_key[2]),
    .line_status (landed_status[2]),
    .line_p      (landed_p[2]),
    .line_q      (landed_q[2])
  );

  pdwc_line_out u_east_line_out3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .out_valid   (out_valid[3]),
    .out_key     (out_key[3]),
    .out_status  (out_status[3][1:0]),
    .out_p       (out_p[3]),
    .out_q       (out_q[3]),
    .line_key    (landed_key[3]),
    .line_status (landed_status[3]),
    .line_p      (landed_p[3]),
    .line_q      (landed_q[3])
  );

  pdwc_line_select #(
    .LOCAL_HIGH (1'b0)
  ) u_west_line_select (
    .slice_key    (landed_key[1:0]),
    .slice_status (landed_status[1:0]),
    .slice_p      (landed_p[1:0]),
    .slice_q      (landed_q[1:0]),
    .remote_p     (east_cross_p),
    .remote_q     (east_cross_q),
    .cross_p      (west_cross_p),
    .cross_q      (west_cross_q),
    .side_key     (west_key),
    .side_status  (west_status),
    .local_p      (west_line_p),
    .local_q      (west_line_q)
  );

  pdwc_line_select #(
    .LOCAL_HIGH (1'b1)
  ) u_east_line_select (
    .slice_key    (landed_key[3:2]),
    .slice_status (landed_status[3:2]),
    .slice_p      (landed_p[3:2]),
    .slice_q      (landed_q[3:2]),
    .remote_p     (west_cross_p),
    .remote_q     (west_cross_q),
    .cross_p      (east_cross_p),
    .cross_q      (east_cross_q),
    .side_key     (east_key),
    .side_status  (east_status),
    .local_p      (east_line_p),
    .local_q      (east_line_q)
  );

  pdwc_line_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .out_valid      (out_valid),
    .out_kind       (out_kind),
    .sts_lines      (sts_lines),
    .out_credit     (out_credit),
    .west_key       (west_key),
    .west_status    (west_status),
    .east_key       (east_key),
    .east_status    (east_status),
    .lookup_pending (lookup_pending),
    .pending_slice  (pending_slice),
    .stage_count    (stage_count),
    .index_used     (index_used),
    .grant_enable   (!clear_running && !renumber_hold),
    .record_valid   (record_valid),
    .response_valid (response_valid),
    .line_flushed   (line_flushed),
    .line_hit       (line_hit),
    .line_key       (line_key),
    .line_status    (line_status),
    .lines_idle     (lines_idle)
  );

  // ===========================================================================
  // Log appender, write data and staging memories
  // ===========================================================================

  logic [1:0]   index_tag;
  logic         index_result_valid;
  logic [1:0]   index_result_tag;
  logic         index_prev_valid;
  logic [30:0]  index_prev_number;
  logic         stage_enable;
  logic         stage_write;
  logic [5:0]   stage_address;
  logic [1:0]   hold_load;
  logic [1:0]   hold_p_push;
  logic [1:0]   hold_q_push;
  logic         staged_p_push;
  logic         staged_q_push;
  logic         out_load;
  logic         spare_load;
  logic         spare_valid;

  pdwc_log_appender u_appender (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .record_valid       (record_valid),
    .line_flushed       (line_flushed),
    .line_key           (line_key),
    .line_status        (line_status),
    .next_write         (next_write),
    .next_value         (next_value),
    .log_tail           (log_tail),
    .log_size           (log_size),
    .next_number        (next_number),
    .log_full           (log_full),
    .record_event       (record_event),
    .index_request      (index_request),
    .index_bucket       (index_bucket),
    .index_number       (index_number),
    .index_tag          (index_tag),
    .index_result_valid (index_result_valid),
    .index_result_tag   (index_result_tag),
    .index_prev_valid   (index_prev_valid),
    .index_prev_number  (index_prev_number),
    .stage_enable       (stage_enable),
    .stage_write        (stage_write),
    .stage_address      (stage_address),
    .stage_count        (stage_count),
    .new_p_request      (new_p_request),
    .new_p_meta         (new_p_meta),
    .new_p_pushed       (new_p_pushed),
    .new_q_request      (new_q_request),
    .new_q_meta         (new_q_meta),
    .new_q_pushed       (new_q_pushed),
    .hold_load          (hold_load),
    .hold_p_push        (hold_p_push),
    .hold_q_push        (hold_q_push),
    .staged_p_push      (staged_p_push),
    .staged_q_push      (staged_q_push),
    .out_load           (out_load),
    .spare_load         (spare_load),
    .spare_valid        (spare_valid),
    .wr_valid           (wr_valid),
    .wr_ready           (wr_ready),
    .wr_meta            (wr_meta)
  );

  logic [255:0] west_stage_read_p;
  logic [255:0] west_stage_read_q;
  logic [255:0] east_stage_read_p;
  logic [255:0] east_stage_read_q;

  pdwc_write_data #(
    .WIDTH (256)
  ) u_west_write_data (
    .clk           (clk),
    .scan_en       (scan_en),
    .hold_load     (hold_load),
    .line_p        (west_line_p),
    .line_q        (west_line_q),
    .stage_read_p  (west_stage_read_p),
    .stage_read_q  (west_stage_read_q),
    .new_p_data    (west_new_p),
    .new_q_data    (west_new_q),
    .new_p_push    (new_p_pushed),
    .new_q_push    (new_q_pushed),
    .hold_p_push   (hold_p_push),
    .hold_q_push   (hold_q_push),
    .staged_p_push (staged_p_push),
    .staged_q_push (staged_q_push),
    .out_load      (out_load),
    .spare_load    (spare_load),
    .spare_valid   (spare_valid),
    .wr_data       (wr_data[255:0])
  );

  pdwc_write_data #(
    .WIDTH (256)
  ) u_east_write_data (
    .clk           (clk),
    .scan_en       (scan_en),
    .hold_load     (hold_load),
    .line_p        (east_line_p),
    .line_q        (east_line_q),
    .stage_read_p  (east_stage_read_p),
    .stage_read_q  (east_stage_read_q),
    .new_p_data    (east_new_p),
    .new_q_data    (east_new_q),
    .new_p_push    (new_p_pushed),
    .new_q_push    (new_q_pushed),
    .hold_p_push   (hold_p_push),
    .hold_q_push   (hold_q_push),
    .staged_p_push (staged_p_push),
    .staged_q_push (staged_q_push),
    .out_load      (out_load),
    .spare_load    (spare_load),
    .spare_valid   (spare_valid),
    .wr_data       (wr_data[511:256])
  );

  pdwc_mem_stage u_stage_p_lo (
    .clk          (clk),
    .enable       (stage_enable),
    .write_enable (stage_write),
    .address      (stage_address),
    .write_data   (west_line_p),
    .read_data    (west_stage_read_p)
  );

  pdwc_mem_stage u_stage_p_hi (
    .clk          (clk),
    .enable       (stage_enable),
    .write_enable (stage_write),
    .address      (stage_address),
    .write_data   (east_line_p),
    .read_data    (east_stage_read_p)
  );

  pdwc_mem_stage u_stage_q_lo (
    .clk          (clk),
    .enable       (stage_enable),
    .write_enable (stage_write),
    .address      (stage_address),
    .write_data   (west_line_q),
    .read_data    (west_stage_read_q)
  );

  pdwc_mem_stage u_stage_q_hi (
    .clk          (clk),
    .enable       (stage_enable),
    .write_enable (stage_write),
    .address      (stage_address),
    .write_data   (east_line_q),
    .read_data    (east_stage_read_q)
  );

  // ===========================================================================
  // Log index and its memories
  // ===========================================================================

  logic [1:0]       index_enable;
  logic [1:0]       index_write;
  logic [1:0][10:0] index_address;
  logic [1:0][38:0] index_write_data;
  logic [1:0][38:0] index_read_data;

  pdwc_log_index u_index (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .record_request      (index_request),
    .record_bucket       (index_bucket),
    .record_number       (index_number),
    .record_tag          (index_tag),
    .result_valid        (index_result_valid),
    .result_tag          (index_result_tag),
    .result_prev_valid   (index_prev_valid),
    .result_prev_number  (index_prev_number),
    .newest_start        (newest_start),
    .newest_bucket       (newest_bucket),
    .newest_stop         (newest_stop),
    .newest_resolved     (newest_resolved),
    .newest_valid        (newest_valid),
    .newest_number       (newest_number),
    .next_number         (next_number),
    .next_write          (next_write),
    .log_tail            (log_tail),
    .inject_single       (index_inject_single),
    .inject_double       (index_inject_double),
    .inject_done         (index_inject_done),
    .clear_running       (clear_running),
    .index_used          (index_used),
    .renumber_hold       (renumber_hold),
    .corrected_count     (index_corrected),
    .uncorrectable_count (index_uncorrectable),
    .mem_enable          (index_enable),
    .mem_write           (index_write),
    .mem_address         (index_address),
    .mem_write_data      (index_write_data),
    .mem_read_data       (index_read_data)
  );

  pdwc_mem_index u_index0 (
    .clk          (clk),
    .enable       (index_enable[0]),
    .write_enable (index_write[0]),
    .address      (index_address[0]),
    .write_data   (index_write_data[0]),
    .read_data    (index_read_data[0])
  );

  pdwc_mem_index u_index1 (
    .clk          (clk),
    .enable       (index_enable[1]),
    .write_enable (index_write[1]),
    .address      (index_address[1]),
    .write_data   (index_write_data[1]),
    .read_data    (index_read_data[1])
  );

endmodule
