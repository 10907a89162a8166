/* Bad input: the hold check of din is on the clock's falling edge */
library (stop_block_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,320");
    index_2("0,5,10,20,40,80,160,320");
  }

  cell ("stop_block") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.4466;
    }
    pin("din") {
      direction : input;
      capacitance : 0.5065;
      timing() {
        related_pin : "clk";
        timing_type : hold_falling;
        rise_constraint(template_2) {
 values("-25.17,-26.95,-28.74,-32.19,-38.84,-48.93,-63.01,-82.04",\
 "-24.29,-26.07,-27.86,-31.31,-37.96,-48.05,-62.13,-81.16",\
 "-23.41,-25.2,-26.98,-30.43,-37.08,-47.17,-61.25,-80.28",\
 "-21.7,-23.49,-25.27,-28.73,-35.38,-45.46,-59.54,-78.57",\
 "-18.5,-20.28,-22.07,-25.52,-32.17,-42.26,-56.34,-75.37",\
 "-12.92,-14.7,-16.49,-19.94,-26.59,-36.68,-50.76,-69.79",\
 "-9.1,-10.88,-12.66,-16.12,-22.77,-32.85,-46.93,-65.97",\
 "-2.79,-4.57,-6.36,-9.81,-16.46,-26.55,-40.63,-59.66");
        }
        fall_constraint(template_2) {
 values("-7.69,-9.26,-10.84,-14.27,-21.05,-31.89,-46.13,-63.94",\
 "-6.13,-7.7,-9.27,-12.71,-19.49,-30.33,-44.57,-62.38",\
 "-4.56,-6.14,-7.71,-11.14,-17.93,-28.76,-43,-60.82",\
 "-1.51,-3.08,-4.66,-8.09,-14.87,-25.71,-39.95,-57.76",\
 "4.32,2.75,1.17,-2.26,-9.04,-19.88,-34.12,-51.93",\
 "14.86,13.28,11.71,8.28,1.49,-9.34,-23.59,-41.4",\
 "27.42,25.85,24.27,20.84,14.06,3.22,-11.02,-28.83",\
 "46.54,44.96,43.39,39.96,33.17,22.34,8.1,-9.72");
        }
      }
    }
    pin("dout") {
      direction : output;
      capacitance : 0.0000;
    }
    pin("idle") {
      direction : input;
      capacitance : 0.0000;
    }
  }
}
