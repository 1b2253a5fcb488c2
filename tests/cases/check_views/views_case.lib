/* ===========================================================================
   views_case.lib : timing view of the one-register block
   ===========================================================================
   Written by hand; the figures are round numbers, not characterized. */

library (views_case_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1,pF);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  cell ("views_case") {
    area : 304.8;
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }
    pin ("a") {
      direction : input;
      capacitance : 0.002;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.10"); }
        fall_constraint (scalar) { values ("0.10"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.05"); }
        fall_constraint (scalar) { values ("0.05"); }
      }
    }
    pin ("y") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0.40"); }
        cell_fall (scalar) { values ("0.40"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
  }
}
