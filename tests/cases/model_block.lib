library (model_block) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.7;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000,  10.00000");
  }
  cell ("block") {
    area : 1.0;
    is_macro_cell : true;
    pin("CK") {
      direction : input;
      clock : true;
      capacitance : 1.0000;
    }
    pin("D") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "CK";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("10.00000");
        }
      }
      timing() {
        related_pin : "CK";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("40.00000");
        }
        fall_constraint(scalar) {
          values("40.00000");
        }
      }
    }
    pin("Q") {
      direction : output;
      capacitance : 3.0000;
      timing() {
        related_pin : "CK";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  10.00000");
          values("100.00000,110.00000");
        }
        rise_transition(template_1) {
          index_1("1.00000,  10.00000");
          values("10.00000,20.00000");
        }
        cell_fall(template_1) {
          index_1("1.00000,  10.00000");
          values("100.00000,110.00000");
        }
        fall_transition(template_1) {
          index_1("1.00000,  10.00000");
          values("10.00000,20.00000");
        }
      }
    }
  }
}
