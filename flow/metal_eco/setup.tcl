# the top after the metal ECO, for the steps that read a signed layout (its
# abstract and timing views): the top's settings, the ECO's folder
source flow/sou_top/setup.tcl
set build build/metal_eco/sou_top
