/* Small timing model of the views cases, TT corner */
library (dte_top_TT) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  lu_table_template (delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0, 40");
    index_2 ("1, 10");
  }
  lu_table_template (check_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0, 40");
    index_2 ("0, 40");
  }
  type ("dev_wr_addr") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("cs_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("dte_top") {
    area : 1200;
    is_macro_cell : true;
    pin ("core_clk") {
      direction : input;
      clock : true;
      capacitance : 2.4;
    }
    pin ("dev_wr_valid") {
      direction : input;
      capacitance : 0.5;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (check_template) {
          values("21.0, 24.5", \
                 "22.4, 25.9");
        }
      }
    }
    pin ("dev_wr_hold") {
      direction : output;
      capacitance : 0.3;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (delay_template) {
          values("210.0, 238.0", "224.0, 252.0");
        }
        cell_fall (delay_template) {
          values("213.5, 241.5", "227.5, 255.5");
        }
      }
    }
    bus ("dev_wr_addr") {
      bus_type : dev_wr_addr;
      direction : input;
      capacitance : 0.5;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (check_template) {
          values("21.0, 24.5", \
                 "22.4, 25.9");
        }
      }
    }
    bus ("cs_data") {
      bus_type : cs_data;
      direction : output;
      pin ("cs_data[0]") {
        direction : output;
        capacitance : 0.3;
        timing () {
          related_pin : "core_clk";
          timing_type : rising_edge;
          cell_rise (delay_template) {
            values("224.0, 252.0", "238.0, 266.0");
          }
          cell_fall (delay_template) {
            values("227.5, 255.5", "241.5, 269.5");
          }
        }
      }
      pin ("cs_data[1]") {
        direction : output;
        capacitance : 0.3;
        timing () {
          related_pin : "core_clk";
          timing_type : rising_edge;
          cell_rise (delay_template) {
            values("231.0, 259.0", "245.0, 273.0");
          }
          cell_fall (delay_template) {
            values("234.5, 262.5", "248.5, 276.5");
          }
        }
      }
    }
  }
}
