Top: channels and repair buffers at global route
================================================

The first global route of the top (run top-2) had 874 overflowing gcell
edges before repair, and the repair on the global routes then added 14,721
buffers to 12,642 of the 7,560 nets of the top, which left 13,373 edges over
and setup at -891 ps. The run was stopped there.

Before repair, nearly all of the overflow lay in the 2.16 um channel between
the admission column and the slices (x from 60 to 80 um), along its whole
height, as horizontal congestion at gcells that the partition edges leave
almost no capacity in::

   violation type: Horizontal congestion
   	comment: capacity:0 usage:24 congestion:24
   	bbox = (67.2600, 108.3000) - (67.8300, 108.8700) on Layer -

That channel carries the record bus (100 nets to four slices), the base
updates from the slices (128), the events for the counters and the commands
between the bridge and the admission, and the admission's east pins span 29 um
against the 11 um of the central channel. The central channel itself had no
overflow. Most of the repair buffers answered no limit of the specification:
the router's repair treats every net into or over a partition as exposed to
crosstalk from the partition's wires below, and sharpens its edges.

Three changes followed, none of them a blanket setting:

- The west channel is 8.64 um (``west_channel``), which gives about 550
  vertical tracks on M3, M5 and M7. The central channel went from 10.8 to
  11.88 um, the die margin from 2.16 to 4.32 um to keep the 2:1 outline and a
  merge strip over 10 um. All channels stay within the specification's 12 um.
- Repairs at the top no longer buffer against crosstalk over partitions
  (``limit_top_repairs`` in ``tools/layout.tcl``).
- Run top-3 then had one gcell edge over by one track at the mouth of the
  central channel into the merge strip (x = 346.6 um, y = 85.5 um), where the
  results of all four slices turn north and south. The channel east of the
  slices is now 4.32 um (``east_channel``).

================================  ==========  ==========  ==========
figure (global route)             top-2       top-3       top-4
================================  ==========  ==========  ==========
overflow before repair (edges)    874         1           0
overflow after repair (edges)     13,373      1           0
setup at SS after repair (ps)     -891.3      74.1        55.0
hold at FF after repair (ps)      -229.8      9.3         8.3
top cell area (um2)               2,063.4     893.4       902.5
die (um)                          354 x 177   367 x 184   367 x 184
================================  ==========  ==========  ==========

Run top-4 routed without a marker; see the record of the top's first route.
