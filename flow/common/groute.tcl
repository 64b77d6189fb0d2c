set corners {SS FF}
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/common/route.tcl
set_thread_count 8
load_stage clock
time_after_tree

set_routing_layers -signal $signal_layers -clock $clock_layers
set first_overflow [route_globally $build/groute.congestion.rpt]
estimate_parasitics -global_routing
puts "groute before repair: overflow $first_overflow setup [format %.1f [sta::worst_slack -max]] hold [format %.1f [sta::worst_slack -min]]"

# repair on the global routes, then route again what the repair moved
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold $hold_margin
detailed_placement
check_placement
file delete $build/groute.congestion.rpt
global_route -end_incremental -congestion_report_file $build/groute.congestion.rpt
set overflow [overflow_count $build/groute.congestion.rpt]
estimate_parasitics -global_routing

report_stage groute [dict create overflow $overflow]
report_paths groute
report_corners groute
write_def $build/groute.def
if {$overflow} { error "global route: $overflow gcell edges overflow, see $build/groute.congestion.rpt" }
