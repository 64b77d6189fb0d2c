Top: static drop of the top's grid
==================================

The sign-off command cannot judge the top's power and static drop yet. The
locked top limits name the register file in ``[power] macro_mw``, and the
register files sit inside the hardened partitions, so the run stops before
either check::

   power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

``make top-ir`` (``scripts/top_ir.tcl``) stands in for both checks until the
command can serve the top. It reads the routed top, the partitions' abstracts
and the typical corner's Liberty, and solves each rail at 0.7 V, fed over the
top's M9 grid pins (17 straps a rail, the die's supply pins). Each partition
copy draws the power of its own sign-off run, which already counts 1.5 mW for
every register file. The top's own cells take the timer's power at the
timer's default activity (every input toggles 0.1 times a clk cycle at a duty
of 0.5, propagated through the logic). The platform gives M8 and M9 no
resistance, so both get 0.01 kohm/um, the value that the sign-off command
takes. The check fails above the top's 2% share of the specification's 3%, and
on any input that it cannot read or any rail that it cannot solve.

The drop at a partition's M6 pins is the top's share. The partition's own
share is that of its own run, whose supply is ideal at those pins.

Inputs
------

=====================  ==================================================
input                  source
=====================  ==================================================
top layout             ``build/sou_top/final.def`` of 08:55 (sha256 5af9a39a)
sou_slice power        45.91 mW, sign-off run ``slice_full`` (same layout)
sou_admission power    29.69 mW, sign-off run ``adm_ir`` (same layout)
top's own cells        2.41 mW at TT
total                  215.73 mW
=====================  ==================================================

Results
-------

::

   VDD: worst drop 10.81 mV, 1.544 % of 0.70 V (at most 2.00 %), worst pin u_admission (35.9100, 86.8890): PASS
   VSS: worst drop 11.80 mV, 1.686 % of 0.70 V (at most 2.00 %), worst pin u_slice1 (279.3420, 137.1330): PASS
   top grid drop PASS (worst 1.686 %)

=============  ============  ============  ============  ============
instance       top VDD (%)   top VSS (%)   own VDD (%)   own VSS (%)
=============  ============  ============  ============  ============
u_admission    1.544         1.505         0.439         0.360
u_slice0       1.109         1.494         0.915         0.809
u_slice1       1.004         1.685         0.915         0.809
u_slice2       0.833         0.837         0.915         0.809
u_slice3       0.742         0.981         0.915         0.809
=============  ============  ============  ============  ============

Each level keeps its share. The largest sum over both levels is 2.49% (VSS
through u_slice1), against the 3% of the specification. With the extraction
rules' M8 and M9 values (8.4e-3 and 8.9e-3 kohm/um) the top reads 1.47% on
VDD and 1.66% on VSS.

Failing inputs
--------------

The same layout with ten times each partition's power gives 15.43% on VDD and
16.86% on VSS and fails. With the top's M7 straps taken out of the DEF, the
solver finds both rails cut off above the partitions and the top's rows and
stops, and the check fails with both rails not analysed. ``tests/test_top_ir.py`` keeps
both cases, and a missing sign-off run, on a small routed top with two
blocks, one of them mirrored, whose grid is built by the top's own grid
procedure. The test needs no build of the design, so it runs everywhere and
is never skipped.

Solvers
-------

OpenROAD's own solver, given the same inputs, reads 4.08% on VDD and 4.29% on
VSS. It joins a block's supply pin at one node, tied to the centre of each of
the pin's shapes, so each partition's whole current runs along the
partition's own M6 stripes to their centres. On the small case, a block's M6
stripe carries about 0.65 mA under OpenROAD's solver and 0.02 to 0.04 mA under
the router's, and with M6 made ideal OpenROAD's solver reads 0.84%. A
partition draws its current off the M6 stripes into its M5 straps every
5.4 um, so the router's distributed figure is taken as the top's share.

Open
----

- The figures rest on the top's layout of 08:55. A later layout needs
  ``make top-ir`` again.
- Once the sign-off command can judge the top, it may read about 4% on these
  rails if it joins each block's supply as OpenROAD's solver does.
- ``TOP_IR_RUNS`` names the partitions' current sign-off runs
  (``slice_full`` and ``adm_ir``). After ``make signoff`` it should name
  ``build/signoff/sou_slice`` and ``build/signoff/sou_admission``.
- The top's own power rests on default activity, not on the workload. It is
  about 1% of the total.
