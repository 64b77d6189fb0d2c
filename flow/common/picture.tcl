source flow/common/platform.tcl
set block $::env(FLOW_BLOCK)
set build build/$block

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach view [glob -nocomplain build/*/*.lef] {
  if {[file rootname [file tail $view]] ne $block} { read_lef $view }
}
read_def $build/place.def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Layers/M7" visible true
save_image -resolution 0.1 $build/place.png
