/* fakeram_256x64 without clock pin power */
library(fakeram_256x64) {
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1uA";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);
    nom_voltage : 0.7;

cell(fakeram_256x64) {
    area : 687.971;
    pin(clk) {
        direction : input;
        capacitance : 0.025;
        clock : true;
        min_period : 0.157;
    }
    pin(we_in) {
        direction : input;
        capacitance : 0.005;
        internal_power() {
            rise_power(scalar) {
                values ("0.013")
            }
            fall_power(scalar) {
                values ("0.013")
            }
        }
    }
    cell_leakage_power : 128.900;
}

}
