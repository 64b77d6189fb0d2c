Partitions: first routed pass
=============================

Both partitions were taken from synthesis to GDS with the routing stages added
to the flow: global route with repair on the global routes, detailed route
with repair on extracted wires, fill with filler
cells only, the GDS merged by KLayout, and the timing views written one corner
a session. The slice was built from the RTL with 4,219 flops (27,367 cells
after synthesis).

=====================  =========  =========  =========  =========
figure                 admission  admission  slice      slice
                       groute     final      groute     final
=====================  =========  =========  =========  =========
setup at SS (ps)       41.2       47.1       11.7       7.3
hold at FF (ps)        8.4        8.6        8.8        8.6
overflow (edges)       0          .          0          .
router markers         .          0          .          0
cell area (um2)        449.3      457.8      4361.1     4361.6
utilization (%)        57.8       58.1       58.5       58.5
=====================  =========  =========  =========  =========

These are runs adm-3 and slc-2 of the run table. Global routing ended with no
overflow on either level. The slice's worst setup on the global routes was
-21.5 ps before repair and 11.7 ps after it, so detailed routing went ahead.
Detailed routing closed without a marker on both levels, and the slice lost
4 ps more once all wires were extracted exactly.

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
