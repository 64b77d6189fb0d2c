Design review
=============

The plan was reviewed twice by reviewers who had no part in it and who worked
concrete cases through it. The first review (R1 to R10) took the requirements
and the plan. The second (cases 1 to 6) also took the requirements and the plan, and ran
nothing. Every finding below came with its failing case, and the plan and the
interface specification now carry the fix. Bench runs are named by their ``+test=``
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
