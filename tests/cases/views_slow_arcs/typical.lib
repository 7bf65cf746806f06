library (octant_concentrator_tt_025C_1v80) {
  comment : "run 08 clock-to-output of two ports, with the slow corner's arcs in the fast view";
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.80;
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00050, 0.00161, 0.00520");
  }
  cell ("octant_concentrator") {
    area : 2798179.750
    is_macro_cell : true;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0043;
    }
    pin("ro_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0040;
    }
    pin("l1_data[0]") {
      direction : output;
      capacitance : 0.0026;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00050, 0.00161, 0.00520");
          values("2.59864, 2.60222, 2.61189");
        }
        cell_fall(template_1) {
          index_1("0.00050, 0.00161, 0.00520");
          values("2.61284, 2.61615, 2.62512");
        }
      }
    }
    pin("ro_valid") {
      direction : output;
      capacitance : 0.0026;
      timing() {
        related_pin : "ro_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00050, 0.00161, 0.00520");
          values("1.91641, 1.92034, 1.93069");
        }
        cell_fall(template_1) {
          index_1("0.00050, 0.00161, 0.00520");
          values("1.92705, 1.93043, 1.93909");
        }
      }
    }
  }
}
