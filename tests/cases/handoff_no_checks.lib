/* generated-by: a model writer */
library (small_SS) {
  time_unit : "1ps";
  cell ("small") {
    pin("data") {
      direction : input;
      capacitance : 1.0;
    }
  }
}
