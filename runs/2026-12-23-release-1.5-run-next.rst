Release 1.5: next pointers of the slice's run logic
===================================================

The slice's run logic (``sou_slice_runs``, in the prepare stage) gives every
slot its run: the slot and the done slots chained behind it (``run_set``), the
run's end (``run_end``) and its next pointer (``run_next``), the valid slots
that start where the run ends. The fields are registered as ``r8_run_*`` and
``r9_run_*`` and forwarded from the decision register as ``q_run_*``. The
prepare and screen stages only pass the pointer on. It is read in the
decision stage alone, after the same-index selection (``run_next`` in
``sou_slice_decide``), so slice survivors 5 (``r8_run_next[54]`` stuck at 1,
slot 6 following itself) and 0 (``r9_run_next[0]`` stuck at 1, slot 0
following itself) reach the decision there.

The record "Release 1.5: the derivative's bench" argues both unobservable,
and finding F3 of the design review (Release 1.5 first-pass review) asks
for an assertion of the argument that is seen to fail on a planted fault.

Reads and the invariant
-----------------------

The decision reads a next pointer in three places. The set that it frees is
``freed``, which is ``done_run_set`` on an advance and empty otherwise, and
the set that it completes is ``complete`` (``packet_complete``, and the new
slot when the signal completes on arrival).

.. list-table::
   :header-rows: 1

   * - read
     - when slot j's pointer is read
     - where it goes
   * - completed run
     - ``packet_complete[j]``, or ``link_own[j]`` with ``link_done`` and
       ``own_done``
     - ``done_run_next``, then ``at_base_next = done_run_next & ~freed`` on
       an advance
   * - joined run
     - ``link_own[j]`` with ``link_done``
     - ``own_run_next``, the new slot's pointer
   * - extension test
     - ``run_next[j] & packet_complete`` in ``extend[j]``
     - ``extend[j]``, which gives slot j the completed run's end and pointer

Stated in these signals, the invariant has three parts, checked on every
decision:

1. On an advance, every pointer read into ``done_run_next`` belongs to a run
   whose slots all lie in ``freed`` (``run_set[j] & ~freed`` is zero).
2. Where ``extend[j]`` is set, no slot of run j lies in ``complete``.
3. Without an advance, a pointer read into ``done_run_next`` or
   ``own_run_next`` lands in slots (``extend[i]`` or ``alloc[i]``) whose new
   run set ``run_set_next[i]`` holds ``run_set[j]``.

A run always holds its first slot, so the survivors' bits lie inside the
run's own set (``run_next[j] & run_set[j]``). Such bits are masked off the
base by part 1, can't match a completing slot in part 2, and remain inside the
receiving run in part 3, so they reach neither the base nor an output. The
earlier wording, that the run's slots are in the set the same decision frees
or completes, holds as written for part 1 only. In the extension test the
run's slots are never among the completed ones, and a run completed without
an advance keeps its done slots DONE, neither freed nor completed.

The check
---------

``scripts/run_next_check.sv`` runs as the simulator's second top beside the
bench, as the probe of the traffic window does, and reads the four slices'
decision stages by hierarchical name. On the falling edge of every cycle with
``r9_valid`` it checks the three parts. It also checks that a read run holds
its first slot, that ``own_run_next``, ``done_run_next`` and, on an advance,
``at_base_next`` are exactly what the counted reads give, so that no other
read feeds them, and that none of these signals holds an unknown bit. Each
slice prints its counts. The run fails on any violation, and also when a
slice saw no read of one of the three kinds, since its check then did not
run. The check stays outside sign-off, as the port clock check does.

``make run-next-slots8`` runs six of the derivative's bench runs in the
four-state simulator on the RTL, one at a time on two threads, and writes
``build/slots8/run_next/summary.txt``. A run passes only with a clean exit,
one ``BENCH PASS``, the checker's ``RUN NEXT PASS`` and its four slice lines.
The ``runs`` case has no run of its own and is part of ``slots``. All six
passed in 11 s with no violation.

