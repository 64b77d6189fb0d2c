Speed grade: top clock trunk and grid
=====================================

The speed grade's top was first laid out with release 1.2's top flow at
0.909 ns, over the grade's partitions of commit 697609d (their DEF digests
equal those of their sign-off runs). Two of its targets were short or had no
margin. The skew and OCV between partitions read 88.0 ps at SS against the
grade's 90 ps, on the flow's extraction, which in release 1.2 read 4.9 ps
below sign-off's. The top's static drop at the grade's power (236.4 mW, with
each slice at 50.45 mW and the admission at 32.66 mW from their own sign-off
runs) failed on VSS::

   drop/VDD pass 1.8009 % (at most 2), 12.6 mV at u_slice3 (243, 43.923)
   drop/VSS fail 2.043 % (at most 2), 14.3 mV at u_slice0 (101.304, 128.493)

Clock
-----

In the first layout the tree builder split the tree one buffer below its root
(``clkbuf_1_0_0_clk``, 141.6 ps late at SS), so each partition's own insertion
delay of about 250 ps and about 110 ps of top tree in front of it went unshared.
The worst pair was a slice against the top's own registers, which were
clocked 8 ps before the slices on the mean::

   clk func skew 88.0 ps, budget 90.0 ps, PASS: late u_slice0/u_screen.r9_bm[162]$_DFF_P_/CLK,
     early u_merge.merge_valid$_SDFF_PP0_/CLK, shared to clkbuf_1_0_0_clk/Y (15.8 ps given back;
     mid arrivals of u_slice0 and sou_top 28.3 ps apart)

