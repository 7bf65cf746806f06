library (octant_concentrator_ff_n40C_1v95) {
  comment : "run 08 clock-to-output of two ports, with the slow corner's arcs in the fast view";
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : -40.0;
  nom_voltage : 1.95;
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00050, 0.00169, 0.00570");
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
          index_1("0.00050, 0.00169, 0.00570");
          values("4.77083, 4.77817, 4.79995");
        }
        cell_fall(template_1) {
          index_1("0.00050, 0.00169, 0.00570");
          values("4.83056, 4.83730, 4.85612");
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
          index_1("0.00050, 0.00169, 0.00570");
          values("1.28853, 1.29169, 1.30008");
        }
        cell_fall(template_1) {
          index_1("0.00050, 0.00169, 0.00570");
          values("1.29857, 1.30097, 1.30765");
        }
      }
    }
  }
}
