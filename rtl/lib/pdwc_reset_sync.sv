// ---------------------------------------------------------------------------
// pdwc_reset_sync.sv    Reset synchronizer with scan bypass
// ---------------------------------------------------------------------------

module pdwc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // The library has no scan flop with an asynchronous clear, so the reset
  // is asserted and released two cycles after the pin, and only the first
  // stage sees the pin.
  always_ff @(posedge clk) begin
    first_stage  <= arst_n;
    second_stage <= first_stage;
  end

  // shift must not disturb the reset, so scan mode takes the pin directly
  assign rst_n = scan_mode ? arst_n : second_stage;

endmodule
