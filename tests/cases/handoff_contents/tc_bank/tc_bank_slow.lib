library (tc_bank) {
  time_unit : "1ps";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  cell ("tc_bank") {
    area : 221.6;
  }
}
