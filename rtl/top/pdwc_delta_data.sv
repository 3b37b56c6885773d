// ---------------------------------------------------------------------------
// pdwc_delta_data.sv    Delta register of one half
// ---------------------------------------------------------------------------

module pdwc_delta_data #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             scan_en,

  input  logic             load,
  input  logic [WIDTH-1:0] host_head,
  input  logic [WIDTH-1:0] old_head,
  output logic [WIDTH-1:0] delta
);

  logic             delta_clk;
  logic [WIDTH-1:0] delta_q;

  pdwc_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta_q <= host_head ^ old_head;
  end

  assign delta = delta_q;

endmodule
