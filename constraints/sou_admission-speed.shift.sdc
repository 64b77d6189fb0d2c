# units: ps, fF

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# shift mode: the scan multiplexers pass the chains
set_case_analysis 1 [get_ports scan_en]
# and the reset synchronizers are bypassed, so that the tester holds the reset
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register files have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# crossing budget of the speed grade: 240 ps launch (639 ps output delay) and
# 349 ps capture (530 ps input delay), counted from the mean clock arrival at
# this partition's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ingress from the top's west edge; the top's own 450 ps budget plus its
# wire to this edge fit inside the partition budget
set ingress_inputs [get_ports {in_valid in_data*}]
set_input_delay {*}$core -max 530 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 639 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# record bus to the slices
set record_outputs [get_ports {rec_*}]
set_output_delay {*}$core -max 639 $record_outputs
set_output_delay {*}$core -min 0 $record_outputs

# base updates, readiness and credits from the slices and the top
set return_inputs [get_ports {upd* slices_ready cr_count*}]
set_input_delay {*}$core -max 530 $return_inputs
set_input_delay {*}$core -min 0 $return_inputs

# commands from the top's register block
set command_inputs [get_ports {cmd_req cmd_op* cmd_set* cmd_way* cmd_conn* cmd_base*}]
set_input_delay {*}$core -max 530 $command_inputs
set_input_delay {*}$core -min 0 $command_inputs
set command_outputs [get_ports {cmd_done cmd_rdata*}]
set_output_delay {*}$core -max 639 $command_outputs
set_output_delay {*}$core -min 0 $command_outputs

# status and events to the top
set status_outputs [get_ports {ready ev_*}]
set_output_delay {*}$core -max 639 $status_outputs
set_output_delay {*}$core -min 0 $status_outputs

# scan chains cross the top like any other partition port
set_input_delay {*}$core -max 530 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 639 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# asynchronous reset
set_input_delay 0 -clock clk [get_ports rst_n]
# test_mode hands rst_n past the synchronizer to every register, and the
# tester holds it still while shifting, so one core cycle bounds it
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# the tester changes rst_n only between shifts, never near a clock edge
set_false_path -hold -from [get_ports rst_n]
