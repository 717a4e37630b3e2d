library (tc_bank) {
  time_unit : "1ps";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  cell ("tc_bank") {
    pin ("clk") {
      direction : input;
      clock : true;
    }
    pin ("scan_out[0]") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("52.0"); }
        cell_fall (scalar) { values ("52.0"); }
      }
    }
  }
}
