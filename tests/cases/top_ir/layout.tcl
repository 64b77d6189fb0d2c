source flow/common/platform.tcl
source flow/common/power.tcl
set case tests/cases/top_ir
set signal_layers M2-M7

read_platform TT
read_lef $case/ir_block.lef
read_liberty $case/ir_block_TT.lib
read_verilog $case/ir_top.v
link_design ir_top

initialize_floorplan -site asap7sc7p5t -die_area {0 0 86.4 43.2} -core_area {2.16 2.16 84.24 41.04}
define_tracks

# one block upright and one mirrored, as the slice rows are
place_macro -macro_name u_north -location {10.8 23.76} -orientation R0
place_macro -macro_name u_south -location {45.36 8.64} -orientation MX
foreach name {u_north u_south} { [[ord::get_db_block] findInst $name] setPlacementStatus FIRM }
place_taps 1.08

set units [[ord::get_db_block] getDefUnits]
foreach {name x y} {held_reg 4.32 4.32 out_buffer 8.64 4.32} {
  set instance [[ord::get_db_block] findInst $name]
  $instance setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $instance setPlacementStatus PLACED
}
detailed_placement
build_top_grid {ir_block}
write_def $::env(TOP_IR_CASE_DEF)
