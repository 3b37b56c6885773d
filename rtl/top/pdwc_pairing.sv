// ---------------------------------------------------------------------------
// pdwc_pairing.sv    Queue control, pairing rule and delta key
// ---------------------------------------------------------------------------

module pdwc_pairing (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_rst_n,
  input  logic         scan_en,

  // host write beats
  input  logic         host_valid,
  input  logic [63:0]  host_meta,
  output logic         host_ready_reg,

  // read return beats
  input  logic         rd_valid,
  input  logic [31:0]  rd_meta,
  output logic         rd_ready_reg,

  // data of both halves
  output logic         host_load,
  output logic         host_push,
  output logic [3:0]   host_write_index,
  output logic [3:0]   host_read_index,
  output logic         read_load,
  output logic         old_push,
  output logic [1:0]   old_write_index,
  output logic [1:0]   old_read_index,
  output logic         delta_load,

  // control
  input  logic         host_open,
  input  logic         read_open,
  input  logic         read_enable,

  // parity beats to the merge unit
  output logic         parity_valid,
  output logic [1:0]   parity_kind,
  output logic [29:0]  parity_key,
  input  logic         parity_taken,
  input  logic         merge_hold_next,
  input  logic         merge_open_next,

  // delta to dispatch
  output logic         delta_valid,
  output logic [29:0]  delta_key,
  output logic [7:0]   delta_disk,
  output logic [1:0]   delta_slice,
  input  logic         delta_taken,

  // status and events
  output logic         host_path_empty,
  output logic         disk_error_event,
  output logic         pair_error_event,
  output logic         unmatched_event
);

  localparam int HOST_DEPTH = 16;
  localparam int OLD_DEPTH  = 4;

  // ===========================================================================
  // Host port register
  // ===========================================================================

  logic         host_in_valid;
  logic [53:0]  host_in_meta;
  logic [4:0]   host_count;
  logic         host_accept;

  assign host_accept = host_valid && host_ready_reg;
  assign host_load   = host_accept;
  assign host_push   = host_in_valid && host_count < 5'(HOST_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_in_valid <= 1'b0;
    end else begin
      host_in_valid <= host_accept || (host_in_valid && !host_push);
    end
  end

  logic host_in_clk;

  pdwc_clock_gate u_host_in_gate (
    .clk         (clk),
    .enable      (host_accept),
    .test_enable (scan_en),
    .gated_clk   (host_in_clk)
  );

  always_ff @(posedge host_in_clk) begin
    host_in_meta <= host_meta[53:0];
  end

  // A beat may arrive in every cycle in which host_ready is high, so ready
  // counts the queue, the port register and the beat that may be arriving.
  // The port register then never waits for a full queue while a beat is
  // arriving.
  always_ff @(posedge clk) begin
    if (!rst_n || !ready_rst_n) begin
      host_ready_reg <= 1'b0;
    end else begin
      host_ready_reg <= host_open
                     && 6'(host_count) + 6'(host_in_valid) + 6'(host_ready_reg) <= 6'(HOST_DEPTH);
    end
  end

  // ===========================================================================
  // Read return port register
  // ===========================================================================

  logic         read_in_valid;
  logic [31:0]  read_in_meta;
  logic         read_accept;
  logic         read_is_old;
  logic [2:0]   old_count;
  logic         read_consumed;
  logic         read_stall;
  logic         old_space;

  assign read_accept   = rd_valid && rd_ready_reg;
  assign read_load     = read_accept;
  assign read_is_old   = read_in_meta[1:0] == 2'd0;
  assign old_push      = read_in_valid && read_is_old && old_count < 3'(OLD_DEPTH);
  assign read_consumed = read_is_old ? old_push : parity_taken;
  assign read_stall    = read_in_valid && !read_consumed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_in_valid <= 1'b0;
    end else begin
      read_in_valid <= read_accept || read_stall;
    end
  end

  logic read_in_clk;

  pdwc_clock_gate u_read_in_gate (
    .clk         (clk),
    .enable      (read_accept),
    .test_enable (scan_en),
    .gated_clk   (read_in_clk)
  );

  always_ff @(posedge read_in_clk) begin
    read_in_meta <= rd_meta;
  end

  // rd_ready is high only if the register will be free, and a beat that may
  // arrive while it is high must be taken in the next cycle whatever its
  // kind, so an old-data beat needs a queue entry. No old P beat may be
  // taken from the old Q beat until new Q has left: ready stays low while a
  // merge waits for new Q, and while a merge is open it is high at most
  // every other cycle, so that a beat that may be the old Q is seen before
  // the next one is taken.
  assign old_space = 4'(old_count) + 4'(old_push) <= 4'(OLD_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n || !ready_rst_n) begin
      rd_ready_reg <= 1'b0;
    end else begin
      rd_ready_reg <= read_open && !read_stall && !merge_hold_next
                   && (!rd_ready_reg || (old_space && !merge_open_next));
    end
  end

  assign parity_valid = read_in_valid && !read_is_old;
  assign parity_kind  = read_in_meta[1:0];
  assign parity_key   = read_in_meta[31:2];

  // ===========================================================================
  // Queues
  // ===========================================================================

  logic         host_pop;
  logic         host_head_valid;
  logic [53:0]  host_head_meta;
  logic         old_pop;
  logic         old_head_valid;
  logic [29:0]  old_head_meta;

  pdwc_beat_queue #(
    .DEPTH      (HOST_DEPTH),
    .META_WIDTH (54)
  ) u_host_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (host_push),
    .push_meta   (host_in_meta),
    .pop         (host_pop),
    .head_valid  (host_head_valid),
    .head_meta   (host_head_meta),
    .count       (host_count),
    .write_index (host_write_index),
    .read_index  (host_read_index)
  );

  pdwc_beat_queue #(
    .DEPTH      (OLD_DEPTH),
    .META_WIDTH (30)
  ) u_old_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (old_push),
    .push_meta   (read_in_meta[31:2]),
    .pop         (old_pop),
    .head_valid  (old_head_valid),
    .head_meta   (old_head_meta),
    .count       (old_count),
    .write_index (old_write_index),
    .read_index  (old_read_index)
  );

  // ===========================================================================
  // Pairing rule
  // ===========================================================================

  logic [23:0] host_stripe;
  logic [5:0]  host_chunk;
  logic [7:0]  host_disk;
  logic [15:0] host_tag;
  logic [15:0] old_tag;
  logic [7:0]  old_disk;
  logic [5:0]  old_chunk;
  logic        tag_equal;
  logic        old_stale;
  logic        fields_equal;
  logic        disk_invalid;
  logic        both_valid;
  logic        form;
  logic        delta_free;

  assign host_stripe = host_head_meta[23:0];
  assign host_chunk  = host_head_meta[29:24];
  assign host_disk   = host_head_meta[37:30];
  assign host_tag    = host_head_meta[53:38];
  assign old_tag     = old_head_meta[15:0];
  assign old_disk    = old_head_meta[23:16];
  assign old_chunk   = old_head_meta[29:24];

  // the old-data beat is stale when (old tag - host tag) mod 2^16 >= 2^15
  function automatic logic behind(input logic [15:0] old_value, input logic [15:0] host_value);
    return 16'(old_value - host_value) >= 16'h8000;
  endfunction

  assign tag_equal      = old_tag == host_tag;
  assign old_stale      = behind(old_tag, host_tag);
  assign fields_equal   = old_disk == host_disk && old_chunk == host_chunk;
  assign disk_invalid   = host_disk == 8'hFF;
  assign both_valid     = host_head_valid && old_head_valid && read_enable;
  assign delta_free     = !delta_valid || delta_taken;

  assign form     = both_valid && tag_equal && fields_equal && !disk_invalid;
  assign host_pop = both_valid && !old_stale && (!form || delta_free);
  assign old_pop  = old_head_valid
                 && (!read_enable || !host_head_valid || old_stale || (tag_equal && (!form || delta_free)));

  assign disk_error_event = both_valid && tag_equal && fields_equal && disk_invalid;
  assign pair_error_event = both_valid && !old_stale && !(tag_equal && fields_equal);
  assign unmatched_event  = old_head_valid && (!read_enable || !host_head_valid || old_stale);

  // ===========================================================================
  // Delta register
  // ===========================================================================

  // The delta itself is formed in the data halves on the same load.
  logic delta_clk;

  assign delta_load = form && delta_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= delta_load || (delta_valid && !delta_taken);
    end
  end

  pdwc_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (delta_load),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta_key   <= {host_stripe, host_chunk};
    delta_disk  <= host_disk;
    delta_slice <= host_stripe[1:0]   ^ host_stripe[3:2]   ^ host_stripe[5:4]
                 ^ host_stripe[7:6]   ^ host_stripe[9:8]   ^ host_stripe[11:10]
                 ^ host_stripe[13:12] ^ host_stripe[15:14] ^ host_stripe[17:16]
                 ^ host_stripe[19:18] ^ host_stripe[21:20] ^ host_stripe[23:22];
  end

  assign host_path_empty = !host_in_valid && host_count == 5'd0 && !delta_valid;

endmodule
