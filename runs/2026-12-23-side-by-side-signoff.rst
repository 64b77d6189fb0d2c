Sign-off steps side by side
===========================

``make signoff`` ran its 60 steps one after another, and the release run of
release 1.4 took 9,989 s that way (record "Release 1.4: clean sign-off run
and hand-offs"). Of that time, 7,822 s went to the thirteen sign-off runs and
813 s to the layouts. With release 1.5 the run grows to sixteen
configurations, so the steps now run side by side.

Scheme
------

The steps are make jobs over their result files in ``build/signoff/steps``,
as in ``make ci``, with ``SIGNOFF_JOBS = 3`` jobs at a time. Every step keeps
its name, its log, its ``--after`` list and its command, and every tool keeps
the thread count that it pins, so a step builds what it builds in a serial
run. The closing summary is unchanged and counts all 60 steps.

.. list-table::
   :header-rows: 1

   * - job
     - what it runs
     - threads
     - memory
   * - sign-off queue
     - one sign-off run at a time, a top after its partitions' runs
     - 8
     - 30.5 GB at the peak of the derivative's top (measured), most of the
       machine's 47 GB
   * - the other two jobs
     - layouts and the project's checks
     - 4 to 8
     - 1.5 GB for a layout (measured)

A first scheme gave the partitions and the tops a queue each. The
derivative's top then held 30.5 GB in one process of its run (the largest
resident set that ``/usr/bin/time -v`` reports), and the slice's run 9.0 GB
in one process while the machine as a whole held about 30 GB with the slice
and the admission running side by side. A slice's run beside a top's could
then exhaust the machine, and the runs now share one queue. ``SIGNOFF_QUEUES=2`` brings back the two queues for a machine with
the memory, and ``SIGNOFF_JOBS=1`` gives a serial run.

A step waits for another where both would build or read the same files. The
compact and speed partitions wait for release 1.1's partitions, whose
netlists they copy. The compact top waits for the metal ECO, which makes the
patched copy and empties the folder that the compact and speed tops are
synthesized in, and the speed top waits for the compact top. Release 1.4's
admission waits for its slice, which makes that release's copy. A top's scan
shift and the port clock check wait for the shifts that write the
partitions' netlists. Flat timing and skew wait for the sign-off runs of
their release, since they take the sign-off extraction of a layout whose
digest a run's report names, and the drop check waits for the partitions'
runs, whose power it reads. In a serial run these steps came in that order
anyway. With every step replaced by a stand-in that sleeps for its release
1.4 time (scaled down 200 times), a make run of all 60 steps kept every such
order, never had more than three
jobs at once, and ran each step with the same name,
``--after`` list and command as before.

Layouts side by side
--------------------

A fresh clone of commit e8e7853 at ``/work/par``, with the change applied to
``signoff.mk`` and an empty build folder (``/var/cache/sou-par``), built the
thirteen layout steps of releases 1.1 to 1.4 through their result files,
three at a time::

   nice -n 10 make -j 3 build/signoff/steps/layout-sou_slice.result ... \
     build/signoff/steps/layout-sou_top-lp.result

Other work ran on the machine at the same time. All 13 steps passed in 404 s
of wall time (a first run, before the closing summary was last edited, took
460 s and gave the same digests). Make used 500% CPU on average, and the
largest process (``droute.tcl`` of a slice) held 1.5 GB. Only a comment of
``signoff.mk`` changed after this run.

.. list-table::
   :header-rows: 1

   * - step
     - serial (release 1.4 run)
     - start
     - end
     - side by side
   * - ``layout-sou_slice``
     - 102 s
     - 0 s
     - 86 s
     - 86 s
   * - ``layout-sou_admission``
     - 31 s
     - 0 s
     - 36 s
     - 36 s
   * - ``layout-sou_top``
     - 38 s
     - 86 s
     - 122 s
     - 36 s
   * - ``layout-sou_top-eco``
     - 31 s
     - 145 s
     - 180 s
     - 35 s
   * - ``layout-sou_slice-compact``
     - 80 s
     - 90 s
     - 175 s
     - 85 s
   * - ``layout-sou_admission-compact``
     - 21 s
     - 36 s
     - 64 s
     - 28 s
   * - ``layout-sou_top-compact``
     - 66 s
     - 180 s
     - 249 s
     - 69 s
   * - ``layout-sou_slice-speed``
     - 77 s
     - 93 s
     - 179 s
     - 86 s
   * - ``layout-sou_admission-speed``
     - 29 s
     - 65 s
     - 93 s
     - 28 s
   * - ``layout-sou_top-speed``
     - 145 s
     - 250 s
     - 404 s
     - 154 s
   * - ``layout-sou_slice-lp``
     - 72 s
     - 0 s
     - 90 s
     - 90 s
   * - ``layout-sou_admission-lp``
     - 18 s
     - 122 s
     - 144 s
     - 22 s
   * - ``layout-sou_top-lp``
     - 103 s
     - 176 s
     - 290 s
     - 114 s
   * - all 13
     - 813 s
     -
     -
     - 404 s

