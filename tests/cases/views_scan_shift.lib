/* views check case: a shift model of the scan ports of views_block */
library (views_scan_model) {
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
    pin("axi_clk") {
      direction : input;
      clock : true;
      capacitance : 1.5;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.7;
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
    pin("scan_in[0]") {
      direction : input;
      capacitance : 1.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("-200,-196", \
                 "-203,-199");
        }
        fall_constraint(check) {
          values("-190,-186", \
                 "-193,-189");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("400,397", \
                 "403,400");
        }
        fall_constraint(check) {
          values("390,387", \
                 "393,390");
        }
      }
    }
    pin("scan_in[1]") {
      direction : input;
      capacitance : 1.5;
      timing() {
        related_pin : "axi_clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("-210,-206", \
                 "-213,-209");
        }
        fall_constraint(check) {
          values("-150,-146", \
                 "-153,-149");
        }
      }
      timing() {
        related_pin : "axi_clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("420,417", \
                 "423,420");
        }
        fall_constraint(check) {
          values("380,377", \
                 "383,380");
        }
      }
    }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
    pin("scan_out[0]") {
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
}