.. list-table::
   :header-rows: 1

   * - run
     - decisions
     - completed-run reads with an advance
     - extension reads
     - reads without an advance
     - reads with own bits
   * - workload
     - 13,053
     - 747
     - 173
     - 275
     - 0
   * - hazards
     - 163,464
     - 7,948
     - 6,552
     - 14,464
     - 0
   * - window
     - 4,652
     - 48
     - 92
     - 96
     - 0
   * - slots
     - 27,052
     - 3,480
     - 6,816
     - 3,380
     - 4
   * - random, seed 1
     - 12,450
     - 112
     - 443
     - 401
     - 4
   * - random, seed 2
     - 10,752
     - 70
     - 275
     - 282
     - 6

The figures add the four slices. Every slice saw every kind of read in every
run, and the fewest were 12 completed-run reads in a slice of the window
run. The 14 reads with own bits are runs that filled the whole window, each
read for the base with its whole run in ``freed``::

    slots u_slice0 decisions 6763 base_reads 870 extension_reads 1704 moves 845 own_bits 1/0/0 violations 0
    random-2 u_slice0 decisions 3970 base_reads 22 extension_reads 88 moves 90 own_bits 4/0/0 violations 0
    runs 6 failed 0
    RUN NEXT PASS

Seen to fail
------------

``make run-next-slots8-fault`` applies ``tests/cases/run_next/joined-run-not-freed.patch``
to a private copy of the RTL. The patch drops ``run_set[k]`` from
``own_run_set``, so a signal that completes on arrival and joins a done run
reads that run's pointer for the base while the run's slots stay out of
``freed``. The slots run reports it three times in each slice, where slot 7
joins the run of slots 0 to 6, and the bench fails on the same records
(progress slot 7 instead of slot 0)::

    RUN NEXT VIOLATION u_slice0 at 17346.001 ns: base read of slot 0's pointer 0x00, its run 0x7f is not inside freed 0x80
    RUN NEXT FAIL 12 violations
    ERROR slots cycle 17353: progress expected 0x0013c3c (slot 0 missing 1 conn 0x3c3c) from record 2024, signal conn 0x3c3c first 0x02310c length 1 tag 0x1d10, got 0xe013c3c (slot 7 missing 1 conn 0x3c3c)
    BENCH FAIL (12 errors)

The same target stops the clean RTL's workload run before its first record
(``tests/cases/run_next/stop_before_traffic.sv`` as a third top), and the
checker fails with ``RUN NEXT FAIL 4 slices without every kind of read``. The
target passes only when both failures are reported, and it passed. With the
same stop, ``make run-next-slots8`` failed (``workload FAIL exit 1 bench fail
checker fail``), and it refused a run name that the bench lacks.

The survivors themselves
------------------------

In scratch copies of the RTL, which are not kept, each survivor was forced
where the decision selects the pointer (slot 6's bit of ``r8_run_next``
in the screen stage, slot 0's bit of ``r9_run_next`` in the decision stage).
Both pass all six runs with the checker, and every count of reads equals
the clean RTL's. Only the reads with own bits grow.

.. list-table::
   :header-rows: 1

   * - copy
     - reads with own bits (completed run with an advance, extension, without an advance)
     - violations
   * - clean RTL
     - 14, 0, 0
     - 0
   * - survivor 5 forced
     - 540, 48, 102
     - 0
   * - survivor 0 forced
     - 1,065, 1,266, 1,323
     - 0

Limits
------

The invariant holds on the bench's traffic in these six runs and is not a
proof over every reachable state. Parts 1 and 3 follow from how the RTL
builds ``freed``, ``own_run_set`` and ``run_set_next``, while part 2 and the
first-slot check rest on the state that the runs reach. The check watches
the RTL only, not the netlists, and reads the pointer where the decision
consumes it. A new read that fed ``run_end_next`` or ``slot_state_next``
straight from ``run_next`` would not be seen. It has not been run in
Verilator, and the runs ``backpressure``, ``installs``, ``resets``,
``register_resets`` and ``counter_writes`` are not in the target. Sign-off's
equivalence proofs of the slice's survivors and the top's survivor proofs
were not run again.
