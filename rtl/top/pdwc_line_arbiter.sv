// ---------------------------------------------------------------------------
// pdwc_line_arbiter.sv    Line-out grants and top line-out registers
// ---------------------------------------------------------------------------

module pdwc_line_arbiter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // slice line-out ports
  input  logic [3:0]         out_valid,
  input  logic [3:0][1:0]    out_kind,
  input  logic [3:0][29:0]   out_key,
  input  logic [3:0][2:0]    out_status,
  input  logic [3:0][511:0]  out_p,
  input  logic [3:0][511:0]  out_q,
  input  logic [3:0][3:0]    sts_lines,
  output logic [3:0]         out_credit,

  // priority and room
  input  logic               lookup_pending,
  input  logic [1:0]         pending_slice,
  input  logic [6:0]         stage_count,
  input  logic [3:0]         index_used,
  input  logic               grant_enable,

  // line taken by the log appender or the merge unit
  output logic               record_valid,
  output logic               response_valid,
  output logic               line_flushed,
  output logic               line_hit,
  output logic [29:0]        line_key,
  output logic [1:0]         line_status,
  output logic [511:0]       line_p,
  output logic [511:0]       line_q,
  output logic               lines_idle
);

  localparam int STAGE_RECORDS = 64;
  localparam int INDEX_ENTRIES = 8;

  // ===========================================================================
  // Top line-out registers
  // ===========================================================================

  logic [3:0]         landed;
  logic [3:0][1:0]    landed_kind;
  logic [3:0][29:0]   landed_key;
  logic [3:0][1:0]    landed_status;
  logic [3:0][511:0]  landed_p;
  logic [3:0][511:0]  landed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= 4'd0;
    end else begin
      landed <= out_valid;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : gen_landing
    logic landing_clk;

    pdwc_clock_gate u_gate (
      .clk         (clk),
      .enable      (out_valid[slice]),
      .test_enable (scan_en),
      .gated_clk   (landing_clk)
    );

    logic [1:0]   kind_q;
    logic [29:0]  key_q;
    logic [1:0]   status_q;
    logic [511:0] p_q;
    logic [511:0] q_q;

    always_ff @(posedge landing_clk) begin
      kind_q   <= out_kind[slice];
      key_q    <= out_key[slice];
      status_q <= out_status[slice][1:0];
      p_q      <= out_p[slice];
      q_q      <= out_q[slice];
    end

    assign landed_kind[slice]   = kind_q;
    assign landed_key[slice]    = key_q;
    assign landed_status[slice] = status_q;
    assign landed_p[slice]      = p_q;
    assign landed_q[slice]      = q_q;
  end

  // One grant a cycle, so at most one register holds a new line.
  logic [1:0]   selected_kind;
  logic [29:0]  selected_key;
  logic [1:0]   selected_status;
  logic [511:0] selected_p;
  logic [511:0] selected_q;
  logic         any_landed;

  always_comb begin
    selected_kind   = '0;
    selected_key    = '0;
    selected_status = '0;
    selected_p      = '0;
    selected_q      = '0;
    for (int slice = 0; slice < 4; slice++) begin
      selected_kind   = selected_kind   | (landed_kind[slice]   & {2{landed[slice]}});
      selected_key    = selected_key    | (landed_key[slice]    & {30{landed[slice]}});
      selected_status = selected_status | (landed_status[slice] & {2{landed[slice]}});
      selected_p      = selected_p      | (landed_p[slice]      & {512{landed[slice]}});
      selected_q      = selected_q      | (landed_q[slice]      & {512{landed[slice]}});
    end
  end

  assign any_landed     = landed != 4'd0;
  assign record_valid   = any_landed && !selected_kind[1];
  assign response_valid = any_landed && selected_kind[1];
  assign line_flushed   = selected_kind == 2'd1;
  assign line_hit       = selected_kind == 2'd2;
  assign line_key       = selected_key;
  assign line_status    = selected_status;
  assign line_p         = selected_p;
  assign line_q         = selected_q;

  // ===========================================================================
  // Grants
  // ===========================================================================

  // sts_lines counts every grant up to the previous cycle, so only the grant
  // of this cycle is still to be taken off. It is read straight from the
  // slice's register, because a further register would add a cycle to every
  // merge and leave a gap in a slice's run of evictions.
  logic [3:0] grant_previous;
  logic [3:0] available;
  logic [3:0] eligible;
  logic [1:0] in_flight;
  logic       room;
  logic [1:0] round_robin;
  logic [3:0] grant_next;

  assign in_flight = 2'(|out_credit) + 2'(|grant_previous) + 2'(any_landed);
  assign room      = 8'(stage_count) + 8'(in_flight) < 8'(STAGE_RECORDS)
                  && 5'(index_used) + 5'(in_flight) < 5'(INDEX_ENTRIES);

  for (genvar slice = 0; slice < 4; slice++) begin : gen_available
    assign available[slice] = sts_lines[slice] > 4'(out_credit[slice]);
    assign eligible[slice]  = available[slice] && room && grant_enable;
  end

  always_comb begin
    grant_next = 4'd0;
    if (lookup_pending && eligible[pending_slice]) begin
      grant_next[pending_slice] = 1'b1;
    end else begin
      for (int offset = 3; offset >= 0; offset--) begin
        if (eligible[2'(round_robin + 2'(offset))]) begin
          grant_next = 4'd0;
          grant_next[2'(round_robin + 2'(offset))] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_credit     <= 4'd0;
      grant_previous <= 4'd0;
      round_robin    <= 2'd0;
    end else begin
      out_credit     <= grant_next;
      grant_previous <= out_credit;
      for (int slice = 0; slice < 4; slice++) begin
        if (grant_next[slice]) begin
          round_robin <= 2'(slice + 1);
        end
      end
    end
  end

  assign lines_idle = out_credit == 4'd0 && grant_previous == 4'd0 && !any_landed;

endmodule
