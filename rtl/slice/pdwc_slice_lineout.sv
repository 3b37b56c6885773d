// ---------------------------------------------------------------------------
// pdwc_slice_lineout.sv    Line-out queue control and output register
// ---------------------------------------------------------------------------

module pdwc_slice_lineout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // lines from C5
  input  logic        line_push,
  input  logic [1:0]  line_kind,
  input  logic [29:0] line_key,
  input  logic [1:0]  line_status,

  // grant and output register
  input  logic        out_credit,
  output logic        line_grant,
  output logic        out_valid,
  output logic [1:0]  out_kind,
  output logic [29:0] out_key,
  output logic [2:0]  out_status,

  output logic [3:0]  sts_lines
);

  logic [1:0]  head_kind;
  logic [29:0] head_key;
  logic [1:0]  head_status;
  logic [1:0]  status_output;

  pdwc_slice_fifo #(
    .WIDTH (34),
    .DEPTH (8)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (line_push),
    .push_data ({line_kind, line_key, line_status}),
    .pop       (line_grant),
    .head_data ({head_kind, head_key, head_status})
  );

  // A grant of an empty queue is ignored. The grant selects the next count
  // last, because it arrives late from the port.
  logic [3:0] lines_kept;
  logic [3:0] lines_popped;

  assign line_grant   = out_credit && sts_lines != 4'd0;
  assign lines_kept   = sts_lines + 4'(line_push);
  assign lines_popped = lines_kept - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_lines <= 4'd0;
      out_valid <= 1'b0;
    end else begin
      sts_lines <= line_grant ? lines_popped : lines_kept;
      out_valid <= line_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (line_grant) begin
      out_kind      <= head_kind;
      out_key       <= head_key;
      status_output <= head_status;
    end
  end

  assign out_status = {1'b0, status_output};

endmodule
