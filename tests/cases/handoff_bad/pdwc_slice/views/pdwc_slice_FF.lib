/* ---------------------------------------------------------------------------
 * pdwc_slice_FF.lib    Stand-in timing view for the hand-off case
 * --------------------------------------------------------------------------- */
library (pdwc_slice_FF) {
  time_unit : "1ps";
  cell (pdwc_slice) {
    pin (clk) {
      direction : input;
      clock : true;
    }
  }
}
