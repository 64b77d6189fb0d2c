Release 1.3: second clean run, with all four hand-offs
======================================================

The first release run of release 1.3 (record "Release 1.3: clean sign-off
run and hand-off") passed its sign-off and two of its four hand-offs; the
session ended before ``make handoff-compact`` and ``make handoff-speed``. The
issue asks for the sign-off run and every hand-off in one clone of one
commit, so the whole run was made again on a new machine: a fresh clone of
the release commit 27a7cbc at /work/rel13, detached at that commit and never
moved, with an empty build folder::

   make signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-compact
   make handoff-eco
   make handoff-speed

Sign-off run
------------

``make signoff`` rebuilt every level of the three releases to GDS, release
1.1's metal ECO, ran ``signoff run --release -j 8`` on each of the ten
configurations (each top after its partitions' runs) and the project's own
checks of every release. All 45 steps passed in 7,275 s of wall time; the
steps ran one after another (on this machine in about 57% of the first run's
12,838 s)::

   pass layout-sou_slice                75 s
   pass layout-sou_admission            27 s
   pass layout-sou_top                  33 s
   pass signoff-sou_slice              619 s
   pass signoff-sou_admission          171 s
   pass signoff-sou_top                857 s
   pass flat-timing                     13 s
   pass clock-skew                      13 s
   pass scan-shift-sou_slice            52 s
   pass scan-shift-sou_admission        10 s
   pass scan-shift-sou_top             159 s
   pass xcheck                           0 s
   pass targets                          1 s
   pass top-ir                           5 s
   pass layout-sou_top-eco              33 s
   pass signoff-sou_top-eco            923 s
   pass flat-timing-eco                 13 s
   pass scan-shift-sou_top-eco         153 s
   pass layout-sou_slice-compact        83 s
   pass layout-sou_admission-compact    24 s
   pass layout-sou_top-compact          59 s
   pass signoff-sou_slice-compact      612 s
   pass signoff-sou_admission-compact   190 s
   pass signoff-sou_top-compact        838 s
   pass flat-timing-compact             14 s
   pass clock-skew-compact              13 s
   pass scan-shift-sou_slice-compact    58 s
   pass scan-shift-sou_admission-compact    10 s
   pass scan-shift-sou_top-compact     126 s
   pass xcheck-compact                   0 s
   pass targets-compact                  1 s
   pass top-ir-compact                   3 s
   pass layout-sou_slice-speed          76 s
   pass layout-sou_admission-speed      23 s
   pass layout-sou_top-speed           163 s
   pass signoff-sou_slice-speed        657 s
   pass signoff-sou_admission-speed    174 s
   pass signoff-sou_top-speed          750 s
   pass flat-timing-speed               14 s
   pass clock-skew-speed                14 s
   pass scan-shift-sou_slice-speed      61 s
   pass scan-shift-sou_admission-speed    10 s
   pass scan-shift-sou_top-speed       134 s
   pass targets-speed                    4 s
   pass top-ir-speed                     3 s
   45 passed, 0 failed

The last line of each sign-off run::

   SIGNOFF PASS sou_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sou_admission: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sou_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sou_top-eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS sou_slice-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sou_admission-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sou_top-compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sou_slice-speed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sou_admission-speed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sou_top-speed: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every layout's DEF digest (first 16 hex digits of SHA-256, as each sign-off
run's report lists its inputs) equals the first release run's and the
records', so releases 1.1 and 1.2 are unchanged and the grade's layouts are
those of the recorded sign-off runs::

   sou_slice              4f38d7c9ab69addd   release 1.1
   sou_admission          3d761d16d359f7d9
   sou_top                64286c5f7cc16b1d
   sou_top (ECO)          f9f1981f07a53cd8
   sou_slice-compact      c3739d20c3b16d38   release 1.2
   sou_admission-compact  6e228c725d6d436a
   sou_top-compact        9c0a7ea11320f98e
   sou_slice-speed        b881a8b1b1082c72   release 1.3
   sou_admission-speed    ce45bbf97d9011c1
   sou_top-speed          e40ce8514ea85762

The grade's figures are those of the first release run and of the recorded
runs: slice +40.5 / +368.1 ps setup (``func`` / ``shift``, SS) and +10.3 ps
hold (FF), admission +54.6 / +116.1 ps and +7.4 ps, top +44.0 / +598.0 ps
and +7.2 ps (``scripts/signoff_figures.py`` on the three runs); flat timing
+40.4 ps setup and +5.8 ps hold; clock skew 81.5 ps at SS against 90 ps.

Hand-off
--------

After the sign-off run, in the same clone and build folder at 27a7cbc, two
hand-offs at a time (``make handoff`` beside ``make handoff-compact``, then
``make handoff-eco`` beside ``make handoff-speed``; each writes its own
folder)::

   make handoff          hand-off PASS: 51 files,   574 s   MANIFEST e5873bab6cdf029f
   make handoff-compact  hand-off PASS: 51 files,   581 s   MANIFEST e6265b3fb44eed4e
   make handoff-eco      hand-off PASS: 51 files,   607 s   MANIFEST 8cc5ade20ce13c92
   make handoff-speed    hand-off PASS: 51 files,   614 s   MANIFEST fa1ddb8aacca3ee1

Each printed 60 PASS lines and no FAIL line: every level's sign-off verdict
as PASS, each signed input as its sign-off run read it, and each level's
LEF, netlist ports, Liberty per corner, SDC per mode and corner, GDS size,
GDS pins and merged blocks read back. Each hand-off ran its flat timing
again, with PASS at SS and FF. Each MANIFEST names commit
27a7cbce3000a8d49747c833ea20e507dd4efe78. Each hand-off also wrote its release's
top abstract and timing views (``build/sou_top/views.done``, the ECO top's,
the compact top's and the grade's top's), which ``make signoff`` does not
build.

So release 1.3's sign-off run and all four hand-offs ran in one fresh clone
of one commit, 27a7cbc, without moving it.

Not run, as in every sign-off of this project: the sign-off command's DRC
runs on its own sample of windows, and ASAP7 has no antenna rules and no LVS
deck. The register files have a typical-only view and no layout, so every
path through them is an estimate. The three SPEF files of a level
are equal (one digest in each MANIFEST), since the kit has one set of
extraction rules, as the README lists.
