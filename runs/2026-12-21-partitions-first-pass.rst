Partitions: first routed pass
=============================

Both partitions were taken from synthesis to GDS with the routing stages added
to the flow: global route with repair on the global routes, detailed route
with repair on extracted wires (``repair_routed_timing``), fill with filler
cells only, the GDS merged by KLayout, and the timing views written one corner
a session. The slice used the RTL of the commit that cut its flops to 4,215.

=====================  =========  =========  =========  =========
figure                 admission  admission  slice      slice
                       groute     final      groute     final
=====================  =========  =========  =========  =========
setup at SS (ps)       46.5       47.1       17.1       7.3
hold at FF (ps)        8.4        8.6        8.8        8.6
overflow (edges)       0          .          0          .
router markers         .          0          .          0
cell area (um2)        438.4      457.8      4271.9     4324.7
utilization (%)        57.4       58.0       57.8       58.3
=====================  =========  =========  =========  =========

Global routing ended with no overflow on either level, and the slice's worst
setup was then 17 ps after repair (-11.5 ps before it), so detailed routing
went ahead. The slice's tightest area at global route was well under what the
router can fill, and detailed routing closed without a marker in both runs.

Sign-off (slack, electrical, clocks, placement, routing) passed on both
levels with the port buffers added:

===================  ==========  ======
figure (sign-off)    admission   slice
===================  ==========  ======
setup slack (ns)     0.061       0.018
hold slack (ns)      0.0075      0.0080
wire length (um)     43,539      316,010
===================  ==========  ======

Paths through the register files rest on their typical view only, derated
10%, and are estimates. The flow's own final figures differ from sign-off's by
up to 11 ps in setup and 1 ps in hold. DRC, LVS, the supply grid, IR drop and
the netlist checks were not run.
