set corners $::env(FLOW_CORNER)
source flow/$::env(FLOW_BLOCK)/setup.tcl
read_def $build/eco.def
set_layer_parasitics

# the constraints without the port drivers: the timing model would otherwise
# count the clock port's driving cell into every arc, and the top brings its
# own drivers
file mkdir $build/views
set source [open [constraint_file func]]
set copy [open $build/views/$block.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $build/views/$block.sdc
set_propagated_clock [all_clocks]
read_spef $build/eco.spef

write_timing_model -library_name ${block}_$corners -cell_name $block $build/views/${block}_$corners.lib
if {$corners eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$block.lef
}
