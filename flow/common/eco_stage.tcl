source flow/common/route.tcl
source flow/common/eco.tcl
file delete $build/eco.def $build/eco.v $build/eco.spef $build/eco.rpt

# the routed layout with both modes and its extracted wires
read_def $build/final.def
keep_spare_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_parasitics
limit_repairs_over_partitions
define_modes
lassign [layout_parasitics] parasitics spef
read_scene_parasitics $spef
read_mode_constraints
set before [mode_slacks]
set lines [list "parasitics $parasitics" {*}[slack_lines before $before]]
foreach line $lines { puts "eco: $line" }

if {![failing_endpoints $before]} {
  keep_final_layout
  lappend lines "result no endpoint fails, eco.def is final.def unchanged"
  puts "eco: no endpoint fails, so eco.def is a copy of final.def and the layout is unchanged"
  report_stage eco
  write_eco_report $build/eco.rpt $lines [dict create added {} resized {} moved {} removed {}]
} else {
  lappend lines {*}[flow_extraction_lines $spef]
  set start_cells [cell_snapshot]
  set start_nets [net_snapshot]

  # repair against the global routes of the layout as it stands; sizing and
  # buffering only, so the logic keeps its form
  remove_fillers
  route_globally $build/eco.congestion.rpt
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin
  place_changed_cells $start_cells

  # the wires of every touched net go, and only those nets are routed again
  set changes [cell_changes $start_cells]
  set nets [touched_nets $start_nets $changes]
  remove_wires $nets
  file delete $build/eco.congestion.rpt
  global_route -end_incremental -congestion_report_file $build/eco.congestion.rpt
  set overflow [overflow_count $build/eco.congestion.rpt]
  detailed_route -output_drc $build/eco.drc.rpt -verbose 1

  # fill and supplies as in the final stage
  filler_placement [filler_cells]
  connect_supplies
  check_placement
  require_supplies
  set markers [count_route_markers $build/eco.drc.rpt]

  # the DEF first: extraction drops the router's patches
  write_def $build/eco.def
  write_verilog -remove_cells {FILLER*} $build/eco.v
  extract_parasitics -ext_model_file [extraction_rules]
  write_spef $build/eco.spef
  read_scene_parasitics [corner_files $build/eco.spef]
  set after [concat [slack_lines after [mode_slacks]] [list "nets_rerouted [llength $nets]" "overflow $overflow" "drc $markers"]]
  foreach line $after { puts "eco: $line" }
  lappend lines {*}$after
  report_stage eco [dict create drc $markers]
  write_eco_report $build/eco.rpt $lines $changes
  if {$markers} { error "eco: $markers markers left, see $build/eco.drc.rpt" }
}
