/* A two-by-two input check of one port, for flow/model_checks.py. */
library(model_checks_case) {
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10");
    index_2("0,10");
  }
  cell(model_checks_case) {
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("10.00,11.00",\
 "9.00,10.00");
        }
        fall_constraint(template_1) {
 values("12.00,13.00",\
 "11.00,12.00");
        }
      }
    }
  }
}
