// ---------------------------------------------------------------------------
// pdwc_beat_queue.sv    Beat queue with a registered head key
// ---------------------------------------------------------------------------

module pdwc_beat_queue #(
  parameter int DEPTH      = 16,
  parameter int DATA_WIDTH = 512,
  parameter int META_WIDTH = 54
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         push,
  input  logic [DATA_WIDTH-1:0]        push_data,
  input  logic [META_WIDTH-1:0]        push_meta,
  input  logic                         pop,

  output logic                         head_valid,
  output logic [META_WIDTH-1:0]        head_meta,
  output logic [DATA_WIDTH-1:0]        head_data,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]                  write_pointer;
  logic [DEPTH-1:0]                  read_pointer;
  logic [COUNT_WIDTH-1:0]            count_q;
  logic                              head_valid_q;
  logic [META_WIDTH-1:0]             head_meta_q;
  logic [DEPTH-1:0][DATA_WIDTH-1:0]  data_selected;
  logic [DEPTH-1:0][META_WIDTH-1:0]  meta_following;
  logic [META_WIDTH-1:0]             next_meta;
  logic [DATA_WIDTH-1:0]             read_data;

  // ===========================================================================
  // Entries
  // ===========================================================================

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic                  entry_clk;
    logic [DATA_WIDTH-1:0] data_q;
    logic [META_WIDTH-1:0] meta_q;

    pdwc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
      meta_q <= push_meta;
    end

    // the entry after the head supplies the next head key
    assign data_selected[entry]  = data_q & {DATA_WIDTH{read_pointer[entry]}};
    assign meta_following[entry] = meta_q & {META_WIDTH{read_pointer[(entry + DEPTH - 1) % DEPTH]}};
  end

  always_comb begin
    read_data = '0;
    next_meta = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_data = read_data | data_selected[entry];
      next_meta = next_meta | meta_following[entry];
    end
  end

  // ===========================================================================
  // Pointers and head register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer  <= DEPTH'(1);
      count_q       <= '0;
      head_valid_q  <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count_q      <= count_q + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
      head_valid_q <= push || count_q > COUNT_WIDTH'(1) || (count_q == COUNT_WIDTH'(1) && !pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_meta_q <= count_q > COUNT_WIDTH'(1) ? next_meta : push_meta;
    end else if (count_q == '0) begin
      head_meta_q <= push_meta;
    end
  end

  assign head_valid = head_valid_q;
  assign head_meta  = head_meta_q;
  assign head_data  = read_data;
  assign count      = count_q;

endmodule
