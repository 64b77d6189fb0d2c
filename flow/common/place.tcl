source flow/$::env(FLOW_BLOCK)/setup.tcl
load_stage floorplan

global_placement -timing_driven -routability_driven -density $place_density

# spare cells beside the placed logic, legalized with it below
insert_spare_cells $spare_pitch $spare_halo

# scan chains by location
stitch_scan_chains $scan_chains 1000 5.0 $build/scan_chains.txt

# a buffer at every switching port, the scan ports included, so that no port
# meets logic directly
buffer_ports

# scan_en is held by case analysis in the functional constraints, so its net
# is buffered only on request
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
improve_placement
check_placement
require_supplies

estimate_parasitics -placement
require_constrained
report_stage place
report_paths place
write_def $build/place.def
