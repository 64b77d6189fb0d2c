source flow/$::env(FLOW_BLOCK)/setup.tcl
set stage $::env(FLOW_STAGE)
set out $::env(FLOW_OUT)
load_stage $stage
set_propagated_clock [all_clocks]

# the estimator leaves out nets that the constraints hold constant, so the
# test inputs are released for the estimate; tie cells stay constant
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# netlist and wire estimates of a level before detailed routing, so that the
# checks that read a routed level's netlist and SPEF can run on it
file mkdir $out
estimate_parasitics -placement -spef_file $out/$stage.spef
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*} $out/$stage.v
