set corners {SS FF}
source flow/sou_top/setup.tcl

# the ECO's nets are routed on M2 to M4 alone, so that M5 and above keep the
# base's wires apart from those that a changed net gives up
set eco_layers M2-M4
source flow/common/metal_eco.tcl
