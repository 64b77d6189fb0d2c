Tywyn-SOU integration
=====================

Tywyn-SOU is delivered as one hard block, ``sou_top``, of 345.6 um by
172.8 um in ASAP7 (release 1.2, the compact outline; release 1.1 was 367.2 um
by 183.6 um with the same ports on the same edges). Release 1.3 is the same
block for the NIC's 1.1 GHz bin, with the outline, pins and pin order of
release 1.2, so either drops into the same place. Release 1.4 is release
1.2's block at 1.0 GHz with its register files' port clocks stopped while
their enables are low, with the same outline, pins and pin order, at about
half the power. The NIC places two copies, one for each 800G port. The
copies share nothing, and each takes its own clocks, resets, test controls
and supply. Ingress enters on the west edge, completions and progress leave
on the east edge, the register port sits on the north edge and the clocks,
resets and test ports on the south edge. The ports and their behaviour are
specified in the interface description.

Release 1.5, the storage variant's block with eight slots per connection, is
not released. It keeps the ports, their edges and their order, and takes a
larger outline for a place of its own in that NIC's floorplan: 419.04 um by
209.52 um, derived from its frozen netlists at 53% starting utilization and
2:1 (plan, section "Release 1.5: eight slots per connection"). Its pin
positions, views and figures come with its release.

Hand-off views
--------------

``make handoff-lp`` collects the views of every level of release 1.4, and
``make handoff-speed`` those of release 1.3,
each built from the routed layout of one checkout, with a manifest of sizes,
checksums and the commit (``make handoff-compact`` does the same for release
1.2, ``make handoff`` and ``make handoff-eco`` for release 1.1's base and its
ECO). The views and constraints of release 1.3 time ``clk`` at 0.909 ns. The chip places and times ``sou_top`` by its own views. The
partitions' views are delivered for rebuilding and timing the top flat.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``sou_top.gds``
     - the top with all five partition copies merged in
   * - abstract
     - ``sou_top.lef``
     - outline, signal pins, ``VDD`` and ``VSS`` pins and obstructions
   * - timing
     - ``sou_top_SS.lib``, ``sou_top_TT.lib``, ``sou_top_FF.lib``
     - port timing at each corner, from the routed layout
   * - netlist and parasitics
     - ``sou_top.v``, ``sou_top_SS.spef``, ``sou_top_TT.spef``,
       ``sou_top_FF.spef``
     - routed netlist with the scan chains stitched, and its wires as the
       sign-off extraction gives them at each corner (the kit has one set of
       extraction rules, so the three files are equal)
   * - constraints
     - ``sou_top_SS.func.sdc``, ``sou_top_SS.shift.sdc`` and the same for
       ``TT`` and ``FF``
     - clocks, port delays and exceptions of each mode, one file for each
       corner, with each port delay referred to the clock pin near the mean
       arrival that sign-off took at that corner, so that any timer reads
       them as sign-off does
   * - pin order
     - ``sou_top_pins.txt``
     - every pin with its edge, layer and position
   * - flat timing
     - ``flat_timing.txt``
     - worst slack inside the partitions, across them, at the ports and in
       the top's logic, both modes at SS and FF

The same views exist for ``sou_slice`` and ``sou_admission``, with their
port budgets, for a flat rebuild of the top. In shift mode ``scan_en`` holds
the test enable of every clock gate at 1, and OpenSTA then passes no clock
edge through the gate, so a plain timer leaves the gated registers of shift
mode untimed and reads better hold there than sign-off does. Shift-mode
figures are those of the sign-off runs.

Ports
-----

