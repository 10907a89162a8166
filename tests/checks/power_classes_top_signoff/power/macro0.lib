/* Small SRAM view for the power report's checks: one clock pin, different rise and fall energies */
library (fakeram_256x64) {
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1uA";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);
    power_lut_template(clock_energy) {
        variable_1 : input_transition_time;
        index_1 ("1000, 1001");
    }
    cell(fakeram_256x64) {
        area : 600.0;
        pin(clk) {
            direction : input;
            capacitance : 0.025;
            clock : true;
            internal_power() {
                rise_power(clock_energy) {
                    index_1 ("0.01, 0.2");
                    values ("1.2, 1.2")
                }
                fall_power(clock_energy) {
                    index_1 ("0.01, 0.2");
                    values ("1.0, 1.0")
                }
            }
        }
        pin(ce_in) {
            direction : input;
            capacitance : 0.005;
            internal_power() {
                rise_power(clock_energy) {
                    index_1 ("0.01, 0.2");
                    values ("0.01, 0.01")
                }
                fall_power(clock_energy) {
                    index_1 ("0.01, 0.2");
                    values ("0.01, 0.01")
                }
            }
        }
        cell_leakage_power : 100.0;
    }
}
