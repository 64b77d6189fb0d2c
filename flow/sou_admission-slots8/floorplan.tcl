source flow/sou_admission-compact/floorplan.tcl
