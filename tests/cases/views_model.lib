/* views check case: a timing model of views_block */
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
          values("-300,-296", \
                 "-303,-299");
        }
        fall_constraint(check) {
          values("-290,-286", \
                 "-293,-289");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("500,497", \
                 "503,500");
        }
        fall_constraint(check) {
          values("490,487", \
                 "493,490");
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
          values("-310,-306", \
                 "-313,-309");
        }
        fall_constraint(check) {
          values("-300,-296", \
                 "-303,-299");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("480,477", \
                 "483,480");
        }
        fall_constraint(check) {
          values("470,467", \
                 "473,470");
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
          values("800,840", \
                 "810,850");
        }
        cell_fall(delay) {
          values("790,830", \
                 "800,840");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("900,940", \
                 "910,950");
        }
        cell_fall(delay) {
          values("890,930", \
                 "900,940");
        }
      }
    }
  }
}
