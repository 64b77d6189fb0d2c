Release 1.4: port clocks gated
==============================

Release 1.4 stops each register-file port's clock while its enable is low,
in release 1.2's outline at 1.0 GHz. The gates come from
``eco/rel-1.4-port-clock-gates.patch``, applied after the revision 1.1 patch,
and all three levels were synthesized from the patched copy and laid out
once, on four threads for placement and eight for routing, at commit bab0c83
(the files of the layouts; 039dc76 adds the reports' fixes and the records).
Every level met its targets on its first layout, and each sign-off run gave
SIGNOFF PASS and was recorded. The only layout that was repeated is the
top's, for a trial of the speed grade's clock trunk. The release run of commit 06dc2c7 repeated every
figure below (record "Release 1.4: clean sign-off run and hand-offs").

Netlists and outline
--------------------

The slice's synthesis from the patched copy has 27,254 cells against release
1.2's 27,066: the 12 gates and 182 other cells, 11 um2 in all. Derived from
the cells as before, the slice's core came out one row of sites wider
(139.806 um) and the admission's one row pair taller (162.0 um). The lp
setups now fix the core width of the slice and the core height of the
admission at release 1.2's, so the outlines are exactly release 1.2's
(10,624 and 2,999 um2). The compact floorplans take the fixed size when a
setup gives one, and release 1.2's layouts rebuilt after that change have
their recorded DEF digests (``c3739d20``, ``6e228c72``, ``9c0a7ea1``).

``make targets-lp`` on the signed layouts::

   sou_slice starting_utilization_pct 53.6
   sou_admission starting_utilization_pct 53.6
   sou_admission starting_utilization_with_spares_pct 54.4
   block cells 146951
   block slvt_pct 0.0
   targets: PASS

Enable paths and gate placement
-------------------------------

``make gate-paths-sou_slice-lp`` and ``gate-paths-sou_admission-lp`` report
the enable's slack at every gate, the clock's arrival at the gate and at the
macro pin behind it, and the gate's distance from that pin. At placement the
clock is ideal. The gate's clock pin sits early in the tree, about 90 ps
before the macro's pin, since the tree builder buffers the gated net behind
it, so the routed layouts leave less than placement did:

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - enable setup at SS
     - enable hold at FF
     - gate to macro pin
   * - slice
     - place
     - +588.8 ps
     - +62.6 ps
     - at most 25.4 um
   * - slice
     - signed (``eco``)
     - +223.0 ps
     - +133.6 ps
     - at most 6.2 um
   * - admission
     - place
     - +542.9 ps
     - +53.6 ps
     - at most 5.9 um
   * - admission
     - signed (``eco``)
     - +205.0 ps
     - +131.0 ps
     - at most 6.5 um

The worst enable is the slice's write enable into the gate of the third
bitmap macro, and in the admission the read enable (``s1_valid`` or a
register read) into the gate of the second map macro. The plan had estimated
about 850 ps after the gate's delay and setup. The gap is the early clock at
the gate and the buffering of the enable nets, which also drive the macros'
enable pins. The macro pins of a slice arrive at 292.7 to 299.2 ps at SS, 88
to 95 ps after their gates.

Top clock tree
--------------

The top was first laid out with release 1.2's top flow. ``make
clock-skew-lp`` on the flow's extraction read 86.1 ps at SS. For comparison
the speed grade's trunk was tried on the same partitions, with LVT buffers,
since SLVT is not needed in this release:

.. list-table::
   :header-rows: 1

   * - top tree
     - skew at SS (flow's extraction)
     - worst pair
     - top setup at SS (flow)
   * - release 1.2's tree, root buffer shared
     - 86.1 ps
     - ``u_slice3`` late, ``u_slice0`` early
     - +79.8 ps
   * - speed grade's trunk in LVT
     - 85.4 ps
     - the top's FIFO late, ``u_slice1`` early
     - +52.7 ps

The trunk gains 0.7 ps and costs 27 ps of setup slack, so the top keeps
release 1.2's tree, and the port's unbuffered wire to the trunk's hub does not
arise. On sign-off's extraction the skew is 87.4 ps at SS and 59.3 ps at FF,
against release 1.2's 97.4 and 59.2 ps. The partitions' trees are those of
release 1.2 apart from the gates, and the worst pair is again two slices
through the shared root.

Traffic window
--------------

``make traffic-window`` runs the workload on the RTL of both patched copies
with a probe beside the locked bench, which prints the time of the clock edge
at which the first and the last measured record were accepted. The target
checks the probe against the bench's own count::

   TRAFFIC WINDOW from_ns 7740.501 to_ns 20744.501 first_cycle 7741 last_cycle 20745 records 13005 period_ns 1.000 first_rise_ns 0.501
   measured 13005 records in 13005 cycles, 0 stalled cycles

The three ``lp`` configurations set ``from_ns = 7740.501`` and ``to_ns =
20744.501``, and sign-off confirms "activity is counted from 7740.5 to
20744.5 ns of the run's 21648.4".

Power
-----

Figures at TT in mW from sign-off. Release 1.2's are its signed layouts run
with ``signoff run --only power`` over the same window (``make
power-window-compact``). With ``--only`` the top counts its partitions at
nothing, so release 1.2's block figure is the sum of its runs, four slices,
the admission and the top's own cells, as the whole run adds them. The
whole-run figures of release 1.4 come from ``make power-whole-lp``, copies of
the configurations without the window.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - leakage
     - clock
     - sequential
     - combinational
     - macro
     - total
   * - slice
     - release 1.2, window
     - 0.790
     - 1.400
     - 2.408
     - 1.783
     - 42.143
     - 47.733
   * - slice
     - release 1.4, window (signed)
     - 0.791
     - 1.274
     - 2.390
     - 1.871
     - 18.203
     - 23.738
   * - slice
     - release 1.4, whole run
     - 0.792
     - 0.992
     - 1.737
     - 1.137
     - 15.010
     - 18.876
   * - admission
     - release 1.2, window
     - 0.516
     - 0.616
     - 1.022
     - 0.469
     - 28.142
     - 30.249
   * - admission
     - release 1.4, window (signed)
     - 0.517
     - 0.530
     - 1.015
     - 0.465
     - 17.541
     - 19.552
   * - admission
     - release 1.4, whole run
     - 0.517
     - 0.445
     - 0.847
     - 0.286
     - 13.267
     - 14.845
   * - top's own cells
     - release 1.2, window
     - 0.001
     - 0.574
     - 0.849
     - 0.694
     - 0
     - 2.117
   * - top's own cells
     - release 1.4, whole run
     - 0.002
     - 0.591
     - 0.813
     - 0.413
     - 0
     - 1.816
   * - block
     - release 1.2, window (sum)
     -
     -
     -
     -
     -
     - 223.3
   * - block
     - release 1.4, window (signed)
     -
     -
     -
     -
     -
     - 116.62
   * - block
     - release 1.4, whole run (sum)
     -
     -
     -
     -
     -
     - 92.17

The plan predicted about 23, 20 and 115 mW. The macro shares land on the
prediction (slice 8.4 mW of clock pins and 9.8 mW fixed, admission 10.9 and
6.6 mW), and the logic is a little lower than estimated. Release 1.2's whole
run reads 215.94 mW and its window 223.3 mW, so its average hardly depended
on the window. Gated, the whole run reads 21% below the window.

Function
--------

``make port-clocks-lp`` ran all ten runs of the top's bench with the port
clock assertion on the RTL and on the signed netlists of all three levels::

   rtl PASS +test=workload +period_ns=1.0    read 130712 reached, 475380 stopped; write 83570 reached, 522520 stopped; 28 register files, 1 s
   eco PASS +test=workload +period_ns=1.0    read 130712 reached, 475376 stopped; write 83570 reached, 522518 stopped; 28 register files, 18 s
   port clocks: 20 runs in rtl, eco, 20 passed: PASS

The netlists reach as many enabled edges as the RTL. Their stopped counts
differ by 4 and 2 in the first cycles, where the gates' latches start
unknown. The check was seen to fail on three bad inputs: the wrapper with
its write gate, and then its read gate, held off at odd word addresses
(``scripts/port_clock_fault.py``, which the bench also fails), and the kit's
gate modelled without its latch, which the locked bench passes::

   ERROR: ...u_slice0.g_bitmap[0].u_bitmap.u_macro.u_port_clock_check: write port enabled at 34501 but its clock did not rise
   ERROR: ...u_slice0.g_bitmap[0].u_bitmap.u_macro.u_port_clock_check: read port enabled at 388501 but its clock did not rise
   129374 error lines, the first: ...u_slice0.g_bitmap[0].u_bitmap.u_macro.u_port_clock_check: write clock rose after its enable changed at 1501

The two planted faults of the ``lp`` configurations failed the bench in
every sign-off run, for example::

   faults write_clock_stopped pass caught by bench:run/test=workload: BENCH FAIL (6169 errors)
   faults read_clock_stopped pass caught by bench:run/test=workload: BENCH FAIL (6169 errors)

Mutants drawn from the patched copy: slice 27 of 30 and 17 of 20 caught,
admission 29 of 30 and 18 of 20, top 29 of 30 and 19 of 20.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS, ``func`` / ``shift``
     - hold at FF
     - drop VDD / VSS
     - power at TT
     - verdict
   * - slice
     - +19.3 / +425.5 ps
     - +9.5 ps
     - 0.344% / 0.361%
     - 23.738 mW
     - SIGNOFF PASS
   * - admission
     - +58.3 / +119.8 ps
     - +7.4 ps
     - 0.219% / 0.269%
     - 19.552 mW
     - SIGNOFF PASS
   * - top
     - +75.2 / +678.3 ps
     - +6.7 ps
     - 0.847% / 0.962%
     - 116.62 mW
     - SIGNOFF PASS

The slice's worst setup path is the progress cone of release 1.2
(``u_progress.p11_missing[75]`` to ``prg_missing[7]``), 11 ps below release
1.2's +30.3 ps. No macro path is among the worst. ``make flat-timing-lp`` on
sign-off's extraction passes both modes at SS and FF: setup +19.0 ps inside
a slice, +161.5 ps across partitions and +74.9 ps at the top's ports (from
``cpl_ready``); hold +6.7 ps at the top's ports (``reg_write``). ``make
top-ir-lp`` reads 0.250% and 0.219% on the top's grid at 117.2 mW. Scan shift
passes through every chain of every level (37 chains, 18,942 flops from the
top's ports), and ``make xcheck-lp`` finds no unknown control output.

What failed or was not run
--------------------------

- The first form of the port clock assertion was a file in the bench's list.
  Sign-off's design check refused it ("the bench reaches inside the design:
  bind"), so the assertion runs in the project's own simulation.
- Two makes of the patched copy at the same time left reject files in it.
  The copy was made again, and the copy's rule no longer depends on
  ``lp.mk``, so editing the rules does not remake it.
- The top's drop check labelled the partitions' runs "an earlier layout",
  because it looked for the level's own folder name in the run's list of
  digests. It now matches the digest, and reads "same layout".
- Release 1.2's top was not run over the window as a whole sign-off run, so
  its block figure over the window is a sum of three runs.
- The assertion runs without delays, so the enable's setup at each gate is
  left to timing. The bench holds ``scan_en`` low, so the gates' test enable
  is exercised only by the scan shift simulation, in which every port clock
  runs.
