/* views check case: the clock pin's 25 ps driver counted into every arc */
library (views_model) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("2,12");
  }
  cell ("views_block") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 4.0;
    }
    bus("in_data") {
      bus_type : in_data;
      direction : input;
    pin("in_data[0]") {
      direction : input;
      capacitance : 1.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("-325,-321", \
                 "-328,-324");
        }
        fall_constraint(check) {
          values("-315,-311", \
                 "-318,-314");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("525,522", \
                 "528,525");
        }
        fall_constraint(check) {
          values("515,512", \
                 "518,515");
        }
      }
    }
    pin("in_data[1]") {
      direction : input;
      capacitance : 1.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("-335,-331", \
                 "-338,-334");
        }
        fall_constraint(check) {
          values("-325,-321", \
                 "-328,-324");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("505,502", \
                 "508,505");
        }
        fall_constraint(check) {
          values("495,492", \
                 "498,495");
        }
      }
    }
    }
    pin("out_data[0]") {
      direction : output;
      capacitance : 2.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("825,865", \
                 "835,875");
        }
        cell_fall(delay) {
          values("815,855", \
                 "825,865");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("925,965", \
                 "935,975");
        }
        cell_fall(delay) {
          values("915,955", \
                 "925,965");
        }
      }
    }
  }
}
