/* cut off inside a cell group, so the cell-list script must fail on it */
library (truncated_cells) {
  time_unit : "1ns";
  cell (cut_nand4_1) {
    area : 9.0;
    pin (Y) {
      direction : "output";
      function : "!(A*B*C*D)";
    }
    pin (A) {
      direction : "input";
