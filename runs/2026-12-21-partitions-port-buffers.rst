Partitions: ports without a buffer
==================================

The sign-off layout groups of the routed admission (run adm-2) passed
placement, routing, slack and clocks, and failed one item of electrical::

   fail port_buffers: 9 ports meet logic with no buffer or pad between:
   cr_count[0], cr_count[1], in_ready, scan_out[0], slices_ready and 4 more

The placement stage had no port buffering of its own. Most ports had a buffer
only because repairs had put one there, and the rest met a gate or a flop
directly. The placement script now runs ``buffer_ports`` right after the scan
chains are stitched, so that the scan ports are buffered too, and both
partitions were run again from placement (adm-3, slc-2).

==========================  ======  ======  ======
figure (sign-off)           adm-2   adm-3   slc-2
==========================  ======  ======  ======
port_buffers                fail    pass    pass
setup slack (ps)            77.9    61.4    17.9
hold slack (ps)             8.7     7.5     8.0
cell area (um2)             446.6   457.8   4361.6
==========================  ======  ======  ======

Sign-off ran with ``--only slack,electrical,clocks,placement,routing``. DRC,
LVS, the grid, IR drop and the other groups were not run on these layouts.
