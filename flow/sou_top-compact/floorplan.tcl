source flow/$::env(FLOW_BLOCK)/setup.tcl
load_netlist

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set units [[ord::get_db_block] getDefUnits]
  list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]
}
lassign [master_size sou_slice] slice_width slice_height
lassign [master_size sou_admission] admission_width admission_height

# outline: two slice rows around the central channel set the height
set grid 2.16
set height [expr {$grid * ceil((2 * $slice_height + $central_channel + 2 * $die_margin) / $grid)}]
set width [expr {$grid * round($height / $aspect_ratio / $grid)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $die_margin $die_margin [expr {$width - $die_margin}] [expr {$height - $die_margin}]]
define_tracks

# partitions: the admission strip on the west edge, centred on the central
# channel, the slices in two rows that face the channel, the north row R0 and
# the south row mirrored about the x axis, and the merge strip east of them
set channel_bottom [expr {$height / 2 - $central_channel / 2}]
set channel_top [expr {$height / 2 + $central_channel / 2}]
set west_column [expr {$die_margin + $admission_width + $west_channel}]
set east_column [expr {$west_column + $slice_width + $partition_gap}]
set merge_left [expr {$east_column + $slice_width + $east_channel}]
set merge_strip [expr {$width - $die_margin - $merge_left}]
if {$merge_strip < 10.0} { error "floorplan: the merge strip east of the slices is $merge_strip um" }
set admission_y [expr {0.27 * round(($height - $admission_height) / 2 / 0.27)}]
if {$admission_y < $die_margin} { error "floorplan: the admission strip is taller than the core" }

place_macro -macro_name u_admission -location [list $die_margin $admission_y] -orientation R0
place_macro -macro_name u_slice0 -location [list $west_column $channel_top] -orientation R0
place_macro -macro_name u_slice1 -location [list $east_column $channel_top] -orientation R0
place_macro -macro_name u_slice2 -location [list $west_column [expr {$channel_bottom - $slice_height}]] -orientation MX
place_macro -macro_name u_slice3 -location [list $east_column [expr {$channel_bottom - $slice_height}]] -orientation MX
foreach name {u_admission u_slice0 u_slice1 u_slice2 u_slice3} {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

swap_scan_flops scan_en $synchronizer_pattern

# the top's own logic in the merge strip: the register bridge and register
# block at its north end under the register port, the merge and FIFO below
set split [expr {0.27 * round($merge_top * $height / 0.27)}]
set bridge_box [list $merge_left [expr {$split + $partition_gap}] [expr {$width - $die_margin}] [expr {$height - $die_margin}]]
set merge_box [list $merge_left $die_margin [expr {$width - $die_margin}] $split]
confine bridge [dict get $regions bridge] $bridge_box
confine merge [dict get $regions merge] $merge_box
place_taps $partition_halo
build_top_grid {sou_slice sou_admission}

# ingress beside the admission's west edge in bit order, completions and
# progress on the east edge beside the merge, the register port above the
# register block, clocks and test in the middle of the south edge
place_pin_row [ordered_ports [dict get $pin_edges west]] west \
  [expr {$admission_y + 0.1 * $admission_height}] [expr {$admission_y + 0.9 * $admission_height}] M4
place_pin_row [ordered_ports [dict get $pin_edges east]] east [expr {0.15 * $height}] [expr {0.55 * $height}] M4
place_pin_row [ordered_ports [dict get $pin_edges north]] north [expr {$merge_left - $east_channel}] [expr {$width - $die_margin}] M5
place_pin_row [ordered_ports [dict get $pin_edges south]] south [expr {0.25 * $width}] [expr {0.75 * $width}] M5

report_stage floorplan
write_def $build/floorplan.def
