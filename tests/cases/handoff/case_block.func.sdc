create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set_input_delay {*}$core -max 600 [get_ports data_in*]
set_input_delay {*}$core -min 0 [get_ports data_in*]
set_input_delay {*}$core -max 500 [get_ports {data_in[2]}]
set_output_delay {*}$core -max 700 [get_ports {data_out* ready}]
set_output_delay {*}$core -min 0 [get_ports {data_out* ready}]

set_max_delay 800 -ignore_clock_latency -from [get_ports {data_in[1]}]
set_false_path -hold -from [get_ports {data_in[1]}]
