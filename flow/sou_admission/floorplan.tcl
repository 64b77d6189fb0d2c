source flow/sou_admission/setup.tcl
load_netlist

# outline from the synthesized cells, scan flops counted, and the four register files
size_partition [expr {[starting_area $synchronizer_pattern] / $core_utilization}] $aspect_ratio $core_margin

define_tracks
swap_scan_flops scan_en $synchronizer_pattern

# register files along the south edge, away from the ports on the other three
place_macro_pairs [macro_names] $macro_edge $macro_halo 2.0

place_taps $macro_halo
# the rows between the register-file pairs carry the clock root and dropped
# 1.07% on a 5.4 um strap pitch, against the partition's 1% share
build_partition_grid 2.7

# ingress in bit order on the west edge, the record bus and the slices' returns
# on the east edge where the central channel starts
lassign [die_box] left bottom right top
set height [expr {$top - $bottom}]
set width [expr {$right - $left}]
place_pin_row [ordered_ports [dict get $pin_edges west]] west [expr {0.10 * $height}] [expr {0.90 * $height}] M4
place_pin_row [ordered_ports [dict get $pin_edges east]] east [expr {0.35 * $height}] [expr {0.95 * $height}] M4
place_pin_row [ordered_ports [dict get $pin_edges north]] north [expr {0.05 * $width}] [expr {0.95 * $width}] M3
place_pin_row [ordered_ports [dict get $pin_edges south]] south [expr {0.40 * $width}] [expr {0.60 * $width}] M3

report_stage floorplan
write_def $build/floorplan.def