Every delay counts from the mean clock arrival at the block's registers and
has a minimum of 0 ps. The block meets the delays at SS, 0.63 V, 100 C with
5% OCV, 30 ps of setup and 10 ps of hold uncertainty, and holds at FF. The
chip's own paths take the rest of each cycle. Inputs are timed with a
``BUFx2_ASAP7_75t_R`` driver and outputs with a 5 fF load. Positions run from
the south end of the west and east edges and from the west end of the north
and south edges.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - edge, layer
     - position (um)
     - delay outside the block in ``func``
   * - ``in_valid``
     - ``clk``
     - west, M4
     - 21.8
     - 450 ps input
   * - ``in_ready``
     - ``clk``
     - west, M4
     - 23.6
     - 500 ps output
   * - ``in_data[71:0]`` (bit 0 southmost)
     - ``clk``
     - west, M4
     - 25.4 to 151.0
     - 450 ps input
   * - ``prg_data[27:0]``, ``prg_valid``
     - ``clk``
     - east, M4
     - 25.9 to 57.1
     - 500 ps output
   * - ``cpl_data[31:0]``, ``cpl_valid``
     - ``clk``
     - east, M4
     - 58.2 to 93.9
     - 500 ps output
   * - ``cpl_ready``
     - ``clk``
     - east, M4
     - 95.1
     - 450 ps input
   * - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - ``reg_clk``
     - north, M5
     - 312.8 to 329.8
     - 3.2 ns input (40% of 8 ns)
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - ``reg_clk``
     - north, M5
     - 330.2 to 341.3
     - 3.2 ns output
   * - ``scan_in[36:0]``
     - ``clk``, bit 36 ``reg_clk``
     - south, M5
     - 86.4 to 165.1
     - 200 ps input, 4.0 ns in ``shift``
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``reg_clk``,
       ``reg_rst_n``
     -
     - south, M5
     - 167.3 to 178.3, in this order
     - clocks, asynchronous resets and static controls
   * - ``scan_out[36:0]``
     - ``clk``, bit 36 ``reg_clk``
     - south, M5
     - 180.4 to 259.2
     - 200 ps output, 4.0 ns in ``shift``

The positions are those of release 1.2. In release 1.1 the ingress pins
start with ``in_data[0]`` at 68.0 um and end with ``in_valid`` and
``in_ready`` at 105.5 and 106.0 um, and the other positions are in its pin
order file (``sou_top_pins.txt`` of its hand-off).

``in_data[71:64]`` are reserved and ignored, and ``reg_wdata[31:24]`` drive
nothing, because no writable register has those bits. ``cpl_data[31:30]`` are
always 0.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz (1.1 GHz in release 1.3) and ``reg_clk`` at 125 MHz,
asynchronous to it. Every
path between them lies inside the block, through two-flop synchronizers and
data qualified by a synchronized level, so the chip times no path between the
two clocks. The timing views carry each clock's insertion delay from its pin,
and the chip's tree must balance ``clk`` at the block's pin against the
registers on the far side of the west and east ports accordingly.

The insertion delay from the ``clk`` pin to the registers, flat across both
levels on the signed layouts of release 1.2 (``make clock-skew-compact``), is
below in ps, as the mean of the early and late arrival, 5% OCV included.

.. list-table::
   :header-rows: 1

   * - registers
     - SS min / mean / max
     - FF min / mean / max
   * - ``u_slice0``, ``u_slice2``
     - 448.3 / 459.6 / 473.3
     - 226.9 / 238.0 / 249.3
   * - ``u_slice1``, ``u_slice3``
     - 438.2 / 449.6 / 463.3
     - 226.1 / 237.2 / 248.5
   * - ``u_admission``
     - 455.0 / 462.5 / 467.1
     - 245.6 / 250.9 / 254.9
   * - the top's own ``clk`` registers
     - 448.1 / 455.4 / 462.5
     - 230.4 / 235.5 / 240.2
   * - the top's ``reg_clk`` registers
     - 228.9 / 231.4 / 232.8
     - 127.4 / 128.8 / 129.9

Between partitions, the latest late arrival in one and the earliest early
arrival in another, less the derate of the clock path that both share, is
97.4 ps at SS and 59.2 ps at FF, within the plan's 100 ps for skew and OCV
between partitions (record "Release 1.2: clean sign-off run and hand-off").
The west slices are clocked about 10 ps after the east ones at SS. Release
1.1 read 95.8 ps and 66.4 ps, with its own insertion delays about 40 ps
shorter at SS.

