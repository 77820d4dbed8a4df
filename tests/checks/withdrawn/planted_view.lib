/* Planted committed view for the withdrawn-SRAM check: a timing model that still names the withdrawn macro */
library (rfc_TT) {
  time_unit : "1ps";
  cell (rfc) {
    pin (core_clk) {
      direction : input;
      clock : true;
    }
    /* u_upsample_mem.u_macro : fakeram7_256x256 */
  }
}
