set platform $::env(FLOW_HOME)/platforms/asap7

proc read_platform {corner} {
  global platform

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/fakeregfile_128x64.lef

  set library $platform/lib/NLDM
  foreach vt {RVT LVT} {
    read_liberty $library/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $library/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # typical view only, derated in the constraints
  read_liberty $library/fakeregfile_128x64.lib
}

proc read_partition_views {blocks} {
  foreach block $blocks {
    read_lef build/$block/$block.lef
    read_liberty build/$block/$block.lib
  }
}

proc set_layer_parasitics {} {
  global platform
  source $platform/setRC.tcl
}

proc load_netlist {} {
  global block build
  read_verilog $build/synth.v
  link_design $block
  read_sdc constraints/$block.func.sdc
}

proc load_stage {stage} {
  global block build signal_layers
  read_def $build/$stage.def
  read_sdc constraints/$block.func.sdc
  set_routing_layers -signal $signal_layers
  set_layer_parasitics
}

# the flow keeps the cell choice of synthesis: DFFHQNx1 as the only new flop,
# and no small xp cells, which crowd the pins
proc restrict_cells {} {
  set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFL* DHL* DLL* DFFASRHQNx1_* SDF* ICG*
  }
}
