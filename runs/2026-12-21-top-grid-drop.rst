Top: grid density against the static drop
=========================================

With the locked limits of RTL freeze the top no longer names the register
file under ``[power]``, so the sign-off command judges the top's power and
static drop itself. Power passes (215.02 mW, each slice copy at the 45.91 mW
of its own run and the admission at 29.69 mW). The drop did not::

   fail drop/VDD: 4.0827 % (at most 2), 28.6 mV at u_slice0 (143.154, 137.517)
   fail drop/VSS: 4.286 % (at most 2), 30 mV at u_slice0 (143.154, 137.133)
   note: static, with ideal supplies: VDD over its 17 pin shapes on M9; VSS over its 17 pin shapes on M9

(run ``signoff run signoff/sou_top.toml --only power,ir`` on the layout of
commit 9833057.)

Diagnosis
---------

The solver joins each partition copy to the grid through the shapes of its
supply pins, which are the partition's fifteen M6 straps a rail, 0.288 um wide
and 132 um long. It puts the whole copy's current on one node at the middle of
each strap. The current therefore crowds in M6 beside the middle of each
strap, in the few V6 cuts and M7 straps closest to it, and in the M8 straps
that gather the M7 straps. The worst nodes were the middle of a slice in
every case, never the top's own rows. The drop at ``u_slice1`` (the east
column) differed from ``u_slice0`` by 6 mV only because of where the middle of
the strap fell between two M7 landings 10.8 um apart, which shows how much of
the drop lies in M6 and V6 next to that node.

The current of a real slice is spread over its whole area and reaches the M6
straps through the slice's own grid, whose drop its own run measures (0.92%).
The solver's picture is the harsher one, and the top's grid was made to meet
it rather than argued against.

Attempts
--------

Each attempt was solved on the top's floorplan with the grid rebuilt, by the
same solver and the same layer and cut resistances as the sign-off command
(the unchanged grid reproduced its 4.08% and 4.29% exactly). Each adds to the
one before.

=====  ==============================================  ===================================  ===================================
step   grid                                            worst VDD                            worst VSS
=====  ==============================================  ===================================  ===================================
0      M7 0.544 um at 10.8 um, M8 and M9 1.6 at 21.6    4.08% (28.6 mV), u_slice0 middle     4.29% (30.0 mV), u_slice0 middle
1      M7 landings every 5.4 um                         2.64% (18.5 mV), u_slice1 middle     3.30% (23.1 mV), u_slice1 middle
2      M8 every 10.8 um                                 1.89% (13.2 mV), u_slice3 middle     2.30% (16.1 mV), u_slice1 middle
3      M9 every 10.8 um, M8 and M9 2.0 um wide          1.37% (9.6 mV), u_slice3 middle      1.71% (12.0 mV), u_slice1 middle
=====  ==============================================  ===================================  ===================================

Halving the M7 pitch halves the length of M6 between a landing and the
middle of each strap and doubles the V6 cuts there. M8 at 10.8 um shortens
each M7 run to the next M8 strap. M9 at 10.8 um, on a 2.0 um strap (the
layer's widest), doubles the die's supply pins to 34 a rail and the V8 cuts.
Wider M7 straps (0.8 um) would take 0.2 to 0.5 points more but cost M7
tracks, which the top's signals over the partitions use, so M7 stays at
0.544 um. Step 3 went into the flow.

Result
------

The whole sign-off of the top on the rebuilt grid (clean run of commit
4c5114f, ``build/signoff/sou_top``) read the drop inside the limit, with the
partitions at the power of their own runs of the same layouts::

   PASS  power        4 of 4 items passed, 265 s
           note: each sou_slice counts with the 45.89 mW of its own run
           note: each sou_admission counts with the 29.72 mW of its own run
   drop/VDD pass 1.351 % (at most 2), 9.46 mV at u_slice3 (279.279, 46.083)
   drop/VSS pass 1.704 % (at most 2), 11.9 mV at u_slice1 (279.279, 137.133)
   note: static, with ideal supplies: VDD over its 33 pin shapes on M9; VSS over its 33 pin shapes on M9

The worst node is still the middle of an east slice, as on the floorplan. With
each partition's own drop added (0.92% in a slice), the largest sum over both
levels is 2.51% on ``VSS`` through ``u_slice1`` (1.704% and the slice's own
0.809%), inside the specification's 3%. The top's routing
stayed clean (no overflow, no marker) and its setup slack at SS is +49.1 ps.

The project's own drop check (``make top-ir``) reads 0.26% on the same top.
It takes the platform's layer and via resistances, which are far below the
sign-off command's per-square and per-cut values, so it is kept only as a
cross-check of the grid's connectivity, and the figures above are the judged
ones. The pending rows of the top's power and drop were removed.
