source flow/sou_admission-lp/floorplan.tcl
