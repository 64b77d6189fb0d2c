Release 1.3: clean sign-off run and hand-off
============================================

Release 1.3 adds the 1.1 GHz speed grade (plan, section "Speed grade") to
releases 1.1 and 1.2. Its sign-off run is one run in a fresh clone of commit
27a7cbc, with an empty build folder, without moving the checkout::

   make signoff SIGNOFF_FLAGS=--release

``make signoff`` rebuilt every level of the three releases to GDS, release
1.1's metal ECO, ran ``signoff run --release -j 8`` on each of the ten
configurations (each top after its partitions' runs) and the project's own
checks of every release. All 45 steps passed; the steps, run one after another,
took 12,838 s together::

   pass layout-sou_slice               156 s
   pass layout-sou_admission            60 s
   pass layout-sou_top                  65 s
   pass signoff-sou_slice             1146 s
   pass signoff-sou_admission          290 s
   pass signoff-sou_top               1502 s
   pass flat-timing                     27 s
   pass clock-skew                      24 s
   pass scan-shift-sou_slice           102 s
   pass scan-shift-sou_admission        19 s
   pass scan-shift-sou_top             286 s
   pass xcheck                           0 s
   pass targets                          1 s
   pass top-ir                           9 s
   pass layout-sou_top-eco              57 s
   pass signoff-sou_top-eco           1567 s
   pass flat-timing-eco                 30 s
   pass scan-shift-sou_top-eco         300 s
   pass layout-sou_slice-compact       150 s
   pass layout-sou_admission-compact    44 s
   pass layout-sou_top-compact         123 s
   pass signoff-sou_slice-compact     1064 s
   pass signoff-sou_admission-compact   330 s
   pass signoff-sou_top-compact       1432 s
   pass flat-timing-compact             31 s
   pass clock-skew-compact              32 s
   pass scan-shift-sou_slice-compact   120 s
   pass scan-shift-sou_admission-compact    19 s
   pass scan-shift-sou_top-compact     253 s
   pass xcheck-compact                   1 s
   pass targets-compact                  1 s
   pass top-ir-compact                   7 s
   pass layout-sou_slice-speed         141 s
   pass layout-sou_admission-speed      42 s
   pass layout-sou_top-speed           288 s
   pass signoff-sou_slice-speed       1072 s
   pass signoff-sou_admission-speed    290 s
   pass signoff-sou_top-speed         1284 s
   pass flat-timing-speed               25 s
   pass clock-skew-speed                23 s
   pass scan-shift-sou_slice-speed     115 s
   pass scan-shift-sou_admission-speed    19 s
   pass scan-shift-sou_top-speed       281 s
   pass targets-speed                    5 s
   pass top-ir-speed                     5 s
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

The layouts have the DEF digests (first 16 hex digits of SHA-256) of their
records, so releases 1.1 and 1.2 are unchanged and the grade's layouts are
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

Worst paths of the grade
------------------------

Slack in ps, sign-off's figures per mode, ports included
(``scripts/signoff_figures.py``), setup at SS and hold at FF::

   sou_slice-speed      func   setup  SS   +40.5  u_progress.p11_missing[8] to u_progress.prg_missing[6]
   sou_slice-speed      shift  setup  SS  +368.1  rst_n to write_clear
   sou_slice-speed      func   hold   FF   +10.3  u_progress.prg_conn[10] to u_history.entry_base[159]/SI
   sou_admission-speed  func   setup  SS   +54.6  drain_count_q[4] to scan_out[1]
   sou_admission-speed  shift  setup  SS  +116.1  rst_n to in_ready
   sou_admission-speed  func   hold   FF    +7.4  upd0_base[11] to upd_base_q[0][11]
   sou_top-speed        func   setup  SS   +44.0  cpl_ready to u_fifo.rd_ptr_q[4]
   sou_top-speed        shift  setup  SS  +598.0  u_bridge_reg.hold_wdata[17] to u_bridge_core.acc_wdata[17]
   sou_top-speed        func   hold   FF    +7.2  u_merge.prg_merge_data[24] to u_fifo.g_entry[15].word_q[0]/SI

Releases 1.1 and 1.2 read the figures of their records (release 1.1: slice
+27.5 / +543.9 ps and +9.0 ps, admission +66.5 / +23.9 ps and +7.5 ps, top
ECO +41.4 / +691.6 ps and +4.3 ps).

Hand-off
--------

In the same clone and build folder, after the sign-off run and without
moving the checkout::

   make handoff        hand-off PASS: 51 files, 1,466 s
   make handoff-eco    hand-off PASS: 51 files, 1,082 s

Each read every file back with no miss and each level's sign-off verdict as
PASS.

Not run: ``make handoff-compact`` and ``make handoff-speed``. The sign-off
run took longer than planned (12,838 s of steps, against 5,267 s for
release 1.2's), and the session ran out of time before these two hand-offs.
They remain open: release 1.2's and release 1.3's hand-offs have not been
made from this clone.

A second release run of 27a7cbc in a fresh clone made the sign-off run and
all four hand-offs (record "Release 1.3: second clean run, with all four
hand-offs").

CI (``.ci/run`` in a fresh clone of 27a7cbc with an empty HOME) passed all
44 steps in 728 s, beside the grade's work.

Not run: the sign-off command's DRC runs on its own sample of windows, and
ASAP7 has no antenna rules and no LVS deck. The register files have a
typical-only view and no layout, so every path through them is an estimate.
