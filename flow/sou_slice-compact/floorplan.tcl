source flow/$::env(FLOW_BLOCK)/setup.tcl
load_netlist

# outline: the core height is fixed by the top's rows, its width by the
# synthesized cells, scan flops counted, and the six register files, unless
# the setup keeps an earlier release's outline
set row_pair 0.54
set site 0.054
if {![info exists core_width]} {
  set area [expr {[starting_area $synchronizer_pattern] / $core_utilization}]
  set core_width [expr {$site * ceil($area / $core_height / $site)}]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
define_tracks
swap_scan_flops scan_en $synchronizer_pattern

# register files along the north edge, away from the ports, with their pin
# edges facing the channels that lead south into the datapath
place_macro_pairs [macro_names] $macro_edge $macro_halo 2.0

place_taps $macro_halo
build_partition_grid

lassign [die_box] left bottom right top
set width [expr {$right - $left}]
place_pin_row [ordered_ports [dict get $pin_edges south]] south [expr {0.03 * $width}] [expr {0.97 * $width}] M3

report_stage floorplan
write_def $build/floorplan.def