The grade now places its own trunk before the tree builder runs. A hub sits in
the central channel midway between the slices' clock pins, and one tap for
each column of slices sits between that column's two pins, so that all four
slices see the same wire from the hub. A chain of three buffers runs along the
central and west channels to the admission's clock pin at the south end of
its strip, and a tap beside the hub drives the top's own registers, under
which the tree builder builds the rest with its skew bounded to 20 ps (the top's
own spread of 30 ps at 40 ps was the widest of any group). The trunk's buffers
are SLVT. In RVT the admission's chain arrived 37 ps later, and the
admission's registers about 27 ps after the slices', which every other group
would have had to wait for. After the tree is built, the mean arrival of each group
is estimated (a partition by its clock pin and the midpoint of its view's
clock paths, the top by its registers' mean), and the earliest group is made
later one step at a time, first by the threshold voltage of its tap, then by
delay cells, for as long as the spread narrows. The estimate uses the
extraction rules, because the placement's wire values put the top's tree
about 20 ps later against the partitions than the routed layout has it.

The port's wire to the hub (86 um over ``u_slice2``) has no buffer. The
slices start at the core's south edge, so there is no row near the port.

Grid
----

M8 and M9 straps are already 2.0 um wide, so the grade's grid puts them every
8.64 um instead of every 10.8 um. That is a quarter more metal on both layers,
and 39 supply pins a rail on M9 instead of 31. Before the run the drop was
predicted from release 1.1's grid record (record "Top: grid density against
the static drop"). Its three steps put about 0.8 points of the VSS drop in
M8, 0.26 in M9 and the rest in M6, V6 and M7 next to the partitions' straps.
Scaling the M8 and M9 parts by 0.8 gives 1.80% on VSS and 1.59% on VDD. VSS
came out lower, at 1.73%. VDD fell only 0.05 points: its worst node stays at the
middle of ``u_slice3``, where the drop lies in the slice's M6 straps and the M7
landings, which the change does not touch::

   drop/VDD pass 1.7533 % (at most 2), 12.3 mV at u_slice3 (243, 43.923)
   drop/VSS pass 1.7331 % (at most 2), 12.1 mV at u_slice2 (101.304, 44.307)
   note: static, with ideal supplies: VDD over its 39 pin shapes on M9; VSS over its 39 pin shapes on M9

With the slice's own drop (0.873% and 0.916%) the largest sum over both levels
is 2.65% on VSS, inside the specification's 3%.

Results
-------

Skew is from ``make clock-skew-speed``. Drop is from ``signoff run --only
power,ir`` at 236.4 mW, and the first layout's drop from the same run on that
layout. Slack is from ``signoff run --only slack`` on the ECO stage.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - trunk and grid
   * - skew and OCV at SS, flow's extraction
     - 88.0 ps
     - 80.4 ps
   * - skew and OCV at SS, sign-off's extraction
     - not run
     - 81.5 ps
   * - skew and OCV at FF, flow's and sign-off's extraction
     - 49.4 ps, not run
     - 56.5 ps, 60.0 ps
   * - top drop, VDD and VSS
     - 1.801%, 2.043%
     - 1.753%, 1.733%
   * - flow, setup at SS and hold at FF, global route
     - +35.2 ps, +10.3 ps
     - +23.4 ps, +7.9 ps
   * - flow, setup at SS and hold at FF, ECO stage
     - +42.1 ps, +10.4 ps
     - +36.8 ps, +6.7 ps
   * - sign-off, func setup at SS and hold at FF
     - not run
     - +44.0 ps, +7.2 ps
   * - sign-off, shift setup at SS and hold at FF
     - not run
     - +598 ps, +7.2 ps
   * - cells, SLVT
     - 5,988, 5.2%
     - 6,378, 4.2%
   * - hold buffers
     - 303
     - 564

The worst pair is now the top's own gated FIFO flops against a slice, with
the groups' means within 7 ps of each other (slices 364.7 to 365.2 ps,
admission 371.0 ps, top 371.6 ps at SS on sign-off's extraction)::

   clk func skew 81.5 ps, budget 90.0 ps, PASS: late u_fifo.g_entry[17].word_q[19]$_DFF_P_/CLK,
     early u_slice0/u_capture.q1_slot_tag[17]$_DFF_P_/CLK, shared to clktrunk_hub/Y (11.1 ps given back;
     mid arrivals of sou_top and u_slice0 31.9 ps apart)

The path from ``cpl_ready`` to the completion FIFO's pointers and count was
expected to miss by about 43 ps at 0.909 ns. It is met, since repair made its
cone SLVT (the port buffer, ``OA211x2``, ``OR2x2`` and the four-stage
full-adder chain of ``count_q``)::

   setup/func/SS 0.04404 ns (at least 0), cpl_ready to u_fifo.rd_ptr_q[4]$_SDFFE_PP0P_/D

Flat timing of the grade (``make flat-timing-speed``, sign-off's extraction of
all three levels) passes at both corners: func setup at SS +40.4 ps (inside
``u_slice3``), crossings +119.3 ps, hold at FF +7.9 ps, crossings +50.2 ps.

Failures on the way
-------------------

- With the trunk's tap nets given to the tree builder as the nets to build,
  the gated branches of the FIFO were not balanced, and their flops came
  125 ps after the top's other registers. The trunk's nets are now left
  out of the build instead, and the builder balances the top's tree as a whole.
- Without dont_touch the builder copied the top's tap as a clock gate and
  moved the copy into the merge strip.
- A non-default rule at twice the width on the trunk's nets was routed at
  the default width throughout, while the estimate counted the wide wire. The
  admission's chain then arrived 12 ps later than estimated, so the rule was dropped.
- Nets named like their buffers (``clktrunk_admission1``) stopped sign-off's
  netlist read (a cell and a wire of one name). The trunk's nets end in
  ``_clk``.

Open and unchecked
------------------

- The top's gated FIFO flops arrive up to 15 ps after the mean of its
  registers. They set the worst pair of the skew, and hold repair inside the top
  grew from 303 to 564 buffers (cell area +0.75%), most of them into the FIFO
  entries and the merge.
- At FF the admission is clocked 15 to 17 ps after the slices (SLVT chain against
  the partitions' RVT trees). FF skew rose from 49.4 to 56.5 ps on the flow's
  extraction.
- The balance step relies on the estimate. On this layout the routed top is
  4 to 7 ps later against the partitions than estimated.
- Only slack, power and ir of sign-off were run on the top. Clocks,
  electrical, routing and the decks were not run.
