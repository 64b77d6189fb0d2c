source flow/sou_admission-compact/setup.tcl

# release 1.2's outline, 18.576 by 161.46 um, so that the release drops into
# its place
set core_height 160.38
