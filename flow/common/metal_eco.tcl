source flow/common/route.tcl
source flow/common/eco.tcl

# a functional change on the routed and signed base: the edit list connects
# and disconnects pins of spare and existing cells and nothing else, so the
# base layers stay as they are; only the nets that it touches lose their
# wires and are routed again
set out $::env(METAL_ECO_OUT)
set edits $::env(METAL_ECO_EDITS)
file mkdir $out
foreach kind {def v spef rpt} { file delete $out/eco.$kind }

read_def $build/eco.def
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_parasitics
define_modes
read_scene_parasitics [corner_files $build/eco.spef]
read_mode_constraints
set start_cells [cell_snapshot]
set start_nets [net_snapshot]

# a pin leaves its net, which is kept, and joins the named one; only the
# edit's own nets (eco_*) may be new
proc eco_connect {name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "metal eco: no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal eco: $name has no pin $pin" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} { error "metal eco: no net $net_name" }
    set net [odb::dbNet_create $block $net_name]
  }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

route_globally $out/eco.congestion.rpt
global_route -start_incremental
source $edits
set changes [cell_changes $start_cells]
dict for {kind entries} $changes {
  if {[llength $entries]} { error "metal eco: the edits have $kind cells: [lrange $entries 0 4]" }
}
set nets [touched_nets $start_nets $changes]

# a net that lost a pin loses its wires, which would otherwise end on a pin
# of another net; a net that only gained pins keeps them, and the router
# adds the branch; new wires stay on the layers that the ECO may change
set now [net_snapshot]
set cleared {}
foreach name $nets {
  if {![dict exists $start_nets $name]} continue
  foreach pin [dict get $start_nets $name] {
    if {$pin ni [dict get $now $name]} { lappend cleared $name; break }
  }
}
remove_wires $cleared
limit_net_layers $nets $eco_layers
file delete $out/eco.congestion.rpt
global_route -end_incremental -congestion_report_file $out/eco.congestion.rpt
set overflow [overflow_count $out/eco.congestion.rpt]
detailed_route -output_drc $out/eco.drc.rpt -verbose 1 -bridge_antennas
set markers [count_route_markers $out/eco.drc.rpt]
set changes [cell_changes $start_cells]

# the DEF first: extraction drops the router's patches
write_def $out/eco.def
write_verilog -remove_cells {FILLER*} $out/eco.v
extract_parasitics -ext_model_file [extraction_rules]
write_spef $out/eco.spef
read_scene_parasitics [corner_files $out/eco.spef]
set lines [concat [slack_lines after [mode_slacks]] [list "nets_rerouted [llength $nets]" "overflow $overflow" "drc $markers"]]
foreach net $nets { lappend lines "  rerouted $net[expr {$net in $cleared ? {, wires cleared} : {}}]" }
foreach line $lines { puts "metal eco: $line" }
write_eco_report $out/eco.rpt $lines $changes
dict for {kind entries} $changes {
  if {[llength $entries]} { error "metal eco: routing $kind cells: [lrange $entries 0 4]" }
}
if {$overflow} { error "metal eco: $overflow gcell edges overflow, see $out/eco.congestion.rpt" }
if {$markers} { error "metal eco: $markers markers left, see $out/eco.drc.rpt" }
