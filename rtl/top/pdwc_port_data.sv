// ---------------------------------------------------------------------------
// pdwc_port_data.sv    Input port data register of one half
// ---------------------------------------------------------------------------

module pdwc_port_data #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             scan_en,

  input  logic             load,
  input  logic [WIDTH-1:0] port_data,
  output logic [WIDTH-1:0] held_data
);

  logic             port_clk;
  logic [WIDTH-1:0] port_q;

  pdwc_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_q <= port_data;
  end

  assign held_data = port_q;

endmodule
