Release 1.4: clean sign-off run and hand-offs
=============================================

The release run of commit 06dc2c7 was made in a fresh clone, detached at that
commit and never moved, with an empty build folder: ``make signoff
SIGNOFF_FLAGS=--release``, then ``make handoff``, ``handoff-compact`` and
``handoff-lp`` side by side, then ``handoff-eco`` and ``handoff-speed`` side by
side. It builds releases 1.1 (base and ECO), 1.2, 1.3 and 1.4.

Sign-off
--------

All 60 steps passed in 9,989 s, and every one of the thirteen configurations
gave SIGNOFF PASS at ``--release``. The last line of each run::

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
   SIGNOFF PASS sou_slice-lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sou_admission-lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sou_top-lp: 31 passed; not applicable: frozen, antenna, rebuilt

Every layout's DEF digest (first eight hex digits of SHA-256) is its
record's, and release 1.4's are those of the layouts that its recorded
sign-off runs judged:

.. list-table::
   :header-rows: 1

   * - release
     - slice
     - admission
     - top
   * - 1.1
     - ``4f38d7c9``
     - ``3d761d16``
     - ``64286c5f``, ECO ``f9f1981f``
   * - 1.2
     - ``c3739d20``
     - ``6e228c72``
     - ``9c0a7ea1``
   * - 1.3
     - ``b881a8b1``
     - ``ce45bbf9``
     - ``e40ce851``
   * - 1.4
     - ``e123d6ab``
     - ``f1271da2``
     - ``44b96c03``

Release 1.4's worst paths in ``func`` (``scripts/signoff_figures.py``)::

   sou_slice-lp      func   setup  SS          +19.3  u_progress.p11_missing[75]$_DFF_P_/QN to u_progress.prg_missing[7]$_DFF_P_/D
   sou_slice-lp      func   hold   FF           +9.5  upd_idx[3]$_DFF_P_/QN to u_history.entry_idx[26]$_DFF_P_/SI
   sou_admission-lp  func   setup  SS          +58.3  map_word_q[23]$_DFF_P_/QN to scan_out[0]
   sou_admission-lp  func   hold   FF           +7.4  s2_set[5]$_DFF_P_/QN to in_data_q[9]$_DFF_P_/SI
   sou_top-lp        func   setup  SS          +75.2  cpl_ready to u_fifo.wr_ptr_q[4]$_SDFFE_PP0P_/D
   sou_top-lp        func   hold   FF           +6.7  reg_write to u_bridge_reg.hold_write$_DFFE_PP_/D

Its power lines::

   sou_slice-lp      power total pass 23.74 mW on the run test=workload, mode func, corner TT
   sou_admission-lp  power total pass 19.55 mW on the run test=workload, mode func, corner TT
   sou_top-lp        power total pass 116.6 mW on the run test=workload, mode func, corner TT
   note: activity is counted from 7740.5 to 20744.5 ns of the run's 21648.4
   note: each sou_slice counts with the 23.74 mW of its own run
   note: each sou_admission counts with the 19.55 mW of its own run

Its own checks in the same run: ``make flat-timing-lp`` passes at SS and FF,
``make clock-skew-lp`` reads 87.4 ps at SS, ``make port-clocks-lp`` passes
its 20 runs, and scan shift, ``xcheck-lp``, ``targets-lp`` and ``top-ir-lp``
pass. Every figure equals that of the record "Release 1.4: port clocks
gated".

Hand-offs
---------

Each hand-off wrote 51 files, read every one of them back with no FAIL line,
and wrote a MANIFEST that names commit 06dc2c7:

.. list-table::
   :header-rows: 1

   * - target
     - release
     - time
     - result
   * - ``make handoff``
     - 1.1, base
     - 688 s
     - hand-off PASS: 51 files
   * - ``make handoff-compact``
     - 1.2
     - 700 s
     - hand-off PASS: 51 files
   * - ``make handoff-lp``
     - 1.4
     - 685 s
     - hand-off PASS: 51 files
   * - ``make handoff-eco``
     - 1.1, with the ECO's top
     - 704 s
     - hand-off PASS: 51 files
   * - ``make handoff-speed``
     - 1.3
     - 730 s
     - hand-off PASS: 51 files

The first three ran side by side, then the last two.

CI
--

``.ci/run`` in a fresh clone of 06dc2c7 with an empty HOME, beside the
release run: 59 passed, 0 failed, 713 s (709 s of steps). It now runs release
1.4's copy, the top's bench with its assertion on the RTL, the placement of
its three levels, their early sign-off and floorplan checks, ``xcheck-lp`` and
``targets-lp``.

What went wrong
---------------

- The sign-off run's closing summary counted 51 steps, not 60. Its list of
  steps was expanded before the release 1.4 make file that names the ``lp``
  levels is read, so the three layouts, the three sign-off runs and the three
  scan shifts of release 1.4 were left out of the count. All 60 steps ran and
  passed, as the run's own lines show, and the summary's 51 were the rest.
  The list is now expanded where it is used, and counts 60.
- After the run had ended, a dry run of the ``signoff`` target (``make -n
  -p``) was started in the release clone to count the steps. Make runs the
  lines that call make even in a dry run, so the result and log files of the
  steps run that way were written again, with 0 s and the dry run's output.
  The run's own output, the sign-off runs' reports and logs, the layouts and
  the checks' summaries were not touched (their times are those of the run),
  and the figures above come from those. The hand-offs then ran on the same
  build.
