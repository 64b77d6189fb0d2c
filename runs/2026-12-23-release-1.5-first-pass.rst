Release 1.5: first full pass
============================

The eight-slot derivative was taken from its patch to a full pass of every
level at 1.0 GHz: synthesis, floorplan, placement, clock trees, routing, GDS,
the ECO stage and ``signoff run`` of ``sou_slice-slots8``,
``sou_admission-slots8`` and ``sou_top-slots8`` in ``func`` and ``shift``,
then the project's own checks. Layouts ran on four threads for placement and
the tree and eight for routing, sign-off on eight (four for the admission,
which ran beside the slice). The layouts are those of commit e8e7853, and
a fresh clone of 732fd24 built them again with the same DEF digests (slice
``788f2824``, admission ``f1172586``, top ``47b59b90``). Every check passed except sign-off's ``record``, since the
pass is not recorded, and the top's ``levels``, which reads the partitions'
verdicts.

Netlists
--------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - area with macros, um2
     - worst slack at synthesis
   * - slice (eight slots)
     - 48,328
     - 5,471
     - 8,166.2
     - -186.7 ps
   * - admission (release 1.4's)
     - 1,785
     - 654
     - 1,397.9
     -
   * - top's own logic
     - 3,777
     - 1,434
     - 758.6 (cells)
     -

Synthesis reads the slice's paths with ideal clocks and wires by fan-out. Its
worst path runs from ``r8_match_q`` through the buffered select of the
forwarded state (fan-outs of 41 and 18) into ``r9_sub1``. Placement repair
took the slice from 48,320 to 56,177 cells and from 53.4% to 57.6%, and left
the progress stage's paths the slowest, as in release 1.4.

Outline
-------

The slice's core height was chosen as the lowest at which the 2:1 top keeps
a merge strip as wide as release 1.2's. The first floorplan, at 93.96 um,
gave a 423.36 um top with a merge strip of 33.0 um; 92.88 um gives 24.62 um,
and 91.80 um would give 16.2 um.

.. list-table::
   :header-rows: 1

   * - level
     - die, um
     - die, um2
     - starting utilization
   * - slice
     - 176.04 x 93.96
     - 16,540.7
     - 53.4% (54.2% with spares)
   * - admission
     - 18.576 x 162.0
     - 3,009.3
     - 53.4% (54.2% with spares)
   * - top
     - 419.04 x 209.52
     - 87,797.3
     -

Timing through the flow
-----------------------

At SS, with scan flops, clock gates, 5% OCV and 30 ps of uncertainty:

.. list-table::
   :header-rows: 1

   * - level
     - place
     - clock
     - global route
     - route
     - ECO stage
     - hold at the ECO stage
   * - slice
     - +41.5 ps
     - +4.7 ps
     - +4.5 ps
     - +6.1 ps
     - +11.4 ps
     - +8.1 ps
   * - admission
     - +46.3 ps
     - +31.1 ps
     - +20.5 ps
     - +28.0 ps
     - +30.2 ps
     - +8.1 ps
   * - top
     - -123.3 ps
     - +8.1 ps
     - +25.7 ps
     - +25.5 ps
     - +25.5 ps
     - +5.4 ps

The top's placement reads ideal clocks against the admission view's
insertion delay on the ingress ports (``in_data[35]``, 173.6 ps of clock
latency on the capture side), and the clock stage clears it. Global routing
had no overflow at any level, and detailed routing left no violation.

The stage 8 paths of the slice, which feed eight masked reductions from the
same 256 merged bits, were the slowest register-to-register paths at global
route::

   Startpoint: u_decide.q_slot_first[16]$_SDFFE_PP0P_
   Endpoint: u_screen.r9_full[4]$_DFF_P_
     345.9  clock network delay (propagated)
      44.3  hold3954/Y (BUFx2_ASAP7_75t_R)
     ...    range decode of the forwarded slot, then the 256-bit reduction
     288.7  clock network delay (propagated)
       5.3  slack (MET)

They take the forwarded ``q_slot_first`` through its range decode and the
reduction, behind a hold buffer of 44 ps and a capture clock 57 ps earlier
than the launch. Sign-off reads the routed slice at +20.1 ps, on the progress
stage, so the pipeline of release 1.4 stands and the RTL takes no change for
timing.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - setup func / shift, SS
     - hold, FF
     - power, TT
     - drop VDD / VSS
     - run
   * - slice
     - +20.1 / +557.2 ps
     - +7.5 ps
     - 31.37 mW (goal 39)
     - 0.346 / 0.362% (1%)
     - 1,264 s
   * - admission
     - +55.4 / +154.3 ps
     - +7.5 ps
     - 19.64 mW (goal 22)
     - 0.232 / 0.225% (1%)
     - 674 s
   * - top
     - +30.5 / +641.6 ps
     - +4.3 ps
     - 147.5 mW (goal 181)
     - 0.967 / 0.772% (2%)
     - 1,432 s, 30.5 GB at its peak

The first three runs took the derivative's bench as it stood when each
started, with the ``slots`` run but before its last cases. Each run was made
again on the bench's final state and the committed pending rows, the
partitions side by side and the top after them: every figure above was
repeated, the partitions gave SIGNOFF OPEN (``record`` pending) in 1,091 s
and 557 s, and the top SIGNOFF OPEN (``levels`` and ``record`` pending) in
1,432 s. The verdicts of the second runs::

   SIGNOFF OPEN sou_slice-slots8 (not signed off): 29 passed; open: record; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF OPEN sou_admission-slots8 (not signed off): 29 passed; open: record; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF OPEN sou_top-slots8 (not signed off): 29 passed; open: levels, record; not applicable: frozen, antenna, rebuilt

Power is over the workload's traffic window of 7,740.5 to 20,744.5 ns, at
TT, with each register file at its Liberty view and the specification's
1.5 mW:

.. list-table::
   :header-rows: 1

   * - share, mW
     - slice
     - admission
     - top's own cells
   * - leakage
     - 1.07
     - 0.52
     - 0.003
   * - clock
     - 1.65
     - 0.52
     - 0.58
   * - sequential
     - 2.89
     - 1.02
     - 0.86
   * - combinational
     - 2.99
     - 0.49
     - 0.97
   * - register files
     - 23.84
     - 17.62
     - 0
   * - total
     - 31.37
     - 19.64
     - 2.40 (block 147.5)

The plan predicted about 34 mW a slice (13.1 fixed, 11.2 of clock pins, 9.6
of logic) and 158 mW for the block. Each run's mutants: the slice caught 26
of 30 and 17 of 20 (survivors 0, 5, 11, 12, 95, 102, 103), the admission 29
of 30 and 18 of 20 (survivors 5, 90, 96) and the top 27 of 30 and 19 of 20
(survivors 9, 18, 19, 99).
Survivors 5 of the slice and 9 and 19 of the top lie in the run logic of
slots 4 to 7 (``r8_run_next[54]``, a ``reach`` bit of the doubling, bit 4 of
``run_next_next``). These runs used the first state of the derivative's
bench. Its runs case and oldest-first chains, added after them, catch 9
and 19: the top's draw then gives 29 of 30, with release 1.4's survivors 18
and 99 left, and the slice's 5 has a written reason (record "Release 1.5:
the derivative's bench"). The top's check
could not try its survivors for equivalence: its synthesis was killed
(exit -9).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing-slots8``, sign-off's extraction
     - PASS: setup +20.1 ps at SS (inside a slice), hold +4.3 ps at FF
       (``reg_wdata[23]``), crossings +132.8 ps setup at SS and +56.7 ps
       hold at FF
   * - ``make clock-skew-slots8-cts``, the top after its tree, before routing
     - FAIL: 101.2 ps at SS (``u_admission`` late against ``u_slice1``),
       63.9 ps at FF
   * - ``make clock-skew-slots8``, the signed top
     - PASS: 99.2 ps at SS (``u_slice0`` late against ``u_slice1``), 58.1 ps
       at FF; 98.4 ps at SS on the flow's extraction
   * - ``make scan-shift-sou_top-slots8 SCAN_STAGE=eco``
     - PASS: 37 chains, 23,950 flops, 1,786 shift cycles; each slice's eight
       chains hold 684 flops (681 in the last)
   * - ``make xcheck-slots8``
     - PASS: no unknown control output after reset
   * - ``make targets-slots8 SLOTS8_TARGETS_STAGE=eco``
     - PASS: SLVT 0%, 249,656 cells in the block, slice 60.1% placed
   * - ``make top-ir-slots8``
     - PASS: 0.449% on VDD, a cross-check of sign-off's 0.967%
   * - ``make gate-paths-sou_slice-slots8 GATE_STAGE=eco``
     - 16 gates, enable setup +225.3 ps at SS, hold +133.7 ps at FF, at most
       7.1 um from the macro pin; the admission's 8 gates +170.7 and
       +136.1 ps

The skew is the derivative's tightest figure. Before routing the admission's
registers arrive about 11 ps after the slices'. On the signed top the columns
are level (slice means 505.3 to 505.9 ps on the flow's extraction) and the
skew comes from the spread inside a slice, 490 to 521 ps of mid arrival over
its 5,529 registers, against 476 to 498 ps in release 1.4, and from the
OCV on about 500 ps of unshared latency, of which the shared root gives back
13.5 ps. Bounding the slice's tree to 15 ps of skew left the spread at 32 ps,
moved the latest sinks to spare flops and read 108.4 ps on the routed top,
so it was not kept. The plan's fallback of levelled columns and a delayed
admission tap does not address either term.

The skew script before routing reads the top's netlist and wire estimates
of its clock stage (``flow/common/stage_parasitics.tcl``). The estimator
leaves out nets that are constant, and the check then failed on 94 such
nets. With the test inputs released for the estimate it still failed on
``cpl_data[30]`` and ``cpl_data[31]``, whose buffers a tie cell drives. It
now lists the nets that a tie cell holds constant, directly or through
buffers, and fails on any other net without parasitics.

``make port-clocks-slots8 SCAN_STAGE=eco`` passed all 22 runs, the eleven
bench runs on the RTL and on the signed netlists of all three levels, with
36 register files.

Not run
-------

The sign-off runs are not recorded, and the top's ``levels`` check fails on
the partitions' unrecorded verdicts. The die goals are not yet in the limits.