Release 1.3 runs ``clk`` at 1.1 GHz through a shared trunk (plan, section
"Speed grade"), and its insertion delays, by ``make clock-skew-speed`` on the
signed layouts, are below in ps.

.. list-table::
   :header-rows: 1

   * - registers
     - SS min / mean / max
     - FF min / mean / max
   * - ``u_slice0``, ``u_slice2``
     - 355.1 / 364.7 / 377.8
     - 192.3 / 200.2 / 207.6
   * - ``u_slice1``, ``u_slice3``
     - 355.5 / 365.2 / 378.2
     - 189.0 / 196.9 / 204.3
   * - ``u_admission``
     - 360.4 / 371.0 / 379.2
     - 213.5 / 217.6 / 224.3
   * - the top's own ``clk`` registers
     - 361.2 / 371.6 / 387.0
     - 193.7 / 199.0 / 207.2
   * - the top's ``reg_clk`` registers
     - 266.4 / 267.5 / 268.2
     - 145.7 / 147.3 / 148.2

Its skew and OCV between partitions is 81.5 ps at SS and 60.0 ps at FF,
within the grade's 90 ps. The west and east slices are level at SS, and the
admission is clocked about 17 ps after the slices at FF.

Release 1.4 keeps release 1.2's top tree. Its insertion delays, by ``make
clock-skew-lp`` on the signed layouts, are below in ps. The register files'
clock pins sit behind their port clock gates and arrive 6 to 16 ps after the
mean of their partition's registers at SS.

.. list-table::
   :header-rows: 1

   * - registers
     - SS min / mean / max
     - FF min / mean / max
   * - ``u_slice0``, ``u_slice2``
     - 476.6 / 485.6 / 498.1
     - 245.7 / 252.7 / 263.0
   * - ``u_slice1``, ``u_slice3``
     - 480.3 / 489.3 / 502.1
     - 244.3 / 251.3 / 261.9
   * - ``u_admission``
     - 484.2 / 488.4 / 495.3
     - 261.1 / 267.3 / 271.3
   * - the top's own ``clk`` registers
     - 482.5 / 487.4 / 496.0
     - 242.4 / 245.9 / 250.2
   * - the top's ``reg_clk`` registers
     - 235.0 / 236.6 / 237.4
     - 129.9 / 131.7 / 132.5

Its skew and OCV between partitions is 87.4 ps at SS and 59.3 ps at FF,
within 100 ps.

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain, both
active low. Either may be asserted and released at any time, independently
of the other and of its clock. Each is released inside through a two-flop
synchronizer of its own domain, and the ports of its domain accept no transfer
while it is in reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - while asserted
     - first cycle after release
   * - ``rst_n``
     - ``in_ready`` falls at once, ``cpl_valid`` and ``prg_valid`` at the
       first ``clk`` edge. Records, completions and progress words in flight
       are lost, and the map, bases, bitmaps, slots, FIFO and counters are
       cleared. The register domain keeps running.
     - ``in_ready`` is still low, so a record offered then is not taken. It
       rises once the macros are cleared (128 cycles), and the first record
       then sees an empty map. A register request is acknowledged once the
       core is ready.
   * - ``reg_rst_n``
     - ``reg_ack`` falls at once and ``reg_rdata`` keeps its value. Traffic,
       counters and the map are not affected.
     - A request raised in the first ``reg_clk`` cycle is taken and
       acknowledged normally.

A register access that meets a reset of either domain is performed at most
once. The interface description, section Resets, gives the outcome of each
such case.

Test
----

``test_mode`` bypasses every reset synchronizer, so that the tester drives the
resets straight to the registers, and ``scan_en`` switches every scan flop to
its chain. Both are 0 and static in functional use. In ``shift`` both are 1,
both clocks run at 100 MHz, and the resets are changed only between shifts.

Every clock gate opens with ``scan_en``, so in ``shift`` every register and,
in release 1.4, every register-file port is clocked. In capture the port
clock gates of release 1.4 follow their ports' enables, and the register
files take no part in the chains.

