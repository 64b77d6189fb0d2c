# the speed grade may use SLVT, within a quarter of the cells
set threshold_voltages {RVT LVT SLVT}
source flow/sou_admission-compact/setup.tcl
