// ---------------------------------------------------------------------------
// pdwc_command_data.sv    Command data registers of two slices
// ---------------------------------------------------------------------------

module pdwc_command_data (
  input  logic              clk,
  input  logic              scan_en,

  input  logic [1:0]        load,
  input  logic [255:0]      delta_low,
  input  logic [255:0]      delta_high,
  output logic [1:0][511:0] cmd_data
);

  for (genvar slice = 0; slice < 2; slice++) begin : gen_command
    logic         data_clk;
    logic [511:0] data_q;

    pdwc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[slice]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= {delta_high, delta_low};
    end

    assign cmd_data[slice] = data_q;
  end

endmodule
