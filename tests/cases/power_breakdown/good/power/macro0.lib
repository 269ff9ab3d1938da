library (fakeram_256x64) {
    delay_model : table_lookup;
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1uA";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1, pf);

    cell (fakeram_256x64) {
        area : 10.0;
        pin (clk) {
            direction : input;
            capacitance : 0.025;
            clock : true;
            internal_power () {
                rise_power (scalar) {
                    values ("1.345");
                }
                fall_power (scalar) {
                    values ("1.345");
                }
            }
        }
        pin (ce_in) {
            direction : input;
            capacitance : 0.005;
        }
        pin (we_in) {
            direction : input;
            capacitance : 0.005;
        }
        bus (addr_in) {
            direction : input;
            capacitance : 0.005;
        }
        bus (wd_in) {
            direction : input;
            capacitance : 0.005;
        }
        bus (rd_out) {
            direction : output;
        }
        cell_leakage_power : 128.900;
    }
}
