source flow/sou_slice-compact/setup.tcl

# release 1.2's outline, 139.536 by 76.14 um, so that the release drops into
# its place; the twelve port clock gates and the buffers of their enables
# start the core at 53.6% in place of 53.5%
set core_width 138.456
