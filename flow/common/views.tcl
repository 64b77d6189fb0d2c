source flow/$::env(FLOW_BLOCK)/setup.tcl
load_stage place

# placed views let the top start before the partition is routed
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $build/$block.lef
write_timing_model -library_name $block -cell_name $block $build/$block.lib
