Release 1.5: the derivative's bench
====================================

The derivative's bench is the locked bench with the reference at eight slots,
applied as ``eco/rel-1.5-slots8-bench.patch`` to the copy that
``make slots8-source slots8-bench`` builds after the three design patches.
The patch reads CONFIG at ``0x0005`` and expects 8, in the installs run
beside the ID and after a write to it, and in the new run. The unknown
address ``0x0005`` of the installs run became ``0x0006``. Every other check
of every run stands, the completion in cycle 13 and the progress word in
cycle 14 included. Three cases of the hazards and window runs had four slots
written into their PSNs (two signals with one free slot, every slot taken,
and a run ending 256 positions after a retired range). They now take their
positions from ``SLOTS`` and are unchanged at four slots.

The locked bench itself, with the reference at four slots, fails six of
its ten runs on the eight-slot RTL, as expected. The installs run stops at
the CONFIG read::

    ERROR installs cycle 7400: read of unknown address 0x0005 at 0x0005 expected 0x00000000, got 0x00000008

Directed cases
--------------

The new run ``+test=slots`` is listed in the copy's ``sou_slice.json``,
``sou_admission.json`` and ``sou_top.json``, which gives the top eleven runs
and each partition ten. It runs every case in every slice. Each record of a
case carries its expected outcome, completion tag, progress slot and missing
count, checked against the reference as the record is taken, while the
reference is checked against the ports cycle by cycle as in every run. SLOT_FULL
and the base are read back over the register port and compared with the
expected values. The run also reads the eleven addresses one bit away from
CONFIG that hold no register.

.. list-table::
   :header-rows: 1

   * - case
     - what it covers
   * - slot order
     - each signal the oldest range, so that its progress word names the slot
       it took (0 to 7); the ninth and tenth signals and one more with seven
       ranges done all give SLOT_FULL; the base runs over eight ranges and
       the next signal takes slot 0
   * - chains
     - eight done ranges in three slot orders with the range at the base in
       every slot, completed newest or oldest first, by a packet or by the
       signal after all of its packets, quiet or not, and once over the whole
       window (eight ranges of 32)
   * - runs
     - shorter runs of done ranges retired after a pause with the other slots
       pending: two ranges for every ordered pair of slots, and 1 to 7 ranges
       from every slot
   * - wrap
     - a range across position 255 (first F0, FF and 81, once across 2^24 as
       well) in every slot with seven ranges behind it, retiring with them in
       one decision or before them
   * - holes
     - slots 0/7, 2/5, 3/4 and 6/7 freed by the base and taken again, lowest
       first, and a SLOT_FULL after them

The run takes 243,000 cycles and 1.6 s in Verilator, with 26,212 records
checked against their expected results. All eleven runs together take 11.1 s
of simulation at the top's sign-off, and the partitions' ten 11.0 and 14.0 s.

Coverage of the slots
---------------------

Every run prints how many signals the reference gave each slot index and how
many progress words of the design named it. A random run fails (``$error``)
unless every slot index 0 to 7 is given to at least 10 signals and named by
at least 10 progress words. The random generator keeps up to eight ranges
open on each connection, and three phases in ten narrow the traffic to one
to three connections, so every slot index is reached there and not by
chance: the smallest count over both seeds is 17. The slots run must reach
every index as well.

.. list-table::
   :header-rows: 1

   * - run
     - signals given slot 0 to 7
     - progress words naming slot 0 to 7
   * - random, seed 1
     - 68 54 43 44 44 34 32 24
     - 2217 1144 580 591 639 299 356 380
   * - random, seed 2
     - 68 42 34 30 25 25 22 17
     - 3566 910 355 700 42 239 108 250
   * - workload
     - 713 171 154 138 112 87 69 55
     - 5670 1801 1173 591 496 262 124 72
   * - hazards
     - 8252 3576 3500 3428 3356 3324 3288 3252
     - 46164 13656 12932 12596 12352 13388 12616 11848
   * - slots
     - 956 740 744 744 744 744 744 748
     - 5320 2936 3036 3632 2772 2432 2512 2580

Reference model
---------------

The same cases stand as five model scripts in the copy's ``tests/cases``
(``slots8_order``, ``slots8_chain``, ``slots8_runs``, ``slots8_wrap``,
``slots8_holes``), each record with its expected outcome in a comment and
base and SLOT_FULL checks between them. Their 6,577 records equal those that
the slots run gives the first slice, compared once with the run's trace. The
copy's ``tests/model/test_slots8.py`` runs them with ``Sou(8)``. All 6,901
expectations are met, and with seven or four slots every file misses some
(3,731 of them at four slots). The copy's model reads CONFIG as its slot
count, and 0 at four slots as the releases before it. ``make slots8-model``
passes all 124 model tests of the copy.

Checks seen to fail
-------------------

