/* Small hand-off view in the table format of flow/view_tables.py */
library (port_table_ss) {
  delay_model : table_lookup;
  capacitive_load_unit(1,fF);
  time_unit : "1ps";
  voltage_unit : "1v";
  nom_voltage : 0.63;
  voltage_map(VDD, 0.63);
  voltage_map(VSS, 0.00);
  lu_table_template (view_check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0, 100");
    index_2("0, 50, 200");
  }
  lu_table_template (check_data_first) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1("0, 50, 200");
    index_2("0, 100");
  }
  lu_table_template (view_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0, 100");
    index_2("2, 8");
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 37;
    bit_from : 36;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 37;
    bit_from : 36;
    bit_to : 0;
  }
  cell ("match_engine") {
    is_macro_cell : true;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin ("clk") {
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      clock : true;
      capacitance : 1.3;
    }
    pin ("pclk") {
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      clock : true;
      capacitance : 1.3;
    }
    pin ("s_axis_tvalid") {
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 0.7;
      max_transition : 100;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (view_check) {
          index_1("0, 100");
          index_2("0, 50, 200");
          values("10, 20, 60", "5, 15, 55");
        }
        fall_constraint (view_check) {
          index_1("0, 100");
          index_2("0, 50, 200");
          values("12, 22, 40", "7, 17, 35");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (view_check) {
          index_1("0, 100");
          index_2("0, 50, 200");
          values("30, 25, 20", "40, 35, 30");
        }
        fall_constraint (view_check) {
          index_1("0, 100");
          index_2("0, 50, 200");
          values("31, 26, 21", "41, 36, 31");
        }
      }
    }
    pin ("s_axis_tlast") {
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 0.7;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (view_check) {
          index_1("0, 100");
          index_2("0, 50, 200");
          values("7, 17, 57", "2, 12, 52");
        }
        fall_constraint (view_check) {
          index_1("0, 100");
          index_2("0, 50, 200");
          values("9, 19, 37", "4, 14, 32");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (view_check) {
          index_1("0, 100");
          index_2("0, 50, 200");
          values("27, 22, 17", "37, 32, 27");
        }
        fall_constraint (view_check) {
          index_1("0, 100");
          index_2("0, 50, 200");
          values("28, 23, 18", "38, 33, 28");
        }
      }
    }
    pin ("s_axis_tready") {
      direction : output;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 0.7;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (view_delay) {
          index_1("0, 100");
          index_2("2, 8");
          values("100, 130", "110, 140");
        }
        cell_fall (view_delay) {
          index_1("0, 100");
          index_2("2, 8");
          values("90, 102", "95, 107");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "early";
        min_delay_flag : true;
        cell_rise (view_delay) {
          index_1("0, 100");
          index_2("2, 8");
          values("80, 110", "85, 115");
        }
        cell_fall (view_delay) {
          index_1("0, 100");
          index_2("2, 8");
          values("70, 82", "75, 87");
        }
      }
    }
    pin ("m_axis_tready") {
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 0.7;
      max_transition : 40;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (check_data_first) {
          index_1("0, 50, 200");
          index_2("0, 100");
          values("1, 2", "3, 90", "5, 6");
        }
        fall_constraint (check_data_first) {
          index_1("0, 50, 200");
          index_2("0, 100");
          values("0, 0", "0, 0", "0, 0");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (check_data_first) {
          index_1("0, 50, 200");
          index_2("0, 100");
          values("1, 2", "3, 4", "5, 6");
        }
        fall_constraint (check_data_first) {
          index_1("0, 50, 200");
          index_2("0, 100");
          values("0, 0", "0, 0", "0, 0");
        }
      }
    }
    pin ("m_axis_tvalid") {
      direction : output;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 0.7;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (view_delay) {
          index_1("0, 100");
          index_2("2, 8");
          values("120, 150", "130, 160");
        }
        cell_fall (view_delay) {
          index_1("0, 100");
          index_2("2, 8");
          values("110, 122", "115, 127");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "early";
        min_delay_flag : true;
        cell_rise (view_delay) {
          index_1("0, 100");
          index_2("2, 8");
          values("100, 130", "105, 135");
        }
        cell_fall (view_delay) {
          index_1("0, 100");
          index_2("2, 8");
          values("90, 102", "95, 107");
        }
      }
    }
    pin ("apb_psel") {
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 0.7;
      timing () {
        related_pin : "pclk";
        timing_type : setup_rising;
        rise_constraint (view_check) {
          index_1("0, 100");
          index_2("0, 50, 200");
          values("9, 19, 59", "4, 14, 54");
        }
        fall_constraint (view_check) {
          index_1("0, 100");
          index_2("0, 50, 200");
          values("11, 21, 39", "6, 16, 34");
        }
      }
      timing () {
        related_pin : "pclk";
        timing_type : hold_rising;
        rise_constraint (view_check) {
          index_1("0, 100");
          index_2("0, 50, 200");
          values("29, 24, 19", "39, 34, 29");
        }
        fall_constraint (view_check) {
          index_1("0, 100");
          index_2("0, 50, 200");
          values("30, 25, 20", "40, 35, 30");
        }
      }
    }
    pin ("apb_pready") {
      direction : output;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 0.7;
      timing () {
        related_pin : "pclk";
        timing_type : rising_edge;
        cell_rise (view_delay) {
          index_1("0, 100");
          index_2("2, 8");
          values("50, 80", "60, 90");
        }
        cell_fall (view_delay) {
          index_1("0, 100");
          index_2("2, 8");
          values("40, 52", "45, 57");
        }
      }
      timing () {
        related_pin : "pclk";
        timing_type : rising_edge;
        sdf_cond : "early";
        min_delay_flag : true;
        cell_rise (view_delay) {
          index_1("0, 100");
          index_2("2, 8");
          values("30, 60", "35, 65");
        }
        cell_fall (view_delay) {
          index_1("0, 100");
          index_2("2, 8");
          values("20, 32", "25, 37");
        }
      }
    }
    bus ("scan_in") {
      bus_type : scan_in;
      direction : input;
      pin ("scan_in[36]") {
        direction : input;
        related_power_pin : VDD;
        related_ground_pin : VSS;
        capacitance : 0.7;
        timing () {
          related_pin : "pclk";
          timing_type : setup_rising;
          rise_constraint (view_check) {
            index_1("0, 100");
            index_2("0, 50, 200");
            values("8, 18, 58", "3, 13, 53");
          }
          fall_constraint (view_check) {
            index_1("0, 100");
            index_2("0, 50, 200");
            values("10, 20, 38", "5, 15, 33");
          }
        }
        timing () {
          related_pin : "pclk";
          timing_type : hold_rising;
          rise_constraint (view_check) {
            index_1("0, 100");
            index_2("0, 50, 200");
            values("28, 23, 18", "38, 33, 28");
          }
          fall_constraint (view_check) {
            index_1("0, 100");
            index_2("0, 50, 200");
            values("29, 24, 19", "39, 34, 29");
          }
        }
      }
      pin ("scan_in[0]") {
        direction : input;
        related_power_pin : VDD;
        related_ground_pin : VSS;
        capacitance : 0.7;
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (view_check) {
            index_1("0, 100");
            index_2("0, 50, 200");
            values("14, 24, 64", "9, 19, 59");
          }
          fall_constraint (view_check) {
            index_1("0, 100");
            index_2("0, 50, 200");
            values("16, 26, 44", "11, 21, 39");
          }
        }
        timing () {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint (view_check) {
            index_1("0, 100");
            index_2("0, 50, 200");
            values("34, 29, 24", "44, 39, 34");
          }
          fall_constraint (view_check) {
            index_1("0, 100");
            index_2("0, 50, 200");
            values("35, 30, 25", "45, 40, 35");
          }
        }
      }
    }
    bus ("scan_out") {
      bus_type : scan_out;
      direction : output;
      pin ("scan_out[36]") {
        direction : output;
        related_power_pin : VDD;
        related_ground_pin : VSS;
        capacitance : 0.7;
        timing () {
          related_pin : "pclk";
          timing_type : rising_edge;
          cell_rise (view_delay) {
            index_1("0, 100");
            index_2("2, 8");
            values("40, 70", "50, 80");
          }
          cell_fall (view_delay) {
            index_1("0, 100");
            index_2("2, 8");
            values("30, 42", "35, 47");
          }
        }
        timing () {
          related_pin : "pclk";
          timing_type : rising_edge;
          sdf_cond : "early";
          min_delay_flag : true;
          cell_rise (view_delay) {
            index_1("0, 100");
            index_2("2, 8");
            values("20, 50", "25, 55");
          }
          cell_fall (view_delay) {
            index_1("0, 100");
            index_2("2, 8");
            values("10, 22", "15, 27");
          }
        }
      }
      pin ("scan_out[0]") {
        direction : output;
        related_power_pin : VDD;
        related_ground_pin : VSS;
        capacitance : 0.7;
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (view_delay) {
            index_1("0, 100");
            index_2("2, 8");
            values("300, 330", "310, 340");
          }
          cell_fall (view_delay) {
            index_1("0, 100");
            index_2("2, 8");
            values("290, 302", "295, 307");
          }
        }
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          sdf_cond : "early";
          min_delay_flag : true;
          cell_rise (view_delay) {
            index_1("0, 100");
            index_2("2, 8");
            values("280, 310", "285, 315");
          }
          cell_fall (view_delay) {
            index_1("0, 100");
            index_2("2, 8");
            values("270, 282", "275, 287");
          }
        }
      }
    }
  }
}
