// ---------------------------------------------------------------------------
// pdwc_merge_data.sv    Old and new parity registers of one half
// ---------------------------------------------------------------------------

module pdwc_merge_data #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             scan_en,

  // control from the merge unit and the line-out arbiter
  input  logic             start,
  input  logic             complete,
  input  logic             keep,
  input  logic             response_valid,

  // old parity beat and response line
  input  logic [WIDTH-1:0] parity_data,
  input  logic [WIDTH-1:0] response_p,
  input  logic [WIDTH-1:0] response_q,

  // new parity
  output logic [WIDTH-1:0] new_p_data,
  output logic [WIDTH-1:0] new_q_data
);

  // The old P register takes new P when the line arrives, and the old Q
  // register folds the line and the old Q beat in whichever order they come.
  logic             old_p_clk;
  logic             old_q_clk;
  logic [WIDTH-1:0] old_p;
  logic [WIDTH-1:0] old_q;
  logic [WIDTH-1:0] response_p_gated;
  logic [WIDTH-1:0] response_q_gated;
  logic [WIDTH-1:0] old_q_beat_gated;

  assign response_p_gated = response_p  & {WIDTH{response_valid}};
  assign response_q_gated = response_q  & {WIDTH{response_valid}};
  assign old_q_beat_gated = parity_data & {WIDTH{complete}};

  pdwc_clock_gate u_old_p_gate (
    .clk         (clk),
    .enable      (start || response_valid),
    .test_enable (scan_en),
    .gated_clk   (old_p_clk)
  );

  pdwc_clock_gate u_old_q_gate (
    .clk         (clk),
    .enable      (complete || response_valid),
    .test_enable (scan_en),
    .gated_clk   (old_q_clk)
  );

  always_ff @(posedge old_p_clk) begin
    old_p <= start ? parity_data : new_p_data;
  end

  always_ff @(posedge old_q_clk) begin
    old_q <= old_q_beat_gated ^ response_q_gated ^ (old_q & {WIDTH{keep}});
  end

  assign new_p_data = old_p ^ response_p_gated;
  assign new_q_data = old_q;

endmodule