Each chain stays inside one partition copy or the top and one clock domain,
and has its own ``scan_in`` and ``scan_out`` bit.

.. list-table::
   :header-rows: 1

   * - scan bits
     - chains
     - clock
     - flops per chain
   * - ``[8s+7:8s]``, ``s`` = 0 to 3
     - eight in ``u_slice<s>``
     - ``clk``
     - 528, the last 521
   * - ``[33:32]``
     - two in the admission
     - ``clk``
     - 326
   * - ``[34]``
     - the top's bridge and register region
     - ``clk``
     - 488
   * - ``[35]``
     - the top's merge and FIFO region
     - ``clk``
     - 861
   * - ``[36]``
     - the top's ``reg_clk`` flops, but for the register bridge's request
       and acknowledge flops, which have an asynchronous clear
     - ``reg_clk``
     - 73

The 37 chains hold 18,942 flops. A load takes 861 shift cycles, 8.61 us at
100 MHz. Three kinds of flop join no chain: the synchronizer stages, the
register bridge's request and acknowledge flops, and the spare flops (39 in
each slice, 6 in the admission, 6 on ``clk`` and 1 on ``reg_clk`` in the
top), whose D pins are tied low until a change uses them.

Spare cells and changes
-----------------------

Every level carries clusters of spare gates and flops on a square grid, 15 um
apart in the partitions and 40 um in the top, for changes in the metal layers
alone (the plan, section Spare cells). Their inputs are tied low. Release 1.1
made revision 1.1 of the register interface that way: three spare gates of
the top (two AND2 and one OR2) took up the change, ten nets were routed
again, and masks M1 to M5 and V1 to V4 changed. No cell was added, removed,
moved or resized, and the masks from V5 up, the clock tree, the pins and the
outline are those of the base (record "Revision 1.1 as a metal-only ECO").
The hand-off of release 1.1 is built from that layout. Release 1.2 carries
the same grid on its new shapes, 741 spare cells in each slice, 208 in the
admission strip and 202 in the top, none of them in use, since revision 1.1
is in its synthesized netlist. Release 1.3 has the same grid, with 741,
208 and 201 spare cells.

Supply and IR drop
------------------

``VDD`` and ``VSS`` are pins on the block's M9 straps, 31 for each rail (33 in
release 1.1). The straps are 2.0 um wide, run north to south from y =
4.311 um to 168.489 um (179.289 um in release 1.1) and repeat every 10.8 um, with ``VSS`` centred at x = 9.72 um and ``VDD`` at
13.72 um, and the next pair 10.8 um further east. Release 1.3 draws more
current at 1.1 GHz and has 39 straps for each rail, every 8.64 um, with
``VSS`` centred at x = 8.64 um and ``VDD`` at 12.64 um, over the same
height. Beneath them the top's M8
straps cross at the same pitch, and M7 straps every 5.4 um land on the
partitions' M6 pin straps and on the rails of the top's own rows.

The specification allows 3% static drop per rail, analysed at the typical
0.7 V. The block takes all of it between its M9 pins and its cells: 2% on the
top's grid and 1% on each partition's own grid, whose drops add. The block's
figures take every M9 pin as an ideal source along its whole length. The chip's
grid must therefore reach all 62 straps from the Pad layer above, and hold
``VDD`` and ``VSS`` at those pins with a drop that counts against the chip's
own budget, since none of the block's 3% is left for it.

Layers and keep-outs
--------------------

The partitions route signals and supply on M1 to M6. The top routes signals
on M2 to M7 and its clocks on M4 to M7, and carries its supply on the M1 and
M2 rails of its rows and on M7 to M9. The block's
signal pins are on M4 (west and east) and M5 (north and south).

The abstract blocks M1 to M9 over the whole outline, so the chip routes no
signal or supply over the block below the Pad layer. The top's rows start
4.32 um inside the outline on every side, and this margin holds no cells, so
the chip's cells may be placed up to the outline. Inside, the top keeps its
rows 1.08 um clear of every partition, and each partition keeps its cells
2.0 um clear of its register files.

Placement and orientation
-------------------------

