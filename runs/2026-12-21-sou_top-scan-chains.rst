Top: a scan link across the die
===============================

The first placement of the top (run top-1) missed setup by 329 ps on one path
in functional mode, a scan link::

   Startpoint: u_merge.slices_ready$_DFF_P_
   Endpoint: u_regs.count_q[0][27]$_DFF_P_
     1   57.1  435.1  341.1  892.1 ^ load_slew2981/Y (BUFx2_ASAP7_75t_R)
                891.1  267.8 1159.9 ^ u_regs.count_q[0][27]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                            -329.1   slack (VIOLATED)

The top's clk registers sit in two regions at opposite ends of the die: the
register bridge and counters above the admission, and the merge and completion
FIFO in the east strip. The stitching cut them into two chains by x, and since
the regions hold 488 and 861 registers, the boundary fell inside the merge
strip and one chain joined both regions. Its link ran 300 um with no row to
buffer it in over the partitions, and the SI pin of the scan flop keeps its
setup check in functional mode.

The stitching now takes name patterns for a chain, and the top's two clk
chains take the registers of one region each (``scan_chains`` in
``flow/sou_top/setup.tcl``).

=====================  ===============  ===============
figure (placement)     top-1            top-2
=====================  ===============  ===============
setup at SS (ps)       -329.1           93.0
max slew misses        6                1
chain lengths          675, 674, 75     488, 861, 75
=====================  ===============  ===============

The one slew miss left is on the chain's first link from its south-edge port
into the merge strip, and was mended by the later repairs.
