# units: ps, fF

# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# functional mode: the scan multiplexers pass functional data
set_case_analysis 0 [get_ports scan_en]
# and the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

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

# record bus from the admission
set record_inputs [get_ports {rec_valid rec_kind* rec_idx* rec_conn* rec_psn* rec_lenm1* rec_tag* rec_quiet rec_base*}]
set_input_delay {*}$core -max 530 $record_inputs
set_input_delay {*}$core -min 0 $record_inputs

# completions, progress, events and retirement to the top
set result_outputs [get_ports {ready cpl_* prg_* retire ev_*}]
set_output_delay {*}$core -max 639 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# base updates back to the admission
set_output_delay {*}$core -max 639 [get_ports upd_*]
set_output_delay {*}$core -min 0 [get_ports upd_*]

# scan chains cross the top like any other partition port
set_input_delay {*}$core -max 530 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 639 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# asynchronous reset
set_input_delay 0 -clock clk [get_ports rst_n]
# rst_n is asserted at any time and released through the partition's own
# synchronizer, so it only has to reach the synchronizer and the port gates
# within one core cycle
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous assertion has no hold relation to the clock
set_false_path -hold -from [get_ports rst_n]
