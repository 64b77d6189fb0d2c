# units: ps, fF

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports in]
set_load 5 [get_ports out]

set_input_delay -clock clk -max 450 [get_ports in]
set_input_delay -clock clk -min 100 [get_ports in]
set_output_delay -clock clk -max 500 [get_ports out]
set_output_delay -clock clk -min 0 [get_ports out]
