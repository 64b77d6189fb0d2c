library (case_block_FF) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.77;
  cell (case_block) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
    pin("data_in[1]") {
      direction : input;
      capacitance : 0.5;
    }
    pin("data_in[0]") {
      direction : input;
      capacitance : 0.5;
    }
    }
    bus("data_out") {
      bus_type : data_out;
      direction : output;
    pin("data_out[0]") {
      direction : output;
    }
    }
    pin("ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
 values("30");
        }
        cell_fall(scalar) {
 values("30");
        }
      }
    }
  }
}
