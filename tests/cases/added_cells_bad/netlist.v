// ---------------------------------------------------------------------------
// netlist.v    Synthesized netlist of the added-cells case
// ---------------------------------------------------------------------------

module case_block (clk, d_in);
  input clk;
  input d_in;
  wire reg_a_q;
  wire reg_b_q;

  DFFHQNx1_ASAP7_75t_R u_reg_a (
    .CLK(clk),
    .D(d_in),
    .QN(reg_a_q)
  );
  DFFHQNx1_ASAP7_75t_R u_reg_b (
    .CLK(clk),
    .D(reg_a_q),
    .QN(reg_b_q)
  );
endmodule
