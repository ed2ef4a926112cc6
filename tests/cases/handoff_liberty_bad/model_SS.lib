/* timing model whose checks carry the derates and whose delays do not */
library (planted_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell (planted) {
    pin("clock") {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    pin("data") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clock";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("21.0");
        }
        fall_constraint(scalar) {
          values("18.0");
        }
      }
      timing() {
        related_pin : "clock";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("12.0");
        }
        fall_constraint(scalar) {
          values("9.0");
        }
      }
    }
    pin("result") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "clock";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(scalar) {
          values("380.0");
        }
        cell_fall(scalar) {
          values("370.0");
        }
      }
      timing() {
        related_pin : "clock";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("400.0");
        }
        cell_fall(scalar) {
          values("390.0");
        }
      }
    }
  }
}
