Mutants of the top and the partitions
=====================================

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level, and the bench must catch 85% and 70% of them. The top's draw holds
every module, the slice's only the slice's.

First runs
----------

The first top run (``--only mutants,coverage``) passed both bars with four
survivors. The first whole run of the slice failed its mutants check, 21 of
30 caught, with nine survivors in all modules and three in control logic::

    FAIL  mutants      1 of 2 items passed, 446 s
            fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

Most survivors touched one slot only (slot 3 or slot 2), or a range that
crosses position 255, and the directed cases ran on slot 0 of one slice. Each
was applied by hand to a scratch copy of the RTL, and the bench gained a case
that fails on that copy and passes on the design:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - case added (hazards run, every slice)
   * - top 1
     - slot 3 advance amount, bit 1 of the base
     - range completed at the base in each slot, bases with low byte FE and
       F9, next record at -2 to +257 of the new base
   * - top 20
     - signal right behind its connection's last record no longer links to
       the range that starts at its end
     - a signal one record behind ends where a done or pending range begins
   * - slice 5
     - free slot 1 treated as valid in slot 3's run of done ranges
     - a run retiring at the base ends where a free slot's old range began,
       for every pair of slots
   * - slice 13, 27, 28
     - range masks of ranges that cross position 255, and of slots 2 and 3
     - every slot at every position; ranges across 255 in each slot; a
       whole-window signal against a pending one-position range
   * - slice 23
     - carry of the signal's own offset into the base's upper bits
     - a signal after all its packets, with and without a carry
   * - slice 25
     - slot 3 advance amount, bit 4
     - single-position ranges completed in reverse order over four laps

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors
   * - sou_top, before
     - 27 of 30
     - 19 of 20
     - 1, 18, 20, 99
   * - sou_top, after
     - 29 of 30
     - 19 of 20
     - 18, 99
   * - sou_slice, before
     - 21 of 30
     - 17 of 20
     - 0, 5, 9, 12, 13, 23, 25, 27, 28; 95, 102, 103
   * - sou_slice, after
     - 27 of 30
     - 17 of 20
     - 0, 9, 12; 95, 102, 103

Survivors that no legal stimulus reaches
----------------------------------------

- Top 18, the second flop of the request synchronizer clocked on the falling
  edge: the crossing becomes half a core cycle earlier. Between asynchronous
  clocks a synchronizer's latency may vary by a cycle, and the specification
  gives no cycle count for a register access.
- Top 99, the capture of the install connection inverted: the copy then
  follows INSTALL_CONN in every cycle but the start of a command. INSTALL_CONN
  changes only through its own register write, which never overlaps an
  install, so the admission always reads the same value.
- Slice 0, ``r9_run_next[0]`` stuck at 1: the bit says that slot 0 follows the
  run that already holds slot 0, and wherever it is read slot 0 is in that
  run's set, so it reaches neither the base nor an output.
- Slice 9, test enable of the progress stage's clock gate stuck at 1: the
  registers then load in cycles in which their inputs have not changed, or
  while ``prg_valid`` is 0 and the top masks the fields. Only power changes.
- Slice 12 and 103, the slice's clear after reset shortened: every entry that
  a record can reach belongs to an installed connection, and each install
  clears its entry before ``in_ready`` rises. The reset empties the map, so
  other records are dropped as unmapped.
- Slice 102, the slice's ready high from the first cycle after reset: the
  admission's own clear ends in the same cycle, so ``in_ready`` still rises
  only after 128 cycles.
- Slice 95, a clear record no longer enters the base history: the install
  holds the ingress for 24 cycles after the clear, longer than the 8-cycle
  history, and writes the installed base into the admission.

Mutants at the admission's own level were drawn in its whole run
(``build/signoff/sou_admission``), and its survivors are reviewed below.

Admission
---------

