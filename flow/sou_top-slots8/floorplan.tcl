source flow/sou_top-compact/floorplan.tcl
