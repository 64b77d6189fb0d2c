Release 1.5: closure
====================

The derivative's die goals were locked at its RTL freeze, from the frozen
netlists at 53% on the placement grid and the 2:1 top: 16,550 um2 a slice,
3,000 um2 for the admission and 87,800 um2 for the top. The first pass met
the slice's and the top's, and missed the admission's by one row pair. Its
skew before routing missed the 100 ps budget, and two slice mutant
survivors rested on a reason from reading the logic. This record covers the
three changes and the sign-off runs of ``sou_slice-slots8``,
``sou_admission-slots8`` and ``sou_top-slots8`` that followed, with
``--record``, one at a time on eight threads. The layouts are those of
commit 0139836, with DEF digests ``788f2824`` (slice, the first pass's),
``f1271da2`` (admission, release 1.4's) and ``9bf5db88`` (top).

Admission
---------

The derivative keeps release 1.4's admission netlist, and the first pass
sized its strip again from the cells, which gave 18.576 x 162.0 um
(3,009.3 um2). The setup of ``sou_admission-slots8`` is now release 1.4's,
with its 160.38 um core height, and the rebuilt DEF is release 1.4's byte for
byte (``f1271da2``). The strip is 2,999.3 um2 against the goal of 3,000 um2,
and the top centres it 24.03 um from its north and south edges, where its
pins toward the slices, between 20% and 80% of its height, still face the
central channel.

Clock
-----

The skew script's arrival table before routing (``make
clock-skew-slots8-cts``, SS, mid arrivals) showed the groups' mean arrivals
apart. The compact top's RVT buffer in front of each partition's clock pin,
which release 1.2 added because its tree clocked the partitions about 20 ps
before the top's own registers, now put the larger slices 10 ps and the
admission 21 ps after them. The worst pair was the admission late against
the top's registers early, 101.1 ps. The buffer now stands only in front of
the slices, as LVT, and the admission has none.

.. list-table:: Skew at SS before routing (flow extraction of the partitions, estimates at the top's tree)
   :header-rows: 1

   * - top
     - slices, mean
     - admission, mean
     - top's registers, mean
     - all pairs
     - pairs with paths
   * - RVT buffer before every partition
     - 540.7 ps
     - 552.6 ps
     - 531.0 ps
     - 101.1 ps, FAIL
     - 101.1 ps, FAIL
   * - no buffer
     - 521.8 ps
     - 536.0 ps
     - 531.0 ps
     - 97.9 ps
     - 97.9 ps
   * - LVT buffer before the slices only
     - 535.3 ps
     - 536.0 ps
     - 531.1 ps
     - 96.0 ps
     - 94.4 ps

The worst pair is now a slice late against the top's registers early (and,
on all pairs, two slices that share no path). What is left is the spread of
about 30 ps inside a slice (520.6 to 551.0 ps of mid arrival) and the OCV
on about 380 ps of latency after the last shared buffer
(``clkbuf_1_0_0_clk``), which gives back 18.6 ps. At FF the skew is 62.5 ps. The table of the last row is
``runs/clock_skew_slots8_cts.txt``.

The skew script now also reports each pair of groups with a constrained path
between them, found by the timer, and holds the budget on that figure as
well as on all pairs. Of the fifteen pairs, nine have paths: the admission
with every slice and with the top, and every slice into the top. The six
pairs of slices have none.

The slice's own tree was tried with the tree builder's options on the placed
slice, in a scratch script that is not kept: larger leaf clusters (48 and 64
sinks), a longer distance between buffers, cloned clock gates, a 20 ps bound
on skew and slew aims of 60 and 80 ps. The latest register stayed at 330.8
to 348.4 ps against 336.1 ps at SS, and the tree kept seven to nine levels. Its depth
comes from the stage clock gates. Stage 9's clock gate is reached after the
root and one leaf buffer (123 ps), and its own tree spans the slice in four
more levels of about 50 ps each. None of the options changes that, so the
slice's tree and its clock pin stay as they were.

Run pointers
------------

The invariant behind slice survivors 5 and 0 is checked on the bench's
traffic by ``make run-next-slots8`` and seen to fail on a planted fault by
``make run-next-slots8-fault`` (record "Release 1.5: next pointers of the
slice's run logic"). Both passed again in this pass.

Sign-off
--------

.. list-table:: ``signoff run --record``, eight threads, one run at a time
   :header-rows: 1

   * - level
     - verdict
     - setup func / shift, SS
     - hold, FF
     - power at TT, traffic window
     - drop VDD / VSS
     - die, um2 (goal)
     - mutants, all / control
     - time, largest process
   * - slice
     - PASS
     - +20.1 / +557.2 ps
     - +7.5 ps
     - 31.37 mW (39)
     - 0.346 / 0.362%
     - 16,540.7 (16,550)
     - 26 of 30 / 17 of 20
     - 1,292 s, 9.5 GB
   * - admission
     - PASS
     - +58.3 / +119.8 ps
     - +7.4 ps
     - 19.62 mW (22)
     - 0.220 / 0.269%
     - 2,999.3 (3,000)
     - 29 of 30 / 18 of 20
     - 345 s, 2.3 GB
   * - top
     - PASS
     - +44.1 / +682.9 ps
     - +6.2 ps
     - 147.30 mW (181)
     - 0.967 / 0.772%
     - 87,797.3 (87,800)
     - 29 of 30 / 19 of 20
     - 1,395 s, 30.5 GB

Every check passed at every level. ``record`` wrote each run's figures to
``runs/signoff.csv``, so the pending rows of the first pass (``record`` at
all three levels and the top's ``levels``) are gone. The slice's layout and
figures are the first pass's. The admission's are release 1.4's layout with
the derivative's bench and traffic window (release 1.4 read 19.55 mW). The
top gained 13.6 ps of setup and 1.9 ps of hold on the first pass, and its
worst setup path is now ``cpl_ready`` into the completion FIFO's count.
The survivors are the first pass's: slice 0, 5, 11, 12, 95, 102 and 103,
admission 5, 90 and 96, top 18 and 99, with the reasons of the records
"Mutants of the top and the partitions" and "Release 1.5: the derivative's
bench".

The top's survivors were again not tried for equivalence. Its proof, a
synthesis of the top's RTL and mutants, was killed by the kernel's
out-of-memory handler (``yosys exited with -9``) at 21.3 GB of its own while
the run's other jobs held the rest of the machine's 47 GB. The machine's
used memory peaked at 47.2 GB in that minute, and the run's largest process
was 30.5 GB (maximum resident set, 10^6 kB to the GB). During the CI run of
the same session the handler killed a proof at 28.5 GB. Two runs of only the bench and mutants
followed, with nothing else on the machine. On two threads
(``--only lock,design,bench,mutants -j 2``, 1,014 s) the proof was killed
again, at 25.0 GB, with 47.1 GB of the machine in use and a largest process
of 30.5 GB, so even two of the run's jobs side by side exceed the machine.
On one thread (``-j 1``) the proof's synthesis finished, at a peak of
30.4 GB in 859 s, and the survivors' proofs ran after it. The run took
3,239 s, with a largest process of 31.1 GB, and the mutants check gave the
same 29 of 30 and 19 of 20 with no survivor proved equivalent. Survivor 18's
miter came out satisfiable, so the proof finds a difference that the bench
does not reach, and survivor 99's proof left an empty log under its 20 s CPU
limit. Both keep the written reasons of the record "Mutants of the top and
the partitions". The full run keeps ``-j 8``, since at one thread the bench
alone took 2,069 s. The proof needs the machine to itself, which only a
run on one thread gives it here.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing-slots8``, sign-off's extraction
     - PASS: setup +20.1 ps at SS (inside a slice), hold +6.3 ps at FF (the
       top's own logic); crossings +133.7 ps setup at SS and +62.4 ps hold
       at FF
   * - ``make clock-skew-slots8``, signed top
     - PASS: 98.9 ps at SS on all pairs (two slices with no path), 90.9 ps
       between groups with paths (a slice late against the admission), FF
       56.6 ps (``runs/clock_skew_slots8.txt``)
   * - ``make clock-skew-slots8-cts``, before routing
     - PASS: 96.0 ps at SS on all pairs, 94.4 ps with paths, FF 62.5 ps
       (``runs/clock_skew_slots8_cts.txt``)
   * - ``make scan-shift-sou_top-slots8``
     - PASS: 37 chains, 23,950 flops, 1,786 shift cycles
   * - ``make port-clocks-slots8``
     - PASS: 22 runs, RTL and signed netlists
   * - ``make top-ir-slots8``
     - PASS: 0.327% (the top's own grid)
   * - ``make targets-slots8``, ``make xcheck-slots8``
     - PASS (block 249,719 cells, SLVT 0%); 0 unknown control outputs
   * - ``make run-next-slots8``, ``run-next-slots8-fault``
     - PASS

Not run or open
---------------

- The skew margin is 9.1 ps between groups with paths and 1.1 ps on all
  pairs on the signed top, 5.6 ps and 4.0 ps before routing. A shorter slice
  tree, the plan's first means, was not found with the tree builder's
  options, and the slice's clock pin was not moved to the middle of its edge.
- The slice's survivors 0 and 5 have a checked invariant on the bench's
  traffic, not a proof.
- No whole ``make signoff`` of the sixteen configurations has run, and the
  hand-offs of the derivative are not written.