The admission's whole run passed its mutants check with six survivors, 27 of
30 caught over all modules and 17 of 20 in control logic. Its configuration
draws on the workload and hazards runs only. Three survivors were caught by
runs that only the top's configuration lists: a way's tag compare ignored
(26) and the UNMAPPED event counted in idle cycles (30) by the window,
installs and random runs, and ``in_ready`` without the credit check (108) by
the backpressure run. The hazards run therefore gained the admission's own
cases, in every way. Each mutant was applied by hand to a scratch copy of the
RTL, and the hazards run fails on that copy and passes on the design:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - case added (hazards run)
   * - 26
     - way 3 hits on its valid bit alone
     - records of a connection that is not installed, beside an installed way
       of its set whose pending range they would complete, then a read of
       UNMAPPED
   * - 30
     - UNMAPPED counted in every cycle after an unmapped record until the
       next hit
     - the same, with an unmapped record last and the counter read while the
       ingress is idle
   * - 108
     - ``in_ready`` ignores the credits
     - ``cpl_ready`` low while 32 records each complete a range: exactly 24
       completions outstanding and ``in_ready`` low
   * - 90 (not caught)
     - command drain of 20 cycles instead of 24
     - base advances of two connections in every record right up to the
       reinstall of one, in both orders, then BASE reads of both

The sign-off runs of the three caught mutants stop at::

    ERROR hazards cycle 407185: unexpected completion 0x06f9b003 (conn 0x1be6 tag 0x3003), the next expected is 0x06d9f003 ...
    ERROR hazards cycle 406232: read of UNMAPPED after records of conn 0x12b5 beside way 0 at 0x0010 expected 0x00000005, got 0x0000001e
    ERROR hazards cycle 416456: 25 completions outstanding, more than the 24 credits

The rerun with ``--only bench,mutants`` (``build/signoff/adm_mutants2``) drew
the same mutants. The hazards run grew from 373,008 to 417,528 cycles, and
all eight runs together take about 4 s in Verilator. All eight also pass in
the four-state simulator.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors
   * - sou_admission, before
     - 27 of 30
     - 17 of 20
     - 5, 26, 30; 90, 96, 108
   * - sou_admission, after
     - 29 of 30
     - 18 of 20
     - 5; 90, 96

Three survivors are left that no legal stimulus reaches:

- Admission 5, way 3 taken as a hit in the base select only. The select
  differs only when no way hits, and that record is unmapped, so only
  ``rec_base`` changes, in a cycle in which no slice's valid is set. Each
  slice captures the carried base at stage 7 only for a valid record, so the
  value reaches no output.
- Admission 90, the drain counter stepping 0, 5, 2, 7 and on to 23, which
  makes the drain 20 cycles. The advance of the last record taken before
  ``in_ready`` falls reaches the admission's update register 11 cycles into
  the drain, so a drain of 11 cycles loses it to the install's own write and
  a shorter one lets it overwrite the installed base. Scratch copies that
  drain 10 or 11 cycles fail the new drain case and one that drains 12 passes
  every run, so at 20 cycles every write keeps the design's order, and the
  length of a command shows at the register port only through a synchronizer.
- Admission 96, ``s3_valid`` without its reset. The reset synchronizer holds
  the core's reset for at least two clock edges. At the first, ``s3_valid``
  takes ``s2_valid``, which the same edge clears, and every register that
  reads ``s3_valid`` is itself reset at both edges. Only ``test_mode``, which
  bypasses the synchronizer and is static in functional use, could give a
  reset of one edge.

The admission's configuration listed only the workload and hazards runs at
the time of these draws, so the window, backpressure, installs, resets and
random runs counted for the top alone. Every level's configuration now lists
every run of the bench.

After the register bridge's fix
-------------------------------

The register bridge changed after these draws (its request level and
acknowledge gained an asynchronous clear) and the bench gained the
``register_resets`` run, which every level's configuration now lists. The
whole sign-off runs of the clean run of commit 4c5114f drew the same mutants
at every level and left the same survivors, so the reasons above still hold:

.. list-table::
   :header-rows: 1

   * - level
     - all
     - control
     - survivors
   * - sou_top
     - 29 of 30
     - 19 of 20
     - 18; 99
   * - sou_slice
     - 27 of 30
     - 17 of 20
     - 0, 9, 12; 95, 102, 103
   * - sou_admission
     - 29 of 30
     - 18 of 20
     - 5; 90, 96
