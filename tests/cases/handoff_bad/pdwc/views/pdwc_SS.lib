/* ---------------------------------------------------------------------------
 * pdwc_SS.lib    Stand-in timing view for the hand-off case
 * --------------------------------------------------------------------------- */
library (pdwc_SS) {
  time_unit : "1ps";
  cell (pdwc) {
    pin (clk) {
      direction : input;
      clock : true;
    }
  }
}
