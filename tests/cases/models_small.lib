/* models_small.lib : timing model of a small block for the model check */
library (models_small) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,fF);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("small_block") {
    area : 100.0;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("180.0"); }
        cell_fall (scalar) { values ("185.0"); }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("230.0"); }
        cell_fall (scalar) { values ("235.0"); }
      }
    }
    pin ("ready") {
      direction : input;
      capacitance : 1.5;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-150.0"); }
        fall_constraint (scalar) { values ("-140.0"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("190.0"); }
        fall_constraint (scalar) { values ("195.0"); }
      }
    }
    pin ("spare") {
      direction : input;
      capacitance : 1.5;
    }
    bus ("data") {
      bus_type : data;
      direction : input;
      pin ("data[1]") {
        direction : input;
        capacitance : 1.5;
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (scalar) { values ("-120.0"); }
          fall_constraint (scalar) { values ("-110.0"); }
        }
        timing () {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint (scalar) { values ("210.0"); }
          fall_constraint (scalar) { values ("215.0"); }
        }
      }
      pin ("data[0]") {
        direction : input;
        capacitance : 1.5;
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (scalar) { values ("-125.0"); }
          fall_constraint (scalar) { values ("-115.0"); }
        }
        timing () {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint (scalar) { values ("205.0"); }
          fall_constraint (scalar) { values ("200.0"); }
        }
      }
    }
    pin ("valid") {
      direction : output;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("320.0"); }
        rise_transition (scalar) { values ("20.0"); }
        cell_fall (scalar) { values ("310.0"); }
        fall_transition (scalar) { values ("18.0"); }
      }
    }
  }
}
