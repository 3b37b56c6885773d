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

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // shift must not disturb the reset, so scan mode takes the pin directly
  assign rst_n = scan_mode ? arst_n : second_stage;

endmodule
