Admission: router markers at the register-file pin edges
=========================================================

The first detailed route of the admission (run adm-1) ended with 317 markers
after seven rounds, and the repair on extracted wires did not start on a route
that far from clean. All of them lay on M4 along the pin edge of one register
file placed FN (``g_macro[1].u_map.u_macro``, edge at x = 57.23 um), between
the supply bars and the wires at the pins, as in this entry of the router's
report::

   violation type: Corner Spacing
   	srcs: net:VDD net:_0783_
   	bbox = (57.1820, 1.4640) - (57.2050, 1.4880) on Layer M4

The register file's signal pins are 24 nm stubs on its edge, and its M4 supply
bars stop 24 nm inside them. The router reached several pins of one net (the
write masks drive 32 pins each) with an M5 wire running along the edge and
dropped a VIA45 onto each pin. The via's M4 enclosure reaches 23 nm to either
side of the cut, so it came within the end-of-line and corner spacing of the
bar ends. Moving the macros onto a track grid (run not kept) only moved the
markers to the other FN macro (183 of them, at x = 26.64 um), so the fault was
the access, not the grid.

The floorplan now puts an M5 and V4 blockage over each register file's pin
edge, from 100 nm inside the macro to 30 nm outside (``keep_pins_on_m4`` in
``flow/common/floorplan.tcl``). Each pin then leaves on M4 and its via lands
beyond the macro.

=========================  ======  =======
figure                     adm-1   adm-2
=========================  ======  =======
router markers             317     0
setup at SS, route (ps)    n/a     49.2
hold at FF, route (ps)     n/a     8.0
=========================  ======  =======

The slice has the same macros and routed without a marker in its first pass.
The router still warns that wires end fewer than 12 nm inside 14 to 22 macro
pins; this bears on a merge with the macro's own layout, which the register
files do not have, and was not checked further.
