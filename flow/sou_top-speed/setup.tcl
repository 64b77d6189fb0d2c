# the speed grade may use SLVT, within a quarter of the cells
set threshold_voltages {RVT LVT SLVT}
source flow/sou_top-compact/setup.tcl

# power grid: M8 and M9 straps every 8.64 um instead of 10.8 um, a quarter
# more metal on both layers and a quarter more supply pins, since the straps
# are already at their widest and the register files draw 10% more at 1.1 GHz
set top_strap_pitch 8.64

# clock: a shared trunk placed by hand down to each column of slices, the
# admission and the top's own tree, in place of the compact top's buffers in
# front of the partitions' clock pins; the trunk's buffers are SLVT, which
# brought the admission's far clock pin 37 ps earlier at SS and in line with
# the slices, and a group that arrives early is evened out by a higher
# threshold voltage on its tap or by delay cells in front of it
set clock_trunk {BUFx12f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
unset partition_clock_buffer

# the top's own tree had the widest spread of any group behind the trunk
# (30 ps of mid arrival at SS against 23 ps in a slice), and it set the worst
# pair of the skew between partitions
set clock_max_skew 20