A copy is placed in N, which gives the pin sides above. The block may also be
mirrored, since its abstract and timing views do not depend on the
orientation, but mirroring moves pins:

.. list-table::
   :header-rows: 1

   * - orientation
     - effect on the pins
   * - FS (mirrored about the x axis)
     - the register port moves to the south edge and the clocks, resets and
       scan ports to the north, and ``in_data`` bit 0 becomes northmost.
       West and east keep their ports.
   * - FN (mirrored about the y axis)
     - ingress moves to the east edge and completions and progress to the
       west, and the register port to the east end of the north edge.
   * - S
     - both of the above.

Each edge keeps its layer under mirroring (M4 on west and east, M5 on north
and south), so every pin is reached along its layer's routing direction. A
rotation by 90 degrees would put the M4 pins on horizontal edges, to be
reached across their routing direction, and turn the M9 supply pins against
M9's vertical direction, so the block is never rotated.

Estimates and figures
---------------------

The register files (``fakeregfile_128x64``) have a typical-corner Liberty view
only. Every path through them is timed on that view with a 10% derate instead
of 5%, so every slack on such a path is an estimate. The kit has no layout for
them, so they are empty cells in the GDS, and DRC and LVS treat them as black
boxes. Their power is their typical view's at the workload's activity plus the
specification's 1.5 mW each.

The figures below are those of release 1.4 at 1.0 GHz, from its sign-off
runs (record "Release 1.4: port clocks gated"), of release 1.3 at 1.1 GHz, from its sign-off
runs (record "Speed grade: partitions at 0.909 ns" and record "Speed grade:
top clock trunk and grid"), and of release 1.2 and release 1.1 at 1.0 GHz,
from the record "Release 1.2: clean sign-off run and hand-off". Release 1.3's
register files count at 1.65 mW each.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.3
     - release 1.2
     - release 1.1
   * - worst setup slack at SS, ``sou_top``, either mode
     - +75.2 ps
     - +44.0 ps
     - +48.4 ps
     - +41.4 ps
   * - worst hold slack at FF, ``sou_top``, either mode
     - +6.7 ps
     - +7.2 ps
     - +6.6 ps
     - +4.3 ps
   * - flat timing across both levels, setup at SS and hold at FF
     - +19.0 ps and +6.7 ps (+161.5 ps and +40.8 ps on the crossings)
     - +40.4 ps and +5.8 ps (+119.3 ps and +50.2 ps on the crossings)
     - +30.2 ps and +6.6 ps (+163.7 ps and +36.3 ps on the crossings)
     - +27.4 ps and +4.2 ps (+264.3 ps and +30.3 ps)
   * - clock skew and OCV between partitions, SS and FF
     - 87.4 ps and 59.3 ps, against 100 ps
     - 81.5 ps and 60.0 ps, against 90 ps
     - 97.4 ps and 59.2 ps, against 100 ps
     - 95.8 ps and 66.4 ps
   * - power at TT on the sustained workload, whole block
     - 116.62 mW over the workload's traffic (92.2 mW over the whole run)
     - 236.38 mW
     - 215.94 mW
     - 215.68 mW
   * - static drop on the top's grid, ``VDD`` and ``VSS``
     - 0.847% and 0.962%
     - 1.753% and 1.733%
     - 1.645% and 1.866%
     - 1.356% and 1.711%
   * - static drop inside a slice, ``VDD`` and ``VSS``
     - 0.344% and 0.361%
     - 0.873% and 0.916%
     - 0.796% and 0.835%
     - 0.915% and 0.809%
   * - static drop inside the admission, ``VDD`` and ``VSS``
     - 0.219% and 0.269%
     - 0.359% and 0.287%
     - 0.326% and 0.257%
     - 0.319% and 0.374%
   * - largest drop over both levels
     - 1.32% (``VSS`` through ``u_slice0``)
     - 2.65% (``VSS`` through ``u_slice2``)
     - 2.70% (``VSS`` through ``u_slice0``)
     - 2.52% (``VSS`` through ``u_slice1``)
