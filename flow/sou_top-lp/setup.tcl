source flow/sou_top-compact/setup.tcl

# the compact top's tree, which shares only the root buffer: on this release's
# partitions it reads 86.1 ps of skew at SS against 85.4 ps for the speed
# grade's trunk in LVT, so the trunk is not taken (an SLVT trunk would bring
# SLVT into a release that needs none)
