library (block_SS) {
  time_unit : "1ps";
  cell ("block") {
    pin("a") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("20.00000");
        }
        fall_constraint(scalar) {
          values("30.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("70.00000");
        }
        fall_constraint(scalar) {
          values("60.00000");
        }
      }
    }
    pin("y") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("300.00000");
        }
      }
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0000;
    }
  }
}
