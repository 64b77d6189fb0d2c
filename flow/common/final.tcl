set corners {SS FF}
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/common/route.tcl
set_thread_count 8
load_stage route
time_after_tree

# every gap of every row filled; the partial blockages that kept room for
# hold buffers go first, since fill skips them and their rows would keep
# n-wells that reach no tap; decap cells are left out, since they can break
# spacing to the wires already there
foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }
filler_placement [filler_cells]
connect_supplies
check_placement
require_supplies
set markers [count_route_markers $build/final.drc.rpt]

# the DEF first: extraction drops the router's patches
write_def $build/final.def
write_verilog -remove_cells {FILLER*} $build/final.v
extract_parasitics -ext_model_file [extraction_rules]
write_spef $build/final.spef
foreach corner $corners { read_spef -corner $corner $build/final.spef }

report_stage final [dict create drc $markers]
report_paths final
report_corners final
report_clock_skew > $build/final.skew.rpt
