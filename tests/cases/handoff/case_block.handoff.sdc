create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_load 5 [all_outputs]

set_propagated_clock [all_clocks]
set core [list -clock clk -reference_pin [get_pins {r_ready/CLK}]]

set_input_delay {*}$core -max 600 [get_ports data_in*]
set_input_delay {*}$core -min 0 [get_ports data_in*]
set_output_delay {*}$core -max 700 [get_ports {data_out* ready}]
set_output_delay {*}$core -min 0 [get_ports {data_out* ready}]
