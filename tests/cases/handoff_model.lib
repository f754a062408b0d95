/* generated-by: a model writer */
library (small_SS) {
  time_unit : "1ps";
  cell ("small") {
    pin("clock") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("data") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clock";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20");
        }
        fall_constraint(scalar) {
          values("20");
        }
      }
    }
  }
}
