source flow/$::env(FLOW_BLOCK)/setup.tcl
load_netlist

# outline: the core width is fixed by the top's west column, its height by the
# synthesized cells, scan flops counted, and the four register files, unless
# the setup keeps an earlier release's outline
set row_pair 0.54
set site 0.054
if {![info exists core_height]} {
  set area [expr {[starting_area $synchronizer_pattern] / $core_utilization}]
  set core_height [expr {$row_pair * ceil($area / $core_width / $row_pair)}]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
define_tracks
swap_scan_flops scan_en $synchronizer_pattern

# register files in one column, evenly spaced over the height, mirrored so
# that their pins face east; the 1.62 um beside the core's west edge lets the
# ingress wires climb from their M4 pins over the macros, and every macro
# gets room for the hold buffers of its inputs in front of its pins
set block [ord::get_db_block]
set units [$block getDefUnits]
lassign [core_box] left bottom right top
set macros [macro_names]
set master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr {double([$master getWidth]) / $units}]
set macro_height [expr {double([$master getHeight]) / $units}]
set macro_x [expr {$left + 1.62}]
set slot [expr {($top - $bottom) / [llength $macros]}]
set index 0
foreach name $macros {
  set y [expr {$bottom + 0.27 * round(($index * $slot + ($slot - $macro_height) / 2) / 0.27)}]
  place_macro -macro_name $name -location [list $macro_x $y] -orientation MY
  keep_pins_on_m4 $name
  set room_left [expr {$macro_x + $macro_width + $macro_halo + 0.5}]
  create_blockage -region [list $room_left $y [expr {$room_left + 2.0}] [expr {$y + $macro_height}]] -max_density 50
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

place_taps $macro_halo
# the rows beside the register files carry the clock and the logic, so the
# straps keep the tighter pitch of release 1.1
build_partition_grid 2.7

# ingress in bit order on the west edge, the records, updates and install
# commands on the east edge around the central channel, which the top's
# floorplan puts at the strip's middle
lassign [die_box] left bottom right top
set height [expr {$top - $bottom}]
set width [expr {$right - $left}]
place_pin_row [ordered_ports [dict get $pin_edges west]] west [expr {0.10 * $height}] [expr {0.90 * $height}] M4
place_pin_row [ordered_ports [dict get $pin_edges east]] east [expr {0.20 * $height}] [expr {0.80 * $height}] M4
place_pin_row [ordered_ports [dict get $pin_edges south]] south [expr {0.10 * $width}] [expr {0.90 * $width}] M3

report_stage floorplan
write_def $build/floorplan.def
