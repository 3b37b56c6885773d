/* ---------------------------------------------------------------------------
 * pdwc_TT.lib    Stand-in timing view for the hand-off case
 * --------------------------------------------------------------------------- */
library (pdwc_TT) {
  time_unit : "1ps";
  cell (pdwc) {
    pin (clk) {
      direction : input;
      clock : true;
    }
  }
}
