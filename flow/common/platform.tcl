set platform $::env(FLOW_HOME)/platforms/asap7

# a variant builds its level in folders of its own, named after both
# (build/sou_slice-compact), and reads the partitions of the same variant
set variant ""
if {[info exists ::env(FLOW_BLOCK)]} { regexp -- {-[a-z0-9]+$} $::env(FLOW_BLOCK) variant }

# the router's own procedures (count_route_markers, repair_on_routes,
# limit_top_repairs), from the tool's folder; the viewer needs none
if {[info exists ::env(FLOW_TOOL_PROCS)]} { source $::env(FLOW_TOOL_PROCS) }

# threshold voltages that repair may choose from; the speed grade adds SLVT
if {![info exists threshold_voltages]} { set threshold_voltages {RVT LVT} }

# fill for every threshold voltage in use, since each has its own implant
proc filler_cells {} {
  global threshold_voltages
  set cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  if {"SLVT" in $threshold_voltages} { lappend cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL }
  return $cells
}

# one corner, or several for the steps that repair hold
proc read_platform {corners} {
  global platform threshold_voltages

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  if {"SLVT" in $threshold_voltages} { read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef }
  read_lef $platform/lef/fakeregfile_128x64.lef

  if {[llength $corners] > 1} { define_corners {*}$corners }
  set library $platform/lib/NLDM
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $threshold_voltages {
      read_liberty {*}$scope $library/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty {*}$scope $library/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
      read_liberty {*}$scope $library/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty {*}$scope $library/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty {*}$scope $library/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # typical view only, derated in the constraints
    read_liberty {*}$scope $library/fakeregfile_128x64.lib
  }
}

# the routed partitions' abstracts, a Liberty view for each corner
proc read_partition_views {blocks corners} {
  global variant
  foreach block $blocks {
    read_lef build/$block$variant/views/$block.lef
    foreach corner $corners {
      set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
      read_liberty {*}$scope build/$block$variant/views/${block}_$corner.lib
    }
  }
}

proc set_layer_parasitics {} {
  global platform
  source $platform/setRC.tcl
}

# a variant with a clock of its own has constraints of its own
# (constraints/sou_slice-speed.func.sdc); the others share their level's
proc constraint_file {mode} {
  global block variant
  set own constraints/$block$variant.$mode.sdc
  if {[file exists $own]} { return $own }
  return constraints/$block.$mode.sdc
}

# a constraint that matches nothing stops the flow
proc read_constraints {} {
  with_output_to_variable messages { read_sdc [constraint_file func] }
  puts -nonewline $messages
  if {[regexp {not found} $messages]} { error "constraints: a name matches nothing" }
}

proc load_netlist {} {
  global block build
  read_verilog $build/synth.v
  link_design $block
  read_constraints
  limit_repairs_over_partitions
}

proc load_stage {stage} {
  global block build signal_layers
  read_def $build/$stage.def
  keep_spare_cells
  read_constraints
  set_routing_layers -signal $signal_layers
  set_layer_parasitics
  limit_repairs_over_partitions
}

# a level that holds partitions buffers no net against crosstalk into or over
# them: at the top that filled the channels with repeaters
proc limit_repairs_over_partitions {} {
  global partitions
  if {[info exists partitions] && [llength $partitions]} { limit_top_repairs }
}

# the flow keeps the cell choice of synthesis: DFFHQNx1 as the only new flop,
# and no small xp cells, which crowd the pins
proc restrict_cells {} {
  set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFL* DHL* DLL* DFFASRHQNx1_* SDF* ICG*
  }
}
