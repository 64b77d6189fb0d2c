Speed grade: partitions at 0.909 ns
===================================

The speed grade places release 1.2's partition netlists in release 1.2's
compact outlines, with ``clk`` at 0.909 ns and the grade's port budgets
(639 ps output delay, 530 ps input delay). Its setups add SLVT to the cells
that repair may choose from, and change nothing else. Each partition was
laid out once from its floorplan to its ECO stage, with four threads, at
commit fcebccf with the SLVT fill of dcddefc. The first layout of each
closed, so no other attempt was made.

The plan expected the slice to miss by 50 to 80 ps at the grade's period,
from a wall of register paths at +35 to +45 ps at 1.0 GHz. Repair after
placement swapped about 4,500 cells to SLVT on those cones and met the
period at every stage. Hold repair used RVT buffers alone (2,779 in the
slice), so the SLVT share stayed at 17.8% of the slice's cells.

The first final stage stopped with ``DPL-0050`` (no fillers for the SLVT
implant). The fill of every stage now names the fillers of every threshold
voltage in use.

Flow
----

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - cells
     - SLVT
     - setup at SS
     - hold at FF
   * - slice
     - place
     - 30,545
     - 16.6%
     - +44.0 ps
     - +17.3 ps
   * - slice
     - clock
     - 32,770
     - 14.2%
     - +8.3 ps
     - +6.8 ps
   * - slice
     - global route
     - 33,569
     - 18.0%
     - +15.2 ps
     - +8.4 ps
   * - slice
     - route and ECO stage
     - 34,028
     - 17.8%
     - +27.7 ps
     - +10.9 ps
   * - admission
     - place
     - 2,596
     - 2.8%
     - +52.7 ps
     - +17.2 ps
   * - admission
     - clock
     - 3,293
     - 3.1%
     - +20.3 ps
     - +5.0 ps
   * - admission
     - route and ECO stage
     - 3,390
     - 5.7%
     - +35.6 ps
     - +7.9 ps

The ECO stage found no failing endpoint in the slice. In the admission it
repaired hold at the flow's margin and left setup as it was.

Sign-off
--------

Whole sign-off runs of the ECO-stage layouts (``signoff run
signoff/sou_slice-speed.toml`` and ``sou_admission-speed.toml``, eight
threads, with ``--record``). The register files count at 1.65 mW each. The
slice's VSS drop of 0.916% is the closest figure to its limit of 1%.

.. list-table::
   :header-rows: 1

   * - level
     - func setup SS
     - func hold FF
     - shift setup SS
     - power TT
     - drop VDD / VSS
     - verdict
   * - slice
     - +40.5 ps
     - +10.3 ps
     - +368.1 ps
     - 50.45 mW
     - 0.873% / 0.916%
     - SIGNOFF PASS
   * - admission
     - +54.6 ps
     - +7.4 ps
     - +116.1 ps
     - 32.66 mW
     - 0.359% / 0.287%
     - SIGNOFF PASS

Worst paths in sign-off's timing reports::

  slice      setup/func/SS   0.040455 ns, u_progress.p11_missing[8] to u_progress.prg_missing[6]
  slice      hold/func/FF    0.010288 ns, u_progress.prg_conn[10] to u_history.entry_base[159]/SI
  admission  output_setup/func/SS  0.05458 ns, drain_count_q[4] to scan_out[1]
  admission  hold/func/FF    0.007373 ns, upd0_base[11] to upd_base_q[0][11]
  admission  output_setup/shift/SS 0.11608 ns, rst_n to in_ready

The slice's worst path is the progress word, as at 1.0 GHz. The admission's
shift-mode path from ``rst_n`` to ``in_ready`` has 270 ps (909 ps less the
639 ps output delay) and keeps +116.1 ps.

Not checked here: the partitions in the top's tree and in flat timing, which
the top's runs cover.
