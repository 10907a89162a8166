/* Bad input: both hold tables of din 10 ps longer than the timer's figure */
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
 values("-15.17,-16.95,-18.74,-22.19,-28.84,-38.93,-53.01,-72.04",\
 "-14.29,-16.07,-17.86,-21.31,-27.96,-38.05,-52.13,-71.16",\
 "-13.41,-15.2,-16.98,-20.43,-27.08,-37.17,-51.25,-70.28",\
 "-11.7,-13.49,-15.27,-18.73,-25.38,-35.46,-49.54,-68.57",\
 "-8.5,-10.28,-12.07,-15.52,-22.17,-32.26,-46.34,-65.37",\
 "-2.92,-4.7,-6.49,-9.94,-16.59,-26.68,-40.76,-59.79",\
 "0.9,-0.88,-2.66,-6.12,-12.77,-22.85,-36.93,-55.97",\
 "7.21,5.43,3.64,0.19,-6.46,-16.55,-30.63,-49.66");
        }
        fall_constraint(template_2) {
 values("2.31,0.74,-0.84,-4.27,-11.05,-21.89,-36.13,-53.94",\
 "3.87,2.3,0.73,-2.71,-9.49,-20.33,-34.57,-52.38",\
 "5.44,3.86,2.29,-1.14,-7.93,-18.76,-33,-50.82",\
 "8.49,6.92,5.34,1.91,-4.87,-15.71,-29.95,-47.76",\
 "14.32,12.75,11.17,7.74,0.96,-9.88,-24.12,-41.93",\
 "24.86,23.28,21.71,18.28,11.49,0.66,-13.59,-31.4",\
 "37.42,35.85,34.27,30.84,24.06,13.22,-1.02,-18.83",\
 "56.54,54.96,53.39,49.96,43.17,32.34,18.1,0.28");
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
