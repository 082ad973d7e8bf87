/* small register file for the model generator's tests */
library (regfile_small) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (typical) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : typical;
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("1, 2");
    index_2 ("1, 2");
  }
  lu_table_template (slew_2) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 2");
  }
  lu_table_template (check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("1, 2");
    index_2 ("1, 2");
  }
  power_lut_template (energy_2) {
    variable_1 : input_transition_time;
    index_1 ("1, 2");
  }
  type (word_2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  cell (fakeregfile_64x64) {
    area : 10.5;
    interface_timing : true;
    cell_leakage_power : 12.0;
    pin (clk) {
      direction : input;
      capacitance : 0.02;
      clock : true;
      min_period : 0.2;
      internal_power () {
        rise_power (energy_2) {
          index_1 ("0.01, 0.2");
          values ("1.1, 1.2");
        }
      }
    }
    bus (d) {
      bus_type : word_2;
      direction : input;
      capacitance : 0.004;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (check_2x2) {
          index_1 ("0.01, 0.2");
          index_2 ("0.01, 0.2");
          values ("0.04, 0.05", "0.06, 0.07");
        }
        fall_constraint (check_2x2) {
          index_1 ("0.01, 0.2");
          index_2 ("0.01, 0.2");
          values ("0.04, 0.05", "0.06, 0.07");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (check_2x2) {
          index_1 ("0.01, 0.2");
          index_2 ("0.01, 0.2");
          values ("0.03, 0.03", "0.03, 0.03");
        }
        fall_constraint (check_2x2) {
          index_1 ("0.01, 0.2");
          index_2 ("0.01, 0.2");
          values ("0.03, 0.03", "0.03, 0.03");
        }
      }
    }
    bus (q) {
      bus_type : word_2;
      direction : output;
      max_capacitance : 0.4;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (delay_2x2) {
          index_1 ("0.01, 0.2");
          index_2 ("0.005, 0.4");
          values ("0.2, 0.25", "0.21, 0.26");
        }
        cell_fall (delay_2x2) {
          index_1 ("0.01, 0.2");
          index_2 ("0.005, 0.4");
          values ("0.2, 0.25", "0.21, 0.26");
        }
        rise_transition (slew_2) {
          index_1 ("0.005, 0.4");
          values ("0.01, 0.2");
        }
        fall_transition (slew_2) {
          index_1 ("0.005, 0.4");
          values ("0.01, 0.2");
        }
      }
      internal_power () {
        related_pin : "clk";
        rise_power (energy_2) {
          index_1 ("0.01, 0.2");
          values ("0.5, 0.5");
        }
      }
    }
  }
}
