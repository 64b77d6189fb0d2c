Revision 1.1 as a metal-only ECO
================================

Revision 1.1 of the register interface changes two things: ID reads
32'h534F_0101, and a counter write clears the counter only when
``reg_wdata[0]`` is 1. The change was made on the routed and signed top of
the spare-cell base (record "Spare-cell base: clean sign-off run"), whose
RTL and scripts stay as they are.

How it was made
---------------

``eco/rev-1.1.patch`` changes ``sou_top_regs.sv``, the testbench, its
reference and the Python model. ``make eco-source`` applies it to a copy in
``build/eco/src`` and ``make eco-synth`` synthesizes the copy's top as the
base top was synthesized. All 1,434 registers of the base netlist keep their
names.

``make metal-eco-sou_top`` then ran three steps in the clone of the base
run, at commit 4d3a1f1:

1. ``scripts/eco_map.py`` simulated the base's signed netlist beside the new
   one on 2,048 random samples, with the register address set to the
   decoded values in most of them. 224 register next states differed (all
   counter bits that the samples reached and ``u_regs.acc_rdata[8]``). It
   found two edits that use spare gates only and checked the edited netlist
   against the new one on four further stimuli::

      edit 0: AND2x2 on _2900_ with _2305_, spare cluster spare_006 at 20.7 um, fixes 223 points
      edit 1: OR2x2 and AND2x2 on _2757_ with _1407_ and _2701_, spare cluster spare_016 at 16.1 um, fixes 1 points
      points that differ after the edits: 0, and 0 on each of 4 independent stimuli of 2048 samples

   Edit 0 gates the counters' common write-clear decode (``_2900_``) with
   write data bit 0 (``_2305_``). Edit 1 forces bit 8 of the ID read: it
   ANDs a term of the read multiplexer (``_2757_``) with the OR of
   ``acc_start``'s inverted output and the inverted decode of a read of
   address 0 (``_2701_``). The mapper's own check rests on random samples,
   and with the counter addresses left out of the values it maps only edit 1
   and passes, so the proof is sign-off's equivalence below. Given the base
   netlist as the new one, it stops: ``eco map: FAIL, the two netlists do not
   differ: nothing to map``.
2. ``flow/common/metal_eco.tcl`` applied the edit list by connecting and
   disconnecting pins, with no cell placed, sized or removed. The four nets
   that lost a pin lost their wires. The others kept theirs, and the router
   routed the ten touched nets on M2 to M4 only::

      metal eco: after func setup_SS_ps 38.6 failing 0 hold_FF_ps 6.9 failing 0
      metal eco: after shift setup_SS_ps 682.6 failing 0 hold_FF_ps 6.9 failing 0
      metal eco: nets_rerouted 10
      metal eco: overflow 0
      metal eco: drc 0

3. ``scripts/eco_changes.py`` compared the ECO's DEF with the base's::

      cells_added 0
      cells_removed 0
      cells_moved 0
      cells_resized 0
      nets_with_other_wiring 10
      masks_changed M1 V1 M2 V2 M3 V3 M4 V4 M5

   No other net's wiring changed. M5 and V4 changed only where
   ``_2757_`` gave up its old wires and where the router joined the new
   branch of ``_2701_`` to its existing wire.

.. list-table::
   :header-rows: 1

   * - spare cell
     - use
   * - ``spare_006_and``
     - counter clear AND write data bit 0
   * - ``spare_016_or``
     - ``acc_start`` inverted OR not-a-read-of-ID
   * - ``spare_016_and``
     - read term of bit 8 AND that

Rerouted nets: ``_1407_``, ``_2305_``, ``_2701_``, ``_2757_``, ``_2900_``,
``eco_0``, ``eco_1``, ``eco_1_inner``, ``spare_006_low``, ``spare_016_low``.
The picture ``doc/images/sou_top-eco.png`` shows the changed region: spare
cells in red, the three used in blue, the rerouted nets as lines
(``make doc/images/sou_top-eco.png``). Of the top's 18 clusters, 16 are
untouched and two keep 14 and 15 free gates.

Sign-off
--------

``signoff run signoff/sou_top-eco.toml -j 8 --record`` in the same clone::

   SIGNOFF PASS sou_top-eco: 31 passed; not applicable: antenna, rebuilt, record

The configuration includes the top's locked limits, reads the patched copy
and the ECO layout, and holds the base layout as its ``[frozen]`` start:

.. list-table::
   :header-rows: 1

   * - frozen item or goal
     - result
   * - base_layers, ports, pins, pin_order, outline, clock_tree
     - 0 changes each
   * - layers V5, M6, V6, M7, V7, M8, V8, M9
     - 0 changes each
   * - cells_added, cells_removed, cells_moved, cells_resized
     - 0, at most 0
   * - nets_rerouted
     - 10, at most 10
   * - fault ``moved_base_cell``
     - caught by frozen:base_layers (``_4229_`` one site east)
   * - fault ``added_cell``
     - caught by frozen:base_layers (``fault_added_buffer``)

Equivalence proved all 1,434 registers' next states, 96 outputs and 699
block inputs of the ECO netlist equal to the synthesized revision 1.1 RTL,
and the rtl check equal to the RTL. The patched bench passed on the RTL and
on both netlists (``counter_writes`` among its ten runs), with 939 of 939
lines and 323 of 323 branches covered and mutants 29 of 30 and 19 of 20
(survivors 18 and 99, as in release 1.0).

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +41.4
     - +191.3
     - +269.9
     - +28.6
     - +13.0
     - +4.3
   * - shift
     - +691.6
     - +798.9
     - +855.5
     - +28.6
     - +13.0
     - +4.3

Power 215.68 mW and drop 1.356% VDD and 1.711% VSS, as in the base. The
patched bench fails on the release 1.0 RTL and on the base's synthesized netlist: every
run reads ``expected 0x534f0101, got 0x534f0001`` at ID, and
``counter_writes`` reads counters that a write with bit 0 at 0 cleared. It
passes on the revision 1.1 RTL and on the ECO netlist (this run's bench and
gatesim).

The scan shift of all 37 chains from the top's ports on the ECO netlist
passed (18,942 flops, ``make scan-shift-sou_top-eco``). Flat timing and the
hand-off on the ECO layout are in the release record.
