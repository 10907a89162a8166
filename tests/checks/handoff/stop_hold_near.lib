/* Good input: both hold tables of din 3 ps longer than the timer's figure, within the bound */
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
        timing_type : hold_rising;
        rise_constraint(template_2) {
 values("-22.17,-23.95,-25.74,-29.19,-35.84,-45.93,-60.01,-79.04",\
 "-21.29,-23.07,-24.86,-28.31,-34.96,-45.05,-59.13,-78.16",\
 "-20.41,-22.2,-23.98,-27.43,-34.08,-44.17,-58.25,-77.28",\
 "-18.7,-20.49,-22.27,-25.73,-32.38,-42.46,-56.54,-75.57",\
 "-15.5,-17.28,-19.07,-22.52,-29.17,-39.26,-53.34,-72.37",\
 "-9.92,-11.7,-13.49,-16.94,-23.59,-33.68,-47.76,-66.79",\
 "-6.1,-7.88,-9.66,-13.12,-19.77,-29.85,-43.93,-62.97",\
 "0.21,-1.57,-3.36,-6.81,-13.46,-23.55,-37.63,-56.66");
        }
        fall_constraint(template_2) {
 values("-4.69,-6.26,-7.84,-11.27,-18.05,-28.89,-43.13,-60.94",\
 "-3.13,-4.7,-6.27,-9.71,-16.49,-27.33,-41.57,-59.38",\
 "-1.56,-3.14,-4.71,-8.14,-14.93,-25.76,-40,-57.82",\
 "1.49,-0.08,-1.66,-5.09,-11.87,-22.71,-36.95,-54.76",\
 "7.32,5.75,4.17,0.74,-6.04,-16.88,-31.12,-48.93",\
 "17.86,16.28,14.71,11.28,4.49,-6.34,-20.59,-38.4",\
 "30.42,28.85,27.27,23.84,17.06,6.22,-8.02,-25.83",\
 "49.54,47.96,46.39,42.96,36.17,25.34,11.1,-6.72");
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
