Design review
=============

The plan was reviewed twice by reviewers who had no part in it and who worked
concrete cases through it. The first review (R1 to R10) took the requirements
and the plan. The second (cases 1 to 6) also took the requirements and the plan, and ran
nothing. The plan of release 1.2, which places the same unit in a compact
outline, was reviewed in the same way against the requirements, the locked
limits and release 1.1 (C1 to C3). The plan of release 1.3, the same unit
as a 1.1 GHz speed grade, and its locked limits were read once against the
requirements and release 1.2 for failures against the budgets (S1 to S3).
The plan of release 1.4, which stops the register files' port clocks while
their enables are low, and its locked limits were read once against the
requirements, the project as released and the activity and power reports of
release 1.1's sign-off runs (P1 to P3). The plan of release 1.5, a
derivative with eight slots per connection, and its locked limits were read
once against the requirements, the earlier releases' plan, the released RTL
and bench and the first synthesis record (D1 to D5). Its first full pass
was then read against its records and the die goals locked at its freeze
(F1 to F3).
Every finding below came with its failing case, and the plan and the
interface specification now carry the fix. The fixes of S2, P1 and P2 are
also in the locked limits. Bench runs are named by their ``+test=``
argument.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A signal and its only packet in back-to-back cycles: each misses the
       other, and the signal is never released.
     - serious
     - Whole state forwarded from the last decisions of the same local index
       (Q, Q1, R8 and R9 replacement, ``k`` = 1 forward).
     - pipeline model, ``hazards``
   * - R2
     - The completing packet and its duplicate one record later: the
       duplicate sets the position that now stands for PSN + 256.
     - serious
     - Stale recheck at the decision against the newest base (window rule of
       the slice), with the ``k`` = 1 advance correction.
     - pipeline model, ``hazards``
   * - R3
     - A repeated signal 1 to 10 records after the completing packet is
       released again or takes a slot for the next window.
     - serious
     - Signals are rechecked against the newest base like packets.
     - pipeline model, ``hazards``
   * - R4
     - Every record completes a range: 16 FIFO entries against a credit loop
       of 18 cycles drop the rate to 0.94 records per cycle.
     - serious
     - Credits and FIFO depth derived from the loop at the bound: 19 needed,
       24 built.
     - ``workload``, ``backpressure``
   * - R5
     - After an odd number of accesses, ``reg_rst_n`` alone puts a toggle
       handshake out of step and every read returns the previous data.
     - serious
     - Four-phase level handshake with a synchronized core-ready flag.
     - ``resets``
   * - R6
     - ``rst_n`` falls between edges and ``in_ready`` stays high for three
       edges, so three records are taken and lost in reset.
     - serious
     - Synchronizers assert at once, ``in_ready`` and ``reg_ack`` gated by
       their domain's synchronized reset.
     - ``resets``
   * - R7
     - 300 + 300 + 370 + 30 ps fills the cycle and leaves nothing for skew
       and OCV between partitions.
     - serious
     - Budget of 270, 230, 370, 30 and 100 ps, port registers ungated, tree
       balanced across partitions.
     - partition runs, flat timing run
   * - R8
     - ``SLOTS`` = 6 to meet the cell estimate gives 32 macros against 28.
     - serious
     - ``SLOTS`` built at 4, a size miss corrects the planned size instead.
     - first synthesis record in ``runs/``; the slice's unit bench
       (``tests/slice``) elaborates and simulates ``SLOTS`` = 2, 3, 4 and 8
   * - R9
     - Counting every register from ingress to ``cpl_valid`` gives 12, not
       11, and 13 with the two-stage popcount.
     - minor
     - Latency stated as 13 cycles with two in reserve.
     - every bench run (latency of each completion)
   * - R10
     - The planned admission and top logic is about 3,500 cells each against
       estimates of 19,000 and 10,000, so the admission would start near 25%
       utilization.
     - minor
     - Floorplan sized from the first synthesis, planned sizes corrected, no
       padding.
     - first synthesis record in ``runs/``
   * - 1
     - A younger packet's count for a slot that was freed and then taken by a
       new signal is compared with the new signal's length, which releases it
       early.
     - serious
     - Exact state at the decision (forwarded bitmap and slots) replaces the
       count of younger records, and "full" is an AND reduction.
     - pipeline model, ``hazards``
   * - 2
     - The base advances by one, and a packet at the old base + 256, inside
       the new window, is dropped by the admission's upper check against the
       old base.
     - serious
     - No upper check at the admission, the slice checks both ends against
       the newest base.
     - pipeline model (counterexample M2), ``window``
   * - 3
     - A put without a signal leaves a gap, and the base stops for good at
       its first packet.
     - serious
     - Quiet signals (``in_data[63]``) retire unsignalled ranges, and ranges
       must cover the PSN space.
     - window model (liveness), ``window``, ``workload``
   * - 4
     - A stale duplicate still in flight is merged into the bitmap of the
       newer range at its position and completes that range early.
     - serious
     - In-flight sets are no longer merged. A record dropped as stale writes
       nothing and forwards the unchanged state.
     - pipeline model, ``hazards``
   * - 5
     - A packet that counts the younger packets in flight fills two slots in
       one decision and completes both.
     - serious
     - Exact state forwarding, and a packet completes only the slot that
       covers its own position.
     - pipeline model, ``hazards``
   * - 6
     - A core reset after ``reg_ack`` rose clears done, withdraws the
       acknowledge and performs the access a second time.
     - serious
     - ``reg_ack`` held until ``reg_req`` falls, request withdrawn at the
       acknowledge, core ready blocks only the rise of ``reg_ack``.
     - ``resets``
   * - C1
     - The compact die of 342 by 171 um is off the 2.16 um grid of the top
       floorplan, which builds 345.6 by 172.8 um (59,720 um2), 280 um2 under
       the goal of 60,000 um2. A slice of 76.2 um or more moves the die to
       349.92 by 174.96 um (61,222 um2), and a slice of 144 by 75.4 um is
       10,857.6 um2, above the slice's goal of 10,857 um2.
     - serious
     - The die is given on the grid and its height is budgeted item by item.
       A slice is at most 76.14 um high and 10,857 um2.
     - record "Compact outline:
       floorplan", ``make targets-compact``,
       ``die_area_um2`` goals of ``sou_slice-compact`` and
       ``sou_top-compact``
   * - C2
     - The margins, admission, slices and east channel leave 19.9 to 23.5 um
       for the channel beside the admission and the merge strip together,
       against 20.9 um for these two in release 1.1. The register block
       would get a column about 3.4 um wide for its 570 flops.
     - serious
     - The register bridge and register block move to the north end of the
       merge strip under the register pins, and the width is budgeted item by
       item. The install commands cross in the central channel.
     - width table of the plan, record "Compact outline:
       floorplan", ``make targets-compact``
       (channels at most 12 um), global route of ``sou_top-compact`` without
       overflow
   * - C3
     - A tall admission of 19 by 160 um is 3,040 um2, above its goal of
       3,003 um2. An 18.6 um wide strip with the 1.08 um core margin of
       release 1.1 starts at 56% utilization, outside the 52.5 to 54.5% that
       ``make targets`` allows.
     - serious
     - The admission is sized from its die goal and 53% utilization, with a
       core margin of 0.54 um or a shorter macro arrangement.
     - record "Compact outline:
       floorplan", ``make targets-compact``,
       ``die_area_um2`` goal of ``sou_admission-compact``
   * - S1
     - At 0.909 ns the terms of 1.0 GHz (270 ps launch, 230 ps wire, 370 ps
       capture, 30 ps uncertainty) with 90 ps of skew add up to 990 ps, 81 ps
       over the period. The plan tested only the launch side, the wire and
       the skew against the period (590 ps), which holds for any split, so
       launch and capture budgets of 270 and 370 ps would pass in both
       partitions' own runs and leave the 81 ps to the flat run.
     - serious
     - A crossing closes only if launch + wire + capture + 30 ps + skew is at
       most 909 ps. The split is 240, 200, 349 and 90 ps, an output delay of
       639 ps and an input delay of 530 ps.
     - crossing budget table of the speed grade in the plan, sign-off runs
       of ``sou_slice-speed`` and ``sou_admission-speed`` (record "Speed
       grade: partitions at 0.909 ns"), ``make flat-timing-speed``
       (crossings +119.3 ps at SS)
   * - S2
     - The compact slice starts at 53.5% of its 10,392 um2 core (54.3% with
       spares), about 50 um2 below 54%, and a synthesis for a 9% shorter
       period grows by more than that. The grade's die goals were the figures
       at RTL freeze (10,857 and 3,003 um2), above the compact shapes (10,624
       and 2,999 um2), so a larger partition could pass its goal and break
       the top's width budget.
     - serious
     - The grade places release 1.2's partition netlists, or a synthesis for
       0.909 ns of no larger area, and takes its speed from sizing and from
       Vt swaps, which keep the footprints. The die goals are the compact
       outlines, 10,625, 3,000 and 59,720 um2.
     - ``make targets-speed`` (starting utilization 53.5% in both
       partitions), ``die_area_um2`` goals of ``sou_slice-speed``,
       ``sou_admission-speed`` and ``sou_top-speed``
   * - S3
     - The time left after the ingress input delay is 429 ps
       (909 - 450 - 30), not 409 ps. The skew between partitions is not
       mostly OCV on the partitions' trees, since only the root buffer is
       shared, the spreads are 38.7 and 35.2 ps over the whole tree and 10 ps
       comes from the west slices clocked late. The IR estimate counted the
       larger macro power twice, and the M8 and M9 straps are already at
       their widest 2.0 um.
     - minor
     - The plan gives 429 ps. A deeper shared trunk and the west-to-east
       offset removed are the levers for skew, and the top grid gains metal
       by a finer M8 and M9 pitch or by M7.
     - ``make clock-skew-speed`` against 90 ps (81.5 ps at SS), IR drop in
       the sign-off run of ``sou_top-speed`` against 2% (1.753%), record
       "Speed grade: top clock trunk and grid"
   * - P1
     - The bench's ``workload`` run lasts 21,648 cycles and records arrive
       in about 13,100 of them. With the port clocks gated, a power figure
       averaged over the whole run is set by its idle reset, bitmap clear,
       installs and drain. At one record per cycle the admission comes to at
       least 19.1 mW against a goal of 18 mW set from whole-run rates, and
       the top to at least 109.7 mW against 110 mW.
     - serious
     - Each ``lp`` configuration sets the ``[power]`` window to the bench's
       measured traffic, from its first measured record to its last, as
       times. The goals are set again from the prediction at one record per
       cycle (27, 22 and 133 mW), and the whole-run figure and release 1.2's
       figure over the same window are stated beside it.
     - ``make traffic-window`` (7,740.501 to 20,744.501 ns), ``power_mw`` in
       the sign-off runs of ``sou_slice-lp``, ``sou_admission-lp`` and
       ``sou_top-lp``, ``make power-window-compact``, record "Release 1.4:
       port clocks gated"
   * - P2
     - At the top each partition copy counts at its own run's power. Four
       slices at 24 mW, the admission at 18 mW and the top's own 1.8 mW add
       up to 115.8 mW, so every partition could pass its goal while the top
       failed its 110 mW by up to 5.8 mW.
     - serious
     - The goals add up: four slices at 27 mW, the admission at 22 mW and
       3 mW of the top's own logic make the top's 133 mW.
     - ``power_mw`` goals of the three ``lp`` configurations
   * - P3
     - The admission's read enable was described as a register output. It
       is the decode of a valid accepted record or a register read. A
       slice's ports are enabled on about one cycle in four at line rate,
       not one in six, which was the whole-run rate.
     - minor
     - The plan gives the decode and the rate at one record per cycle.
     - ``make gate-paths-sou_slice-lp`` and ``gate-paths-sou_admission-lp``
       on the placed and the signed layouts (``GATE_STAGE=eco``), record
       "Release 1.4: port clocks gated"
   * - D1
     - An added slice stage within the 15-cycle bound would fail every
       completion and progress check of the bench, which checks the exact
       latencies of 13 and 14 cycles, and a stage between the decision and
       the update port would stretch the base round trip to 13 records, past
       the base history's cover of 5 to 12.
     - serious
     - The derivative keeps release 1.4's pipeline and latencies, and long
       paths are fixed inside the existing stages. An added stage is a
       change of the pipeline with its own review.
     - every run of the derivative's bench with its exact latency checks
       (``bench_latency_max_cycles`` 13), the placed and signed slice's worst
       paths at SS, record "Release 1.5: first full pass"
   * - D2
     - The limits held no die or power goal, to be copied from the first
       layout. A goal copied from the run that it judges cannot fail.
     - serious
     - The power goals are locked now, about 15% over the prediction and
       adding up (39, 22 and 181 mW). The die goals join the limits at RTL
       freeze, derived from the frozen netlists at 53% and the 2:1 top.
     - ``power_mw`` in the sign-off runs of the three ``slots8``
       configurations, the outline derived in the plan's section "Release
       1.5: eight slots per connection"
   * - D3
     - Counting registers against ``SLOTS`` gives about 5,470 flops a slice
       at eight slots, not 6,500, and the base history holds no slot word.
     - minor
     - The plan states about 5,500 flops in eight chains of about 690.
     - ``make scan-shift-sou_top-slots8 SCAN_STAGE=eco`` (37 chains, 23,950
       flops, the slice's eight chains of 681 to 684) and the chain report
   * - D4
     - Release 1.3's trunk gained only 0.7 ps at 1.0 GHz, while the
       derivative starts near 87.4 ps of skew on a die about 25% wider with
       larger slice trees.
     - minor
     - The skew script runs on the top after its tree and before routing,
       and a fallback aims at the measured terms.
     - ``make clock-skew-slots8-cts`` and ``make clock-skew-slots8``, record
       "Release 1.5: first full pass"
   * - D5
     - The slot count is read from the top's register block, so the top's
       own logic changes, which the plan called unchanged.
     - minor
     - The register block gains CONFIG at ``0x0005``, read-only, ``[3:0]``
       slots per connection, reading 8. Earlier releases read 0 there.
     - the derivative's bench read of CONFIG, the register model, the
       mutants of the derivative's top
   * - F1
     - The derivative keeps release 1.4's admission netlist, but the first
       pass sized its strip from its cells, 18.576 x 162.0 um (3,009.3 um2),
       one row pair taller than release 1.4's 18.576 x 161.46 um, against a
       goal of 3,000 um2.
     - minor
     - The admission's die goal is 3,000 um2, and release 1.4's strip is
       placed again, since its pins toward the slices face the central
       channel when it is centred.
     - the derivative's admission sign-off with its die goal, and its DEF
       digest against release 1.4's, record "Release 1.5: closure"
   * - F2
     - The signed top read 99.2 ps against 100 ps between two slices that
       share no path, and 101.2 ps before routing between the admission and
       a slice, a pair with paths. About 50 ps of it is OCV on about 500 ps
       of unshared latency.
     - serious
     - Skew is also reported for each pair of groups with paths between
       them, with the 100 ps budget on both figures. The insertion delay and
       the slice's spread are reduced where they are measured.
     - ``make clock-skew-slots8-cts`` and ``make clock-skew-slots8``, before
       and after, record "Release 1.5: closure"
   * - F3
     - Slice survivors 5 and 0 are argued unobservable from reading the
       decision logic, sign-off's proof did not decide them, and the top's
       survivor proofs did not run (synthesis killed, exit -9).
     - minor
     - A checker of the invariant that the reason uses, seen to fail on a
       planted fault. The top's sign-off run gets the memory for its proofs,
       or the failure is recorded with its measured cause.
     - ``make run-next-slots8`` and ``run-next-slots8-fault``, record
       "Release 1.5: next pointers of the slice's run logic", and the top's function report in the
       closure runs

The protocol models then produced three counterexamples on variants of the
design. None is a fault of the design as specified, and each is a bench
case.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - With a base history of 7 entries: packet P, then the signal of the
       one-packet range at P, then packet P again exactly 12 records after
       the signal with no record of the connection between. The duplicate
       sets the position of P + 256.
     - none
     - None needed. The depth of 8 is exactly the round trip, and the plan
       derives it.
     - pipeline model, ``hazards``
   * - M2
     - With an upper check at the admission: packet P, the signal of the
       one-packet range at P, then packet P + 256 up to 12 records later.
       The admission drops it as outside.
     - none
     - None needed. This is case 2, and the admission makes no upper check.
     - pipeline model, ``window``
   * - M3
     - Without the advance correction in the outside and signal-end checks:
       packet P, the signal of the one-packet range at P, then packet
       P + 256 (or a signal of one packet at P + 256) one record later. It is
       dropped as outside (or rejected) against the old base.
     - none
     - None needed. The decision corrects the precomputed offsets by the
       advance of the record just ahead.
     - pipeline model (free run), ``hazards``
