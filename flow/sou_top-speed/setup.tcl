# the speed grade may use SLVT, within a quarter of the cells
set threshold_voltages {RVT LVT SLVT}
source flow/sou_top-compact/setup.tcl

# power grid: M8 and M9 straps every 8.64 um instead of 10.8 um, a quarter
# more metal on both layers and a quarter more supply pins, since the straps
# are already at their widest and the register files draw 10% more at 1.1 GHz
set top_strap_pitch 8.64