The longest chain runs through the patched copy (slice, top, metal ECO,
compact top, speed top), 380 s of the 404.

Every DEF keeps its recorded digest (SHA-256 of ``eco.def``, first 16 hex
digits shown; all 64 are equal, in both runs):

.. list-table::
   :header-rows: 1

   * - release
     - level
     - recorded
     - side by side
   * - 1.1
     - slice
     - ``4f38d7c9ab69addd``
     - ``4f38d7c9ab69addd``
   * - 1.1
     - admission
     - ``3d761d16d359f7d9``
     - ``3d761d16d359f7d9``
   * - 1.1
     - top
     - ``64286c5f7cc16b1d``
     - ``64286c5f7cc16b1d``
   * - 1.1
     - top, metal ECO
     - ``f9f1981f07a53cd8``
     - ``f9f1981f07a53cd8``
   * - 1.2
     - slice
     - ``c3739d20c3b16d38``
     - ``c3739d20c3b16d38``
   * - 1.2
     - admission
     - ``6e228c725d6d436a``
     - ``6e228c725d6d436a``
   * - 1.2
     - top
     - ``9c0a7ea11320f98e``
     - ``9c0a7ea11320f98e``
   * - 1.3
     - slice
     - ``b881a8b1b1082c72``
     - ``b881a8b1b1082c72``
   * - 1.3
     - admission
     - ``ce45bbf97d9011c1``
     - ``ce45bbf97d9011c1``
   * - 1.3
     - top
     - ``e40ce8514ea85762``
     - ``e40ce8514ea85762``
   * - 1.4
     - slice
     - ``e123d6ab474046ef``
     - ``e123d6ab474046ef``
   * - 1.4
     - admission
     - ``f1271da2143bb827``
     - ``f1271da2143bb827``
   * - 1.4
     - top
     - ``44b96c0388cd91a9``
     - ``44b96c0388cd91a9``

Expected time of the release run
--------------------------------

With one sign-off run at a time the runs set the time, and the layouts and
checks fit beside them. The thirteen runs of releases 1.1 to 1.4 took
7,822 s in the release 1.4 run. The derivative's first pass took 1,264 s for
the slice and 674 s for the admission, side by side, and 1,432 s for the
top, so its three runs take about 3,000 s one after another.

.. list-table::
   :header-rows: 1

   * - run
     - serial
     - side by side
   * - ``make signoff``, releases 1.1 to 1.4 (60 steps)
     - 9,989 s (measured)
     - about 8,200 s
   * - ``make signoff``, sixteen configurations (76 steps)
     - about 13,800 s
     - about 11,300 s: 10,800 s of runs, the first layout before them and
       the last release's checks after them
   * - the hand-offs, three at a time after the runs
     - about 4,400 s
     - about 1,600 s
   * - release run in all
     - about 18,200 s (5.1 h)
     - about 12,900 s (3.6 h)

The release run is therefore expected to take about 3.6 hours, within the
aim of four, on a machine as fast as this one. Two queues would take it to
2.4 to 2.9 hours on a machine with the memory for two runs at once.

Not checked
-----------

- No whole ``make signoff`` was run with this scheme. The slice's memory in
  its own run was not measured, and the expected time rests on the first
  pass's run times, two of them made side by side.
- Sign-off's fault check copies the project while other steps write in the
  build folder, and a check that runs past its time-out under load fails.
  Neither case was tried. Either shows as a failed check, never as a pass.
- The project's checks (scan shift, flat timing, skew, drop, port clocks)
  were not run side by side here, only ordered by the stand-in.
- The derivative's 16 steps joined the list after this run, and were
  ordered by the stand-in only.
