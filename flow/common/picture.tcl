source flow/common/platform.tcl
regexp {^[a-z_]+} $::env(FLOW_BLOCK) block
set build build/$::env(FLOW_BLOCK)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach view [glob -nocomplain build/*$variant/views/*.lef] {
  set name [file rootname [file tail $view]]
  if {$name ne $block && [file tail [file dirname [file dirname $view]]] eq "$name$variant"} { read_lef $view }
}
read_def $build/$::env(FLOW_STAGE).def

# cells, macros, pins and signal wires, without the supply grid, about 800
# pixels wide with the margin
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDefUnits]
save_image -resolution [expr {double([$die dx]) / $units / 760.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $::env(FLOW_PICTURE)
