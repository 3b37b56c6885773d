// ---------------------------------------------------------------------------
// pdwc_line_select.sv    Line of one side and its local half
// ---------------------------------------------------------------------------

module pdwc_line_select #(
  parameter bit LOCAL_HIGH = 1'b0
) (
  // landed lines of the side's two slices
  input  logic [1:0][29:0]  slice_key,
  input  logic [1:0][1:0]   slice_status,
  input  logic [1:0][511:0] slice_p,
  input  logic [1:0][511:0] slice_q,

  // half of the other side's line
  input  logic [255:0]      remote_p,
  input  logic [255:0]      remote_q,

  // half of this side's line for the other side
  output logic [255:0]      cross_p,
  output logic [255:0]      cross_q,

  // line of this side, and the local half of the landed line
  output logic [29:0]       side_key,
  output logic [1:0]        side_status,
  output logic [255:0]      local_p,
  output logic [255:0]      local_q
);

  // One grant a cycle, so at most one of the four slices has a line landed
  // and the other three inputs are zero.
  logic [511:0] side_p;
  logic [511:0] side_q;

  assign side_key    = slice_key[0]    | slice_key[1];
  assign side_status = slice_status[0] | slice_status[1];
  assign side_p      = slice_p[0]      | slice_p[1];
  assign side_q      = slice_q[0]      | slice_q[1];

  if (LOCAL_HIGH) begin : gen_high
    assign local_p = side_p[511:256] | remote_p;
    assign local_q = side_q[511:256] | remote_q;
    assign cross_p = side_p[255:0];
    assign cross_q = side_q[255:0];
  end else begin : gen_low
    assign local_p = side_p[255:0] | remote_p;
    assign local_q = side_q[255:0] | remote_q;
    assign cross_p = side_p[511:256];
    assign cross_q = side_q[511:256];
  end

endmodule
