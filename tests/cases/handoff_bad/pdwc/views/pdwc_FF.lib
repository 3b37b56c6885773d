/* ---------------------------------------------------------------------------
 * pdwc_FF.lib    Stand-in timing view for the hand-off case
 * --------------------------------------------------------------------------- */
library (pdwc_FF) {
  time_unit : "1ps";
  cell (pdwc) {
    pin (clk) {
      direction : input;
      clock : true;
    }
  }
}
