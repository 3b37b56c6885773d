// ---------------------------------------------------------------------------
// 6_final.v    Stand-in netlist for the hand-off case
// ---------------------------------------------------------------------------
module pdwc_slice (clk);
  input clk;
endmodule
