// ---------------------------------------------------------------------------
// pdwc_line_arbiter.sv    Line-out grants and landed line kind
// ---------------------------------------------------------------------------

module pdwc_line_arbiter (
  input  logic               clk,
  input  logic               rst_n,

  // slice line-out ports
  input  logic [3:0]         out_valid,
  input  logic [3:0][1:0]    out_kind,
  input  logic [3:0][3:0]    sts_lines,
  output logic [3:0]         out_credit,

  // key and status of the line landed on each side
  input  logic [29:0]        west_key,
  input  logic [1:0]         west_status,
  input  logic [29:0]        east_key,
  input  logic [1:0]         east_status,

  // priority and room
  input  logic               lookup_pending,
  input  logic [1:0]         pending_slice,
  input  logic [6:0]         stage_count,
  input  logic [7:0]         index_used,
  input  logic               grant_enable,

  // line taken by the log appender or the merge unit
  output logic               record_valid,
  output logic               response_valid,
  output logic               line_flushed,
  output logic               line_hit,
  output logic [29:0]        line_key,
  output logic [1:0]         line_status,
  output logic               lines_idle
);

  localparam int STAGE_RECORDS  = 64;
  localparam int INDEX_SLOTS    = 128;
  localparam int LOOKUP_RESERVE = 2;

  // ===========================================================================
  // Landed line
  // ===========================================================================

  // The line-out registers lie beside their slices. Their kind is kept here
  // as well, so that the landed line's control bits start from registers.
  logic [3:0]      landed;
  logic [3:0][1:0] landed_kind;
  logic            any_landed;
  logic            record_landed;
  logic            response_landed;
  logic [1:0]      selected_kind;
  logic [3:0]      out_response;

  for (genvar slice = 0; slice < 4; slice++) begin : gen_response
    assign out_response[slice] = out_kind[slice][1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed          <= 4'd0;
      record_landed   <= 1'b0;
      response_landed <= 1'b0;
    end else begin
      landed          <= out_valid;
      record_landed   <= (out_valid & ~out_response) != 4'd0;
      response_landed <= (out_valid & out_response) != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    landed_kind <= out_kind;
  end

  // One grant a cycle, so at most one register holds a new line.
  always_comb begin
    selected_kind = '0;
    for (int slice = 0; slice < 4; slice++) begin
      selected_kind = selected_kind | (landed_kind[slice] & {2{landed[slice]}});
    end
  end

  assign any_landed     = landed != 4'd0;
  assign record_valid   = record_landed;
  assign response_valid = response_landed;
  assign line_flushed   = selected_kind == 2'd1;
  assign line_hit       = selected_kind == 2'd2;
  assign line_key       = west_key | east_key;
  assign line_status    = west_status | east_status;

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
  logic [3:0] room_by_flight;
  logic [3:0] reserved_by_flight;
  logic       room;
  logic       room_reserved;
  logic [3:0] lookup_slice;
  logic [1:0] round_robin;
  logic [3:0] grant_next;

  // The registered counts are compared with each bound for 0 to 3 lines in
  // flight, so the sum of the lines in flight only selects a result.
  assign in_flight = 2'(|out_credit) + 2'(|grant_previous) + 2'(any_landed);

  for (genvar flight = 0; flight < 4; flight++) begin : gen_room
    assign room_by_flight[flight]     = 8'(stage_count) < 8'(STAGE_RECORDS - flight)
                                     && 9'(index_used) < 9'(INDEX_SLOTS - flight);
    assign reserved_by_flight[flight] = 8'(stage_count) < 8'(STAGE_RECORDS - LOOKUP_RESERVE - flight)
                                     && 9'(index_used) < 9'(INDEX_SLOTS - LOOKUP_RESERVE - flight);
  end

  assign room          = room_by_flight[in_flight];
  assign room_reserved = reserved_by_flight[in_flight];

  // While a lookup is open, the other slices leave two staging records and
  // two index slots free for the slice of the lookup, so their evictions
  // cannot hold its response back.
  always_comb begin
    lookup_slice = 4'd0;
    lookup_slice[pending_slice] = lookup_pending;
  end

  for (genvar slice = 0; slice < 4; slice++) begin : gen_available
    assign available[slice] = sts_lines[slice] > 4'(out_credit[slice]);
    assign eligible[slice]  = available[slice] && grant_enable
                           && (lookup_pending && !lookup_slice[slice] ? room_reserved : room);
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
