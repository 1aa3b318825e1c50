/* =====================================================================
   pin_slew_ram.lib : SRAM stand-in of the pin slew test
   ===================================================================== */

library(pin_slew_ram) {
    delay_model : table_lookup;
    time_unit : "1ns";
    capacitive_load_unit (1,pf);
    default_max_transition : 0.320;

    lu_table_template(ram_delay) {
        variable_1 : input_net_transition;
        variable_2 : total_output_net_capacitance;
        index_1 ("1000, 1001");
        index_2 ("1000, 1001");
    }
    lu_table_template(ram_constraint) {
        variable_1 : related_pin_transition;
        variable_2 : constrained_pin_transition;
        index_1 ("0.009, 0.227");
        index_2 ("0.009, 0.227");
    }
    power_lut_template(ram_power) {
        variable_1 : input_transition_time;
        index_1 ("0.009, 0.227");
    }
    type (ram_address) {
        base_type : array;
        data_type : bit;
        bit_width : 2;
        bit_from : 1;
        bit_to : 0;
        downto : true;
    }

cell(pin_slew_ram) {
    pin(clk) {
        direction : input;
        clock : true;
        internal_power() {
            rise_power(ram_power) {
                values ("1.0, 1.0");
            }
        }
    }
    pin(rd_out) {
        direction : output;
        timing() {
            related_pin : clk;
            timing_type : rising_edge;
            cell_rise(ram_delay) {
                index_1 ("0.009, 0.227");
                index_2 ("0.005, 0.500");
                values ( \
                  "0.2, 0.2", \
                  "0.2, 0.2" \
                );
            }
        }
    }
    pin(ce_in) {
        direction : input;
        timing() {
            related_pin : "clk";
            timing_type : setup_rising;
            rise_constraint(ram_constraint) {
                index_2 ("0.009, 0.150");
                values ("0.05, 0.05", "0.05, 0.05");
            }
        }
    }
    bus(addr_in) {
        bus_type : ram_address;
        direction : input;
        timing() {
            related_pin : clk;
            timing_type : setup_rising;
            rise_constraint(ram_constraint) {
                values ("0.05, 0.05", "0.05, 0.05");
            }
        }
    }
}
}
