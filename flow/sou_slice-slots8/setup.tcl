source flow/sou_slice-compact/setup.tcl

# eight register files and the wider slot state: the core height is the one
# at which two slice rows, the central channel and the admission and merge
# columns close a 2:1 top, and the width follows from the cells at 53%
set core_height 92.88
