Partitions: first routed pass
=============================

Both partitions were taken from synthesis to GDS with the routing stages added
to the flow: global route with repair on the global routes, detailed route
with repair on extracted wires, fill with filler cells only, the GDS merged by
KLayout, and the timing views written one corner a session. The figures below
are those of runs adm-4 and slc-3 of the run table, built from the RTL with
the kit-cell reset synchronizer bypass; the slice has 4,219 flops and 27,367
cells after synthesis. Runs adm-3 and slc-2, on the RTL before that change,
gave the same picture within 7 ps.

=====================  =========  =========  =========  =========
figure                 admission  admission  slice      slice
                       groute     final      groute     final
=====================  =========  =========  =========  =========
setup at SS (ps)       47.1       52.1       12.6       14.1
hold at FF (ps)        8.1        8.4        8.9        10.7
overflow (edges)       0          .          0          .
router markers         .          0          .          0
cell area (um2)        446.9      456.7      4301.7     4337.9
utilization (%)        57.7       58.0       58.1       58.4
=====================  =========  =========  =========  =========

Global routing ended with no overflow on either level. The slice's worst
setup on the global routes was -21.5 ps before repair and 12.6 ps after it,
so detailed routing went ahead. Detailed routing closed without a marker on
both levels.

The register files stayed on the register tree, so the clock pins needed no
separate handling: at SS their clocks arrive at 272 to 279 ps in the slice,
against 271 to 301 ps (mean 285) at its registers, and at 203 to 211 ps in the
admission, against 201 to 212 ps. Hold into the register files is met at FF
with the 50 ps that their view asks.

Sign-off (slack, electrical, clocks, placement, routing) passed on both
levels with the port buffers added:

===================  ==========  =======
figure (sign-off)    admission   slice
===================  ==========  =======
setup slack (ns)     0.080       0.027
hold slack (ns)      0.0084      0.0096
wire length (um)     42,420      299,720
===================  ==========  =======

Paths through the register files rest on their typical view only, derated
10%, and are estimates. Sign-off read setup 13 ps (slice) and 28 ps
(admission) better than the flow's final report, and hold within 1.1 ps of
it, so the flow's figures are the safe side. DRC, LVS, the supply grid, IR
drop and the netlist checks were not run with these groups.
