Mutants of the top and the slice
================================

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

Not run: mutants at the admission's own level were drawn and passed in its
whole run (``build/signoff/sou_admission``); their survivors were not reviewed
one by one.
