source flow/sou_top-compact/setup.tcl