Each scratch copy of the RTL (or of the reference) was run with the runs
named. None is in the repository.

.. list-table::
   :header-rows: 1

   * - scratch copy
     - runs failed
     - first failure of the slots run
   * - slice at ``SLOTS`` = 4
     - all 11 of 11
     - progress word of slot 4 never came; random runs stop at the
       coverage check
   * - run logic in two rounds of doubling
     - 10 of 11 (window passes)
     - base read 0x0120E8 after a chain of eight, expected 0x012102
   * - highest free slot taken
     - all 11 of 11
     - progress slot 7 for the first signal
   * - the same, with the reference's allocation faulted the same way
     - slots; hazards, window and random seed 1 pass
     - ``progress slot 7 missing 8, expected slot 0 missing 8``
   * - CONFIG reading 4
     - installs and slots (the two run)
     - ``read of CONFIG at 0x0005 expected 0x00000008, got 0x00000004``
   * - CONFIG decoded from address bits 7 to 0
     - slots; installs passes
     - ``read of unknown address 0x0105 ... got 0x00000008``

The fourth row shows that the explicit expectations find a fault that the
design and the reference share, which no other run finds.

Sign-off
--------

``signoff run signoff/sou_*-slots8.toml --only lock,design,bench -j 4``
passed at every level (``build/signoff/h-bench-top``, ``h-bench-slice``,
``h-bench-admission``), 15 of 15 bench items at the top and 13 of 13 at each
partition, 1 record per cycle, latency 13 cycles, 21,648 workload cycles.
The top's run with coverage and mutants (``h-bench-top-mutants``) gave 941 of
941 lines and 324 of 324 branches.

.. list-table::
   :header-rows: 1

   * - mutants of sou_top-slots8
     - all modules
     - control logic
     - survivors
   * - first bench
     - 27 of 30
     - 19 of 20
     - 9, 18, 19; 99
   * - with the runs and oldest-first chain cases
     - 29 of 30
     - 19 of 20
     - 18; 99

Survivor 9 adds slot 4 to a run of done ranges in the prepared state, and
survivor 19 drops slot 4 from the next pointer of a run that a completion
extends. The first bench retired only full chains of eight, and every chain
after a pause. The runs case retires shorter runs from the prepared state
with the other slots pending, and the oldest-first chains retire the run that
the decisions built, right behind. Both mutants are now caught by the slots
run. Before the sign-off run, both were applied by hand to a scratch copy of
the RTL in every form that their text allows (every round and start slot of
9, every slot of 19, in the slice that the draw names). The first bench
missed 14 of the 24 forms of 9 and the form of 19 that takes every slot. The
new one misses only the forms that add slot 4 to its own run or take it from
its own next pointer, which no state can show, since a run always holds its
first slot and a slot follows itself only when its run fills the window from
the base.
Survivors 18 and 99 are release 1.4's, with the reasons of the record
'Mutants of the top and the partitions': a synchronizer stage clocked on the
falling edge, and the capture of INSTALL_CONN, which never changes during an
install. Sign-off's equivalence proofs of survivors did not run (Yosys was
killed, exit -9).

The slice's and the admission's own draws were run with the bench's final
state (``--only lock,design,bench,mutants``): the slice catches 26 of 30 and
17 of 20, with survivors 0, 5, 11, 12, 95, 102 and 103, and the admission 29
of 30 and 18 of 20, with survivors 5, 90 and 96. All but the slice's 5 are
the earlier releases' survivors with the reasons of the record "Mutants of
the top and the partitions". The slice's 5 is ``r8_run_next[54]`` stuck at 1,
bit 6 of slot 6's next pointer: it says that slot 6 follows the run that
already holds slot 6, as survivor 0 does for slot 0 in ``r9_run_next``.
Wherever a next pointer is read, the run's own slots are in the set that the
same decision frees or completes, so the bit reaches neither the base nor an
output, and no test can catch it. This rests on reading the decision's
logic, since sign-off's proof did not decide it.

Traffic window
--------------

``make traffic-window-slots8`` runs the workload in the four-state simulator
with the probe of ``make traffic-window``. The window is 7740.501 to
20744.501 ns, 13,005 records in 13,005 cycles, release 1.4's, although the
workload's ranges now fill eight slots (1,377 ranges completed against
1,066). The three derivative configurations keep these values in
``[power]``.

Not run or not checked
----------------------

- No case failed on the RTL of release 1.5's design patch, which took no
  change for timing and is frozen at the first full pass.
- Gate-level simulation, equivalence and power were not run. In the
  four-state simulator the workload, slots, installs and both random runs
  pass. The random runs there give other slot counts than in Verilator
  (seed 1: 100 79 64 62 52 49 44 30 signals), since the two simulators order
  the bench's threads differently, and both stay above the bar.
- The partitions' own mutant draws were not run.
