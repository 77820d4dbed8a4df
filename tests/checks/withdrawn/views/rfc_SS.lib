/* Clean committed view for the withdrawn-SRAM check */
library (rfc_SS) {
  time_unit : "1ps";
  cell (rfc) {
    pin (core_clk) {
      direction : input;
      clock : true;
    }
  }
}
