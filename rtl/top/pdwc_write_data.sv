// ---------------------------------------------------------------------------
// pdwc_write_data.sv    Holding and write port data of one half
// ---------------------------------------------------------------------------

module pdwc_write_data #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             scan_en,

  // landed line into a holding register
  input  logic [1:0]       hold_load,
  input  logic [WIDTH-1:0] line_p,
  input  logic [WIDTH-1:0] line_q,

  // staged record and new parity
  input  logic [WIDTH-1:0] stage_read_p,
  input  logic [WIDTH-1:0] stage_read_q,
  input  logic [WIDTH-1:0] new_p_data,
  input  logic [WIDTH-1:0] new_q_data,

  // beat choice of the write port arbiter
  input  logic             new_p_push,
  input  logic             new_q_push,
  input  logic [1:0]       hold_p_push,
  input  logic [1:0]       hold_q_push,
  input  logic             staged_p_push,
  input  logic             staged_q_push,

  // write port registers
  input  logic             out_load,
  input  logic             spare_load,
  input  logic             spare_valid,
  output logic [WIDTH-1:0] wr_data
);

  // ===========================================================================
  // Holding registers
  // ===========================================================================

  logic [1:0][WIDTH-1:0] hold_p;
  logic [1:0][WIDTH-1:0] hold_q;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_hold
    logic             hold_clk;
    logic [WIDTH-1:0] p_q;
    logic [WIDTH-1:0] q_q;

    pdwc_clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      p_q <= line_p;
      q_q <= line_q;
    end

    assign hold_p[slot] = p_q;
    assign hold_q[slot] = q_q;
  end

  // ===========================================================================
  // Beat to push
  // ===========================================================================

  logic [WIDTH-1:0] push_data;

  always_comb begin
    push_data = (new_p_data   & {WIDTH{new_p_push}})
              | (new_q_data   & {WIDTH{new_q_push}})
              | (stage_read_p & {WIDTH{staged_p_push}})
              | (stage_read_q & {WIDTH{staged_q_push}});
    for (int slot = 0; slot < 2; slot++) begin
      push_data = push_data
                | (hold_p[slot] & {WIDTH{hold_p_push[slot]}})
                | (hold_q[slot] & {WIDTH{hold_q_push[slot]}});
    end
  end

  // ===========================================================================
  // Write port registers
  // ===========================================================================

  logic             out_clk;
  logic             spare_clk;
  logic [WIDTH-1:0] out_data;
  logic [WIDTH-1:0] spare_data;

  pdwc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  pdwc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= spare_valid ? spare_data : push_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= push_data;
  end

  assign wr_data = out_data;

endmodule
