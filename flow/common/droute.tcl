set corners {SS FF}
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/common/route.tcl
set_thread_count 8
load_stage groute
time_after_tree

# the guides again, from the placement that the global route stage judged
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $build/route.congestion.rpt
detailed_route -output_drc $build/route.drc.rpt -verbose 1
set first_markers [drt::detailed_route_num_drvs]
puts "route before repair: markers $first_markers"

# repair on extracted wires, with the shift paths in the hold repair
unset_case_analysis [get_ports scan_en]
set markers [repair_on_routes $hold_margin [extraction_rules] $build/route.drc.rpt]
set_case_analysis 0 [get_ports scan_en]
if {$markers} {
  write_def $build/route.failed.def
  error "detailed route: $markers markers left, see $build/route.drc.rpt"
}

# the DEF first: extraction drops the router's patches
write_def $build/route.def
extract_parasitics -ext_model_file [extraction_rules]
write_spef $build/route.spef
foreach corner $corners { read_spef -corner $corner $build/route.spef }
report_stage route [dict create drc $markers]
report_paths route
report_corners route
