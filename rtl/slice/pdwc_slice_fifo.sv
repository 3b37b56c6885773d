// ---------------------------------------------------------------------------
// pdwc_slice_fifo.sv    Register queue with clock-gated entries
// ---------------------------------------------------------------------------

module pdwc_slice_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [WIDTH-1:0]         selected [DEPTH];

  // ===========================================================================
  // Pointers
  // ===========================================================================

  // The owner never pushes into a full queue or pops an empty one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // ===========================================================================
  // Entries
  // ===========================================================================

  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    pdwc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_WIDTH'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign selected[index] = stored & {WIDTH{read_pointer == POINTER_WIDTH'(index)}};
  end

  // one-hot read, so a depth that is not a power of two reads no past-end entry
  always_comb begin
    head_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_data = head_data | selected[index];
    end
  end

endmodule
