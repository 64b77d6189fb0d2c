# units: ps, fF

# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# register port clock, asynchronous to clk
create_clock -name reg_clk -period 8000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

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

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# ingress, west edge
set ingress_inputs [get_ports {in_valid in_data*}]
set_input_delay {*}$core -max 450 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 500 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# completion, east edge
set completion_outputs [get_ports {cpl_valid cpl_data*}]
set_output_delay {*}$core -max 500 $completion_outputs
set_output_delay {*}$core -min 0 $completion_outputs
set_input_delay {*}$core -max 450 [get_ports cpl_ready]
set_input_delay {*}$core -min 0 [get_ports cpl_ready]

# progress, east edge
set progress_outputs [get_ports {prg_valid prg_data*}]
set_output_delay {*}$core -max 500 $progress_outputs
set_output_delay {*}$core -min 0 $progress_outputs

# register port, north edge: 40% of the reg_clk period both ways
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -max 3200 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -max 3200 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan ports, south edge: chain 36 holds the register bridge's reg_clk flops,
# the others clk flops; nothing drives or samples them in functional mode, so
# they keep the whole cycle for the wires from the south edge to the partitions
set core_scan_bits {}
for {set bit 0} {$bit < 36} {incr bit} { lappend core_scan_bits $bit }
set core_scan_inputs [get_ports [lmap bit $core_scan_bits { string cat scan_in\[ $bit \] }]]
set core_scan_outputs [get_ports [lmap bit $core_scan_bits { string cat scan_out\[ $bit \] }]]
set register_scan_input [get_ports {scan_in[36]}]
set register_scan_output [get_ports {scan_out[36]}]
set_input_delay {*}$core -max 200 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 200 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$register -max 200 $register_scan_input
set_input_delay {*}$register -min 0 $register_scan_input
set_output_delay {*}$register -max 200 $register_scan_output
set_output_delay {*}$register -min 0 $register_scan_output

# asynchronous resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
# rst_n and reg_rst_n are asserted at any time and released through a
# synchronizer in their own domain, so they only have to reach the
# synchronizers and the port gates within one core cycle
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# an asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clock crossings in the register bridge
# the request fields are held stable while the request level passes a
# two-flop synchronizer, so one core cycle bounds them; clock groups would
# drop that bound
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# the done level and the read data cross back the same way
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# the clocks are asynchronous, so the request side has no hold relation to the core
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# nor the core side to the register port
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
