source flow/sou_slice-compact/floorplan.tcl
