// ---------------------------------------------------------------------------
// pdwc_beat_data.sv    Queue entries of one half
// ---------------------------------------------------------------------------

module pdwc_beat_data #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 256
) (
  input  logic                     clk,
  input  logic                     scan_en,

  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic [$clog2(DEPTH)-1:0] write_index,
  input  logic [$clog2(DEPTH)-1:0] read_index,
  output logic [WIDTH-1:0]         head_data
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] data_selected;
  logic [WIDTH-1:0]            read_data;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    pdwc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == INDEX_WIDTH'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign data_selected[entry] = data_q & {WIDTH{read_index == INDEX_WIDTH'(entry)}};
  end

  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_data = read_data | data_selected[entry];
    end
  end

  assign head_data = read_data;

endmodule
