// ---------------------------------------------------------------------------
// pdwc_reset.sv    Reset synchronizers of both clock domains
// ---------------------------------------------------------------------------

module pdwc_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic scan_mode,

  output logic core_rst_n,
  output logic ready_rst_n,
  output logic slice_rst_n,
  output logic apb_rst_n,
  output logic apb_link_rst_n,
  output logic core_link_rst_n
);

  logic core_delay_n;

  pdwc_reset_sync u_core_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (ready_rst_n)
  );

  // The ready outputs take the reset one edge ahead of the logic behind
  // them, so no port takes a beat at an edge at which that logic resets.
  always_ff @(posedge clk) begin
    core_delay_n <= ready_rst_n;
  end

  assign core_rst_n = scan_mode ? rst_n : core_delay_n;

  pdwc_reset_sync u_apb_sync (
    .clk       (apb_pclk),
    .arst_n    (apb_presetn),
    .scan_mode (scan_mode),
    .rst_n     (apb_rst_n)
  );

  // Each half of the register crossing is held by either reset. The core
  // half is released only after the APB half, whose request register has
  // been cleared by then, so neither half can replay or invent an access.
  pdwc_reset_sync u_apb_link_sync (
    .clk       (apb_pclk),
    .arst_n    (apb_presetn && rst_n),
    .scan_mode (scan_mode),
    .rst_n     (apb_link_rst_n)
  );

  pdwc_reset_sync u_core_link_sync (
    .clk       (clk),
    .arst_n    (rst_n && apb_link_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_link_rst_n)
  );

  // the slices take the core reset from a register
  always_ff @(posedge clk) begin
    slice_rst_n <= core_rst_n;
  end

endmodule
