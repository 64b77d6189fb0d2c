source flow/sou_admission-lp/setup.tcl

# release 1.4's hardened strip placed again: the same netlist in the same
# 18.576 by 161.46 um outline, its pins toward the slices at mid-height
