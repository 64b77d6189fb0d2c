set threshold_voltages {RVT LVT SLVT}
source tests/cases/floorplan_case-compact.setup.tcl
