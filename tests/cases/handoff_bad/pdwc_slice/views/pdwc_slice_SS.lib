/* ---------------------------------------------------------------------------
 * pdwc_slice_SS.lib    Stand-in timing view for the hand-off case
 * --------------------------------------------------------------------------- */
library (pdwc_slice_SS) {
  time_unit : "1ps";
  cell (pdwc_slice) {
    pin (clk) {
      direction : input;
      clock : true;
    }
  }
}
