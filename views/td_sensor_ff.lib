library(td_sensor_ff) {
  technology (cmos);
  delay_model : table_lookup;
  revision : 1.0;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  capacitive_load_unit (1,pf);
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;

  operating_conditions(PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
    tree_type : balanced_tree;
  }
  default_operating_conditions : PVT_0P77V_0C;

  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_inout_pin_cap : 0.0;
  default_input_pin_cap : 0.0;
  default_output_pin_cap : 0.0;
  default_max_transition : 0.320;
  default_leakage_power_density : 0.0;

  slew_derate_from_library : 1.000;
  slew_lower_threshold_pct_fall : 10.000;
  slew_upper_threshold_pct_fall : 90.000;
  slew_lower_threshold_pct_rise : 10.000;
  slew_upper_threshold_pct_rise : 90.000;
  input_threshold_pct_fall : 50.000;
  input_threshold_pct_rise : 50.000;
  output_threshold_pct_fall : 50.000;
  output_threshold_pct_rise : 50.000;

  lu_table_template(td_sensor_out_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("1000, 1001");
    index_2 ("1000, 1001");
  }
  lu_table_template(td_sensor_out_slew) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1000, 1001");
  }
  lu_table_template(td_sensor_constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("1000, 1001");
    index_2 ("1000, 1001");
  }
  power_lut_template(td_sensor_clock_energy) {
    variable_1 : input_transition_time;
    index_1 ("1000, 1001");
  }

  type (td_sensor_code) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }

  cell(td_sensor) {
    area : 140.000;
    interface_timing : true;
    dont_use : true;
    dont_touch : true;

    pin(ref_clk) {
      direction : input;
      clock : true;
      capacitance : 0.003;
      internal_power() {
        rise_power(td_sensor_clock_energy) {
          index_1 ("0.009, 0.320");
          values ("1.900, 1.900");
        }
        fall_power(td_sensor_clock_energy) {
          index_1 ("0.009, 0.320");
          values ("1.900, 1.900");
        }
      }
    }

    pin(meas_req) {
      direction : input;
      capacitance : 0.002;
      timing() {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint(td_sensor_constraint) {
          index_1 ("0.009, 0.320");
          index_2 ("0.009, 0.320");
          values ( \
            "0.500, 0.500", \
            "0.500, 0.500" \
          );
        }
        fall_constraint(td_sensor_constraint) {
          index_1 ("0.009, 0.320");
          index_2 ("0.009, 0.320");
          values ( \
            "0.500, 0.500", \
            "0.500, 0.500" \
          );
        }
      }
      timing() {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint(td_sensor_constraint) {
          index_1 ("0.009, 0.320");
          index_2 ("0.009, 0.320");
          values ( \
            "0.200, 0.200", \
            "0.200, 0.200" \
          );
        }
        fall_constraint(td_sensor_constraint) {
          index_1 ("0.009, 0.320");
          index_2 ("0.009, 0.320");
          values ( \
            "0.200, 0.200", \
            "0.200, 0.200" \
          );
        }
      }
    }

    bus(code) {
      bus_type : td_sensor_code;
      direction : output;
      max_capacitance : 0.050;
      timing() {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise(td_sensor_out_delay) {
          index_1 ("0.009, 0.320");
          index_2 ("0.001, 0.050");
          values ( \
            "0.950, 0.950", \
            "0.950, 0.950" \
          );
        }
        cell_fall(td_sensor_out_delay) {
          index_1 ("0.009, 0.320");
          index_2 ("0.001, 0.050");
          values ( \
            "0.950, 0.950", \
            "0.950, 0.950" \
          );
        }
        rise_transition(td_sensor_out_slew) {
          index_1 ("0.001, 0.050");
          values ("0.015, 0.120");
        }
        fall_transition(td_sensor_out_slew) {
          index_1 ("0.001, 0.050");
          values ("0.015, 0.120");
        }
      }
    }

    pin(code_valid) {
      direction : output;
      max_capacitance : 0.050;
      timing() {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise(td_sensor_out_delay) {
          index_1 ("0.009, 0.320");
          index_2 ("0.001, 0.050");
          values ( \
            "0.950, 0.950", \
            "0.950, 0.950" \
          );
        }
        cell_fall(td_sensor_out_delay) {
          index_1 ("0.009, 0.320");
          index_2 ("0.001, 0.050");
          values ( \
            "0.950, 0.950", \
            "0.950, 0.950" \
          );
        }
        rise_transition(td_sensor_out_slew) {
          index_1 ("0.001, 0.050");
          values ("0.015, 0.120");
        }
        fall_transition(td_sensor_out_slew) {
          index_1 ("0.001, 0.050");
          values ("0.015, 0.120");
        }
      }
    }

    cell_leakage_power : 60.000;
  }
}
