source flow/sou_top-compact/setup.tcl

# the larger slices' trees put the partitions' registers 10 to 20 ps after
# the top's once the compact top's RVT buffers stood in front of their clock
# pins, which cost the skew budget between the admission and the top's own
# registers; the slices keep a faster LVT buffer and the admission none
set partition_clock_buffer BUFx6f_ASAP7_75t_L
set partition_clock_levels sou_slice
