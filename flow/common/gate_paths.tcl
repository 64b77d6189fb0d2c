set corners $::env(FLOW_CORNER)
source flow/$::env(FLOW_BLOCK)/setup.tcl
set stage $::env(FLOW_STAGE)
load_stage $stage
# ideal clocks until the tree is built
if {$stage ni {floorplan place}} { set_propagated_clock [all_clocks] }
if {[file exists $build/$stage.spef]} { read_spef $build/$stage.spef }

# the register files' port clock gates: the enable's setup and hold slack at
# the gate, and the clock's arrival at the gate and at the macro pin behind it
set gates {}
set block_db [ord::get_db_block]
set units [$block_db getDefUnits]
foreach inst [$block_db getInsts] {
  if {[regexp {u_(read|write)_gate\.u_icg$} [$inst getName]]} { lappend gates [$inst getName] }
}
if {![llength $gates]} { error "gate paths: no port clock gate in $block" }

set out [open $build/$stage.gates.$corners.rpt w]
puts $out "port clock gates of $block$variant at $stage, corner $corners"
puts $out [format "%-52s %9s %9s %9s %9s %9s %9s" gate setup_ps hold_ps clk_ps macro_ps delay_ps apart_um]
set worst_setup ""
set worst_hold ""
set worst_apart ""
foreach name [lsort -dictionary $gates] {
  set cell [get_cells [string map {[ \\[ ] \\]} $name]]
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  set clock [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set setup [get_property $enable slack_max]
  set hold [get_property $enable slack_min]
  regexp {^(.*)\.u_(read|write)_gate\.u_icg$} $name -> wrapper port
  set macro [get_cells -quiet [string map {[ \\[ ] \\]} $wrapper.u_macro]]
  set macro_pin [get_pins -quiet -of_objects $macro -filter "lib_pin_name == [string index $port 0]clk"]
  if {$macro_pin eq ""} { error "gate paths: no macro clock pin behind $name" }
  # distance from the gate's origin to the centre of the macro's clock pin
  set gate_inst [$block_db findInst $name]
  set macro_inst [$block_db findInst $wrapper.u_macro]
  set pin_box [[$macro_inst findITerm [string index $port 0]clk] getBBox]
  lassign [$gate_inst getLocation] gate_x gate_y
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  set apart [expr {(abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / $units}]
  set at_gate [get_property $clock arrival_max_rise]
  set at_macro [get_property $macro_pin arrival_max_rise]
  puts $out [format "%-52s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" [string map {\\ ""} $name] $setup $hold $at_gate $at_macro \
    [expr {$at_macro - $at_gate}] $apart]
  if {$worst_apart eq "" || $apart > $worst_apart} { set worst_apart $apart }
  if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
  if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
}
puts $out [format "gates %d, worst enable setup slack %.1f ps, worst enable hold slack %.1f ps, farthest from its macro pin %.1f um" \
  [llength $gates] $worst_setup $worst_hold $worst_apart]
close $out
puts "gate paths: [llength $gates] gates, setup [format %.1f $worst_setup] ps, hold [format %.1f $worst_hold] ps"
