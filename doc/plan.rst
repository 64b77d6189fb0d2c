Tywyn-SOU plan
==============

Tywyn-SOU is the signal-ordering unit of the receive transport of an 800G HPC
NIC. It decides when a put-with-signal may be reported to the host. Packets
arrive out of order under selective retransmission, so the unit keeps a
256-packet delivered bitmap for each of 512 active connections and releases a
signal as soon as every packet of the signal's own range has arrived, not when
the cumulative acknowledgment passes it. One record (a delivered packet or a
signal) enters in every cycle at 1.0 GHz and is never stalled while the
completion bus is ready, which is 800 Gb/s at the 100-byte minimum wire
packet. The NIC carries two units, one per port.

The unit is built in ASAP7 from one admission partition, four copies of one
slice partition and the top's own logic, about 125,000 cells and 28 register
file macros in all. Records flow from west to east. The admission looks each
record's connection up, checks its PSN against the connection's base and
sends it to the slice that holds the connection. The slice keeps the bitmap
and the pending signals and decides every record against the newest state of
its connection. The top merges the slices' completions and progress words
onto the east edge and holds the register port.

The ports, records, window rules and registers are specified in the
interface description.

Structure
---------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
   * - ``sou_top``
     - one
     - reset synchronizers of both domains, register bridge, core register
       block with the counters, completion merge and FIFO, credit return
   * - ``sou_admission``
     - ``u_admission``
     - ingress register, connection map (two macros), base table (two
       macros), lower window check, record bus, credits, commands
   * - ``sou_slice``
     - ``u_slice0`` to ``u_slice3``
     - four bitmap macros, two slot macros, state forwarding, base history,
       decision, progress

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core clock ``clk``
     - 1.0 GHz
   * - register clock ``reg_clk``
     - 125 MHz, asynchronous to ``clk``
   * - resets
     - ``rst_n`` (core domain), ``reg_rst_n`` (register domain), both active
       low
   * - modes
     - ``func`` and ``shift`` (scan shift, both clocks at 100 MHz)
   * - ``SLOTS``
     - pending-signal slots per connection, built at 4, accepted 2 to 8
   * - ``BASE_HISTORY``
     - depth of the slice's base history table, 8
   * - connections
     - 512, 128 per slice

Every partition port keeps its name in the RTL, the LEF and the
constraints. SRAMs, clock gates and synchronizers are used only through their
wrappers (``sou_sram_128x64``, ``sou_clock_gate``, ``sou_reset_sync`` and
``sou_sync_bit``).

Pipeline
--------

A record that is on ``in_data`` with ``in_valid`` and ``in_ready`` high in
cycle 0 passes the stages below. A register named Rn holds its record in
cycle n.

.. list-table::
   :header-rows: 1

   * - cycle
     - level
     - work
   * - 1
     - admission
     - ingress register (R1), set fold, read of the map and base macros at
       the end of the cycle
   * - 2
     - admission
     - four tag compares, way and base select
   * - 3
     - admission
     - offset from the base, lower window check, credit return of a drop
   * - 4
     - admission
     - record bus port register (R4), crossing to the slices
   * - 5
     - slice
     - input register (R5), read of the bitmap and slot macros at the end of
       the cycle
   * - 6
     - slice
     - macro data in R6
   * - 7
     - slice
     - state capture (R7) from Q, Q1 or the macro data
   * - 8
     - slice
     - R8, state replaced by Q, precompute of masks, ends and offsets
   * - 9
     - slice
     - R9, decision
   * - 10
     - slice
     - decision register Q, macro write-back at the end of the cycle
   * - 11
     - slice
     - port registers of completion, base update, retirement and events,
       choice of the oldest pending slot
   * - 12
     - slice, top
     - merge register of the completions, popcount and port register of the
       progress word
   * - 13
     - top
     - ``cpl_valid`` and ``cpl_data`` (FIFO bypassed when empty), progress
       merge register
   * - 14
     - top
     - ``prg_valid`` and ``prg_data``

The latency from ingress to ``cpl_valid`` is 13 cycles without contention,
against the specification's bound of 15. The two spare cycles are held for
repeater registers in the crossings, and neither is used in the current
floorplan. A completion waits in the FIFO only while ``cpl_ready`` is low.

Admission
---------

The map is 128 sets of four ways, and way ``w`` of set ``s`` is local
connection ``s`` of ``u_slice<w>``. The set is the fold
``set[6:0] = conn[6:0] ^ conn[13:7] ^ {5'b0, conn[15:14]}``. The map macros
hold the way words ``{valid, 15'b0, conn[15:0]}`` (ways 0 and 1 in the first
macro, 2 and 3 in the second) and the base macros the words
``{8'b0, base[23:0]}`` in the same layout, so one read of the four macros at
the set address gives all four tags and bases. A connection installed in two
ways of one set resolves to the lower way.

The admission drops a record whose connection is not mapped, and a packet or
signal whose PSN lies below the base that it read. It makes no upper window
check, because its base can be up to twelve records old. Every other record
goes on the broadcast record bus with the base that was read and one valid
per slice.

Base updates come back from the slices at most one per cycle, because every
decision completes at most one range and all slices have the same latency.
An update is captured in the admission's input register and written to the
base macro from a write register one cycle later. The admission also holds
the credits, runs the commands of the register block (install, map read and
base read) and clears its four macros in 128 cycles after the core reset.

Slice
-----

Four bitmap macros hold one 64-bit quarter each of every connection's window
(macro ``q`` holds bits ``64q+63`` to ``64q``) and ``SLOTS``/2 slot macros,
rounded up, hold the slot words, two to a macro word. All six are
``fakeregfile_128x64`` two-port macros with a bit mask behind
``sou_sram_128x64``, addressed by the local index, with both ports on
``clk``. A read and a write of one word at the same edge return the old word.
The slice keeps no base in its macros. The base of a record comes from the
admission or from the slice's own recent decisions.

The same connection can come in every cycle. A record's macro read at the end
of cycle 5 misses the write-backs of the five decisions just ahead of it, and
its carried base misses the base updates of the twelve records just ahead. The
slice closes both gaps by taking the whole state (bitmap, slot words and base)
of the newest older decision of the same local index, as the table gives for
a record Y that follows an older record X of the same local index by ``k``
records.

.. list-table::
   :header-rows: 1

   * - distance ``k``
     - where Y takes X's result
   * - 1
     - the decision reads Q (X's result) instead of R9, and corrects the
       offsets precomputed against R9's base by X's advance ``A``
   * - 2
     - R9 takes Q's state at its capture
   * - 3
     - R8 takes Q's state at its capture
   * - 4
     - R7 takes Q's state
   * - 5
     - R7 takes Q1, since X's write-back lands at the edge of Y's read
   * - 6 and more
     - the macro read
   * - 5 to 12, base only
     - the newest matching entry of the base history table
   * - 13 and more, base only
     - the base carried from the admission

Stage 8 precomputes from the captured state each slot's range and end, the
record's own position and, for a signal, its own range, the offset
``d = psn - base`` and the end offset ``e = d + lenm1``. With the state taken
from Q the decision uses ``d - A`` and ``e - A``, so a record is stale when
``d`` is negative or below ``A`` and outside when ``d - A`` reaches 256, and
no 24-bit subtraction lies inside the decision loop. A slot is full when its
range has no position that is neither set nor the packet's own. Popcounts feed
only the progress word, which is formed in stages 11 and 12 off the loop.

The base history table has ``BASE_HISTORY`` entries of valid, local index and
base. Each decision that changes the base pushes an entry, and the table
shifts every cycle, so entry ``i`` holds the decision whose Q was valid
``i + 1`` cycles before the R7 capture. A clear record from an install writes
zero to the bitmap and slots, takes the installed base and enters the table
like any other decision.

The wide state registers of stages 7 to 9 are clock gated by stage valid.
Port registers are never gated.

Top
---

The slices' completion ports are merged into one register in cycle 12. The
merge is a one-hot select, because all slices have the same latency and the
admission sends at most one record per cycle. A 24-entry FIFO absorbs
``cpl_ready`` going low and is bypassed when empty. Progress words go through
their own merge register and are never stalled.

The credit return counts, in each cycle, the records that left the slices
without a completion word (``retire``) and the completions popped from the
FIFO. The count is registered, passes one repeater register and enters the
admission's input register.

The register bridge sits at the north-west corner above the admission. The
request fields are held in ``reg_clk`` registers and cross as qualified data.
The request level crosses to ``clk`` through a two-flop synchronizer, and the
core's done level and ready flag cross back the same way. The core register
block holds the counters, the install staging registers and the command
handshake to the admission.

Sizes and margins
-----------------

Latency
  Thirteen registers lie between ``in_data`` and ``cpl_valid``: four in the
  admission, seven in the slice (R5 to R11), the merge register and the FIFO's
  output register. The bound of 15 leaves two cycles.

Credits and FIFO depth
  A record that completes a range holds its credit from its acceptance in
  cycle 0 until its completion is popped at the end of cycle 13 at the
  earliest. The returned count is then in the top's register in cycle 14, in
  the repeater in cycle 15 and in the admission's input register in cycle 16,
  and the credit is in ``in_ready`` in cycle 17. A credit therefore serves one
  record in 17 cycles, and 17 credits keep one record per cycle. Two repeater
  registers added in the crossings would move the completion to the bound of
  15 cycles and need 19. The unit has 24 credits, which leaves 5 spare at the
  bound. Every entry of the FIFO holds a credit, so a FIFO of 24 entries never
  overflows, whatever ``cpl_ready`` does.

Base history depth
  X's decision is in Q in X's cycle 10. Its update is in the slice's port
  register in cycle 11, in the admission's input register in cycle 12 and in
  the write register in cycle 13, and the base macro takes it at the edge
  that ends cycle 13. A record Y reads the base macro at the edge that ends
  its cycle 1 and sees the old word when the two edges coincide, so Y misses
  X's update for ``k`` up to 12. Q and Q1 cover ``k`` = 4 and 5 at the R7
  capture, and entries 0 to 7 of the history cover ``k`` = 5 to 12. The depth
  is 8, with no spare. With the base written straight from the input
  register, 7 would be enough. The pipeline model confirms both figures.

Macros
  Each slice has four bitmap macros and ``SLOTS``/2 slot macros, and the
  admission four, so ``SLOTS`` = 4 gives 4 x 6 + 4 = 28 macros. ``SLOTS`` = 6
  or 8 gives 32. The record of the first synthesis in ``runs/`` shows
  ``SLOTS`` = 8 at 49,210 cells a slice, and ``SLOTS`` stays at 4.

Utilization
  Each partition starts at 53% of its core, macros counted. The floorplan
  takes the synthesized area with every functional flop counted as its scan
  twin: 5,509 um2 of cells and macros for a slice and 1,466 um2 for the
  admission, which at 53% give cores of 10,396 um2 and 2,768 um2. The plan's
  estimates of 24,000 cells for a slice,
  19,000 for the admission and 10,000 for the top's logic were replaced by
  27,060, 1,764 and 3,770 synthesized cells (sign-off's count in the run
  record "Spare-cell base: clean sign-off run"), and nothing was added to
  reach the estimates.

Channel tracks
  The top's track grid has seven M2 tracks in every 270 nm row and M4 and M6
  pitches of 48 and 64 nm, about 62.4 horizontal tracks per um, and M3, M5
  and M7 pitches of 36, 48 and 64 nm, about 64.2 vertical tracks per um. The
  busiest section of the central channel, between the two slice columns,
  carries the record bus to the east slices (96 shared nets and their two
  valids), the results and ready of the two west slices going east (62 each),
  the base updates and events of the two east slices going west (37 each),
  the credit return (2) and ``slices_ready``, 299 nets in all. The central
  channel of 11.88 um holds 739 horizontal tracks, so the demand is 40% of
  them. The west channel between the admission and the slices carries the
  record bus (100 nets), the four slices' base updates (128) and events (20),
  ``slices_ready`` and the credit return, 251 nets, and its 8.64 um hold 554
  vertical tracks, 45% used. The commands and the admission's events and
  ready leave from the admission's north edge straight into the bridge region
  and do not use the channel. The east channel of 4.32 um holds 278 vertical
  tracks and takes at most the four slices' results (244 nets, 88%) where
  they turn into the merge strip. The widest channel between partitions is
  the central one, within the specification's 12 um.

Floorplan
---------

The die is a 2:1 rectangle, long from west to east. The admission sits in a
west column level with the central channel, with the ingress pins on its west
edge in bit order (bit 0 southmost). The four slices sit in two rows that face
the central channel, the north row (``u_slice0``, ``u_slice1``) in R0 and the
south row (``u_slice2``, ``u_slice3``) mirrored about the x axis, so that one
abstract and one constraint set serve all four. The merge strip and the FIFO
lie east of the slices beside the completion and progress pins. The register
bridge and the core register block lie above the admission, under the
register port pins on the north edge. Clocks, resets and scan ports are on
the south edge.

::

   north: register port above the bridge
   +-----------+---+----------------+--+----------------+---+--------+
   | bridge    |   | u_slice0   R0  |  | u_slice1   R0  |   |        |
   | registers |   | ports south    |  | ports south    |   | merge  |
   +-----------+   +----------------+--+----------------+   |        |
   |           | w |  central channel: records east,        | strip  |
   | u_admis-  |   |  results east, updates and             | FIFO   |
   | sion  R0  |   |  events west                           | east   |
   |           |   +----------------+--+----------------+   |        |
   |           |   | u_slice2   MX  |  | u_slice3   MX  |   | pins   |
   |           |   | ports north    |  | ports north    |   |        |
   +-----------+---+----------------+--+----------------+---+--------+
   west: ingress              south: clocks, resets, scan

M7 is vertical and is the top's only layer over the partitions, so every
east-west wire of the top runs in the central channel on M2 to M6. Macros
keep N or FN orientation because their pins lie on one long edge on M4. In a
slice they sit along the edge away from the ports with the pins facing the
datapath, and in the admission along its south edge.

The first floorplan assumed about 300 um by 150 um. The slice abstract is
133.974 um by 81 um and the admission's 63.18 um by 47.52 um. Two slice rows,
the central channel of 11.88 um and a die margin of 4.32 um on each side give
182.52 um, rounded up to the 2.16 um grid, so the die is 183.6 um high and,
at 2:1, 367.2 um wide. Along the width, the margin, the admission, the west
channel of 8.64 um, two slice columns 2.16 um apart and the east channel of
4.32 um leave a merge strip of 12.3 um. The records in ``runs/`` give the
later changes.

Compact outline
---------------

Release 1.2 is the unit of revision 1.1 in a die of at most 60,000 um2, 2:1
and long from west to east. Release 1.1 left about 8,000 um2 of its
67,418 um2 die empty, most of it in the west column, which was 76 um wide
over the full height for the admission (63.18 um by 47.52 um) and the
register block above it. The slice height sets the die height, and the 2:1
outline then sets the width, so the die shrinks only if the slices become
flatter and the west column narrower. Each partition keeps its area and
changes its shape. The function, the netlists of both partitions and every
target of the specification stay as in release 1.1, and the top is
synthesized again from the revision 1.1 sources. The variant is named
``compact``, and each of its levels is built in a folder of its own
(``build/sou_slice-compact`` and so on) by a setup that sources its level's
setup and changes only the outline.

The top floorplan rounds the die to its 2.16 um grid. At 2:1 the largest die
within 60,000 um2 is 345.6 um by 172.8 um (59,719.7 um2), so the height and
the width are budgeted item by item.

.. list-table:: Height
   :header-rows: 1

   * - Item
     - um
   * - die margins, north and south
     - 2 x 4.32
   * - two slice rows
     - 2 x 76.14
   * - central channel
     - 11.88
   * - die
     - 172.8

.. list-table:: Width
   :header-rows: 1

   * - Item
     - um
   * - die margins, west and east
     - 2 x 4.32
   * - admission strip
     - 18.576
   * - west channel, between the admission and the slices
     - 8.64
   * - two slice columns and the gap between them
     - 2 x 139.536 + 2.16
   * - east channel
     - 4.32
   * - merge strip, with the register bridge and register block at its north end
     - 24.192
   * - die
     - 345.6

Slice
  A slice row may be at most 76.14 um high, since 76.2 um would move the die
  to 349.92 um by 174.96 um. The core is 75.06 um high (139 row pairs) with a
  0.54 um margin, and its width comes from the synthesized area with scan
  flops counted (5,509 um2) at 53%: 138.456 um. The slice is 139.536 um by
  76.14 um, 10,624 um2 against its goal of 10,857 um2. With the 1.08 um
  margin of release 1.1 the core would be 73.98 um high and the slice
  10,863 um2. The six register files stay in pairs along the north edge, away
  from the ports, in N and FN, and use 50 um of that edge. One abstract serves
  all four placements.

Admission
  The admission is a strip on the west edge. Its core is 17.496 um wide, and
  its height comes from its area: 160.38 um, so the strip is 18.576 um by
  161.46 um (2,999 um2 against its goal of 3,003 um2). The strip has about
  600 rows, and their tap and end cells take 2.5% of the core, which at 53%
  for the logic would start the strip at 54.2% and end near 55% with the
  spare cells. The logic is therefore sized at 52.25%, and the strip starts
  at 53.5%. A core margin of 1.08 um would push an 18.6 um strip to 56%, so
  the margin is 0.54 um. The four register files stand in one column 1.62 um
  from the core's west edge, FN, with their pins facing east into the logic,
  and are spread evenly over the height with room for hold buffers in front
  of each pin edge. Ingress crosses them on M5 and M6 from the west pins. The
  handshake pins ``in_valid`` and ``in_ready`` sit at the south end of the
  west edge beside ``rst_n``, because ``in_ready`` is gated by the reset and
  the strip is 161 um long (with ``in_ready`` at the north end, shift-mode
  setup at SS was -80.1 ps in the flow). The data bits follow in bit order,
  bit 0 southmost. The records to the slices, the base updates, the events,
  ``ready`` and the install commands leave the east edge between 20% and 80%
  of the height, facing the west channel and the central channel's west end.

Top
  The admission strip stands on the die's west margin, centred on the
  central channel, and the slices stand in two rows as in release 1.1. The
  register bridge and register block fill the north end of the merge strip
  (24.192 um by 66.15 um) under the register port pins, which stay on the
  north edge above the merge strip and the east channel. The merge and the
  completion FIFO fill the rest of the strip down to the south margin (24.192
  um by 95.85 um), beside the completion and progress pins, which leave the
  east edge between 15% and 55% of the height. The install commands (86
  nets) and the admission's ``ready`` and events cross the die in the central
  channel, which then carries about 389 nets in its busiest section against
  739 tracks (53%), and turn north or south in the west channel, which
  carries about 341 nets against 554 tracks (62%). Clocks, resets and scan
  stay on the south edge.

Clock tree
  Unbounded, the tree builder spent skew on the crossings and clocked the
  admission's registers about 100 ps before the slices' and the top's (flat
  skew 173.3 ps at SS against the 100 ps budget). The compact top bounds the
  tree to 40 ps of skew and adds one buffer in front of each partition's
  clock pin, which moves the partitions' registers about 20 ps later, level
  with the top's.

Top drop
  The flatter slice has 14 M6 pin straps a rail instead of 15, so the top's
  M7 straps land on fewer feed points in each slice.

Speed grade
-----------

Release 1.3 is the unit of release 1.2 for the NIC's 1.1 GHz bin. ``clk``
runs at a period of 0.909 ns in ``func``, so one record per cycle is 1.1 G
records/s, and the unit takes release 1.2's place in the NIC floorplan. The
RTL and the function, the compact outline, the partition shapes, the pin
positions and bit order, the spare-cell grids and the layers stay as in
release 1.2. The bound of 15 cycles is counted in cycles of the faster clock.
The variant is named ``speed``. Its configurations ``sou_slice-speed``,
``sou_admission-speed`` and ``sou_top-speed`` include locked limits of the
same names, which hold the grade's period and release 1.2's outlines as die
goals (10,625, 3,000 and 59,720 um2). Each level is built in a folder of its
own on the compact floorplan, by a setup that allows SLVT and sources the
compact setup, and has constraints of its own in both modes.

Netlists
  The partitions place the synthesized netlists of release 1.2 unchanged. The
  compact slice starts at 53.5% of its 10,392 um2 core (54.3% with its spare
  cells), which leaves about 50 um2 before 54%, and a synthesis for a period
  9% shorter would grow by more than that. A later synthesis of a partition
  for 0.909 ns may replace its netlist only if its area is no larger. The top
  is synthesized again from the revision 1.1 sources at 0.909 ns, against the
  routed views of the grade's partitions.

Clocks and I/O delays
  The specification gives the I/O delays in ps, so they keep their values and
  take a larger share of the shorter cycle. After the ingress input delay and
  the setup uncertainty, 429 ps are left to the first register
  (909 - 450 - 30), and 379 ps are left before the completion output delay
  (909 - 500 - 30). Corners, OCV and the hold side of every port are as in
  release 1.2.

.. list-table::
   :header-rows: 1

   * - item
     - speed grade
   * - ``clk`` in ``func``
     - 909 ps (1.1 GHz)
   * - ``reg_clk``
     - 8 ns, asynchronous to ``clk``
   * - ``shift``
     - both clocks at 10 ns
   * - uncertainty
     - 30 ps setup, 10 ps hold
   * - ``in_valid``, ``in_data``, ``cpl_ready``
     - input delay 450 ps, 429 ps left to the first register
   * - ``in_ready``, ``cpl_valid``, ``cpl_data``, ``prg_valid``, ``prg_data``
     - output delay 500 ps, 379 ps left from the clock to the pin
   * - register port
     - 3.2 ns (40% of 8 ns) both ways
   * - ``rst_n`` at the partitions, ``rst_n`` and ``reg_rst_n`` at the top in
       ``func``, both directions between ``reg_clk`` and ``clk``
     - maximum delay 909 ps (one core cycle)

In ``shift`` the top's resets keep the 10 ns shift cycle. The admission's path
from ``rst_n`` to ``in_ready`` has 270 ps there (909 - 639), against 300 ps in
release 1.2.

Threshold voltages and sizing
  The grade takes its speed from the layout. Repair after placement swaps
  cells to lower threshold voltages and sizes them. The R, L and SL versions
  of an ASAP7 cell share one footprint, so a swap moves no cell and costs no
  area. SLVT is used in this grade alone and stays within 25% of the cells of
  each level. Each threshold voltage has its own implant, so the rows are
  filled with SLVT fillers as well as RVT and LVT ones.

Hold
  SLVT launch flops and faster cones take from the hold margin at FF. Hold
  repair inserts RVT buffers after the tree and after global routing, and the
  ECO stage repairs the routed database in the same way where an endpoint
  still fails. The kit's delay cells are barred with the other small cells.
  Setup repair after global routing may still swap a hold buffer that lies on
  a path tight both ways to a lower threshold voltage, which it did to 26 of
  the admission's 747.

Clock tree
  Skew and OCV between partitions are budgeted at 90 ps, about 10% of the
  period. Release 1.2 reads 97.4 ps at SS against its 100 ps (record
  "Release 1.2: clean sign-off run and hand-off"). Only the root buffer is
  shared by the two registers of that figure, and the west slices are clocked
  about 10 ps after the east ones, so shorter trees inside the partitions
  recover little. The grade's top tree shares a deeper trunk between the
  partitions and clocks the west and east slices level. ``make clock-skew-speed``
  measures the skew across both levels against 90 ps.

  The trunk is placed before the tree builder runs. A hub buffer sits in the
  central channel midway between the slices' clock pins. Each column of
  slices has a tap midway between its two pins, so the four slices see the
  same wire from the hub. A chain of three buffers runs along the central and
  west channels to the admission's clock pin at the south end of its strip,
  and a tap beside the hub drives the top's own registers, under which the
  tree builder builds the rest with its skew bounded to 20 ps. The trunk's
  buffers are SLVT, because in RVT the admission's chain arrives 37 ps later
  than the slices' taps. Once the tree is built, the group with the earliest
  mean arrival (a partition by its clock pin and its view's insertion delay,
  the top by its registers) is made later by one step at a time, the
  threshold voltage of its tap first and then a delay cell, for as long as
  the spread of the groups narrows. Only ``u_slice2``'s channel lies under
  the port's wire to the hub, which has no buffer.

Power grid
  The register files draw 1.65 mW each at 1.1 GHz, and the grade's top draws
  236 mW at TT in all. On release 1.2's grid (M8 and M9 straps 2.0 um wide
  every 10.8 um) the top's VSS drop is 2.04%, over its 2%. The straps are
  already at the layers' widest, so the grade puts them every 8.64 um, a
  quarter more metal on both layers and 39 supply pins a rail on M9 instead
  of 31. Scaling the M8 and M9 parts of release 1.1's measured drop by 0.8
  predicts 1.80% on VSS and 1.59% on VDD. The worst VDD node lies in the
  middle of ``u_slice3``, where the slice's M6 straps and the top's M7
  landings carry most of the drop, so the finer pitch lowers VDD less than
  VSS. M7 keeps its 5.4 um pitch over the partitions' straps.

Port clock gating
-----------------

Release 1.4 is the unit of release 1.2 at 1.0 GHz with the clock of each
register-file port stopped on the cycles when that port's enable is low. The
kit's view of ``fakeregfile_128x64`` charges 1.345 pJ on every edge of
``rclk`` and of ``wclk`` whatever the enable, 5.38 mW a macro at 1.0 GHz and
150.6 mW over the 28 macros, while at one record per cycle a slice's ports are
enabled on about one cycle in four. The function, registers, outline,
partition shapes, pins and pin order, clocks, modes, budgets and every target
stay as in release 1.2, so the release takes release 1.2's place in the NIC
floorplan. The variant is named ``lp``. Its configurations ``sou_slice-lp``,
``sou_admission-lp`` and ``sou_top-lp`` include locked limits of the same
names, which hold release 1.2's targets and outlines (10,625, 3,000 and
59,720 um2) and the power goals.

Gates
  The register-file wrapper ``sou_sram_128x64`` holds one ``sou_clock_gate``
  for its read port and one for its write port, each enabled by that port's
  own enable, so the block has 56 gates: 12 in each slice and 8 in the
  admission. The gate drives only its own macro pin and is placed beside it.
  One gate for the read ports of all six macros of a slice would save five
  cells and no power, but would put the gate far from five of its pins and
  leave a long gated net for the tree builder. A write port enabled
  only where its quarter of the bitmap changes is not taken: the slice writes
  whole words to all four bitmap macros at once, and a per-quarter enable
  would need a compare of the old and the new word in front of each gate.

  The change is the patch ``eco/rel-1.4-port-clock-gates.patch``, applied
  after the revision 1.1 patch to a copy of the sources in ``build/lp/src``.
  ``rtl/`` stays release 1.0's, the register interface and its ID stay
  revision 1.1's, and all three levels are synthesized from the copy.

Function
  The kit's gate latches the enable while the clock is low and passes the
  clock's high phase only with the latched enable high. A stopped edge is
  therefore exactly an edge with the port disabled, at which the register
  file holds its read data and writes no word. Every edge with the enable
  high reaches the macro, so a read at the edge of a write to the same word
  still returns the old word. ``make port-clocks-lp`` checks this with an
  assertion bound into every register file, on the RTL and on the signed
  netlists of all three levels, over every run of the top's bench. An error
  is raised when an enabled edge does not reach its port in the same time
  step, or when a port clock rises after its enable changed in that time
  step, which a gate without its latch does.

Test
  The gates' test enable is ``scan_en``, as for the other clock gates of each
  level. In shift every port clock runs, as in release 1.2, and the register
  files take no part in the chains. In capture (``scan_en`` low) the gates
  follow the port enables, which come from scan flops, so a capture cycle
  clocks a port exactly when its captured enable is high.

Enable timing
  The gate needs its enable before the rising edge at its own clock pin,
  which the tree builder places about 90 ps before the macro pin behind it.
  The slice's read enable is the register ``r5_valid``, and its write enable
  is ``write_clear`` or a valid and changed slot. The admission's read enable
  is the decode of a valid accepted record (``s1_valid``) or a register read,
  and its write enables are registers. All of them also drive the macros' own
  enable pins, so they are buffered to 24 and 16 loads. The plan first
  estimated about 850 ps of the cycle left after the gate's delay and setup.
  The signed layouts leave 223.0 ps in the slice and 205.0 ps in the
  admission at SS (``make gate-paths-sou_slice-lp GATE_STAGE=eco``), and
  589 and 543 ps at placement with ideal clocks. The margin is wide, and no
  earlier enable is needed.

Clock tree
  A macro's clock pin now sits behind its gate. The tree builder treats the
  gate's clock pin as a sink and buffers the gated net, so the gate and its
  buffer add about 90 ps between the gate and the macro pin, and the macro
  pins of a slice arrive at 293 to 299 ps at SS against the registers'
  spread around them. Skew between partitions counts registers only. On the
  partitions of this release the compact top's tree, which shares only the
  root buffer, reads 86.1 ps at SS on the flow's extraction and 87.4 ps on
  sign-off's, against release 1.2's 97.4 ps. The speed grade's trunk built in
  LVT read 85.4 ps on the flow's extraction and took 27 ps of the top's setup
  slack, and an SLVT trunk would bring SLVT into a release that needs none,
  so the top keeps release 1.2's tree.

Floorplan
  The partitions keep release 1.2's outlines exactly: 139.536 by 76.14 um
  for the slice and 18.576 by 161.46 um for the admission. Synthesis from the
  patched copy adds the 12 gates and 182 other cells to a slice (11 um2), so
  the setups fix the core width or height rather than derive it from the
  cells, and both partitions start at 53.6% of their cores.

Power
  Power is judged at one record per cycle. The bench's ``workload`` run lasts
  21,648 cycles, and its records arrive in 13,005 of them. Sign-off's power
  over the whole run would be decided by the idle reset, bitmap clear,
  installs and drain once the clocks are gated, so each ``lp`` configuration
  sets the ``[power]`` window from the first measured record (7,740.501 ns)
  to the last (20,744.501 ns). ``make traffic-window`` finds both times with
  a probe beside the locked bench and checks them against the bench's own
  count. The goals are 27 mW a slice, 22 mW for the admission and 133 mW for
  the top, which is four slices, the admission and 3 mW of the top's own
  logic.

  The figures at TT over the window, from sign-off, with release 1.2's
  layouts run over the same window (``make power-window-compact``) and the
  plan's prediction. A top's figure counts each partition copy at its own
  run's power, and the top's own cells draw the rest.

  .. list-table::
     :header-rows: 1

     * - level
       - release 1.4
       - release 1.2, same window
       - predicted
       - goal
     * - slice
       - 23.74 mW
       - 47.73 mW
       - about 23 mW
       - 27 mW
     * - admission
       - 19.55 mW
       - 30.25 mW
       - about 20 mW
       - 22 mW
     * - top's own cells
       - 2.11 mW
       - 2.12 mW
       - about 2.5 mW
       - 3 mW
     * - block
       - 116.62 mW
       - 223.3 mW
       - about 115 mW
       - 133 mW

  Almost all of the saving is in the register files: a slice's macro share
  falls from 42.14 to 18.20 mW, of which 9 mW is the specification's 1.5 mW
  a macro. Over the whole run, idle part included, the block draws 92.2 mW.

Release 1.5: eight slots per connection
---------------------------------------

Release 1.5 is a derivative of release 1.4 for the NIC's storage variant,
which keeps up to eight puts with signal in flight on one connection inside
one window. With four slots the fifth signal finds no FREE slot and is
dropped as SLOT_FULL. The derivative sets ``SLOTS`` to 8, the top of the
accepted range, and keeps release 1.4's function, pipeline, latencies
(completion in cycle 13, progress in cycle 14), clocks, modes, budgets, pin
sides, pin order, port clock gates and targets at 1.0 GHz. It takes a new
outline for a new place in that NIC's floorplan. The variant is named
``slots8``, with configurations ``sou_slice-slots8``,
``sou_admission-slots8`` and ``sou_top-slots8`` and build folders
``build/LEVEL-slots8``. Releases 1.1 to 1.4 build from the same checkout
with their recorded DEF digests.

RTL and bench
  ``rtl/``, the revision 1.1 patch and release 1.4's patch stay as they are.
  A third patch, ``eco/rel-1.5-slots8.patch``, applied to a copy in
  ``build/slots8/src`` after the other two, sets the slice's ``SLOTS`` to 8
  and adds the read-only CONFIG register at ``0x0005`` to the top's register
  block. A slice then holds four bitmap and four slot macros (two 32-bit slot
  words in each 64-bit word), 36 register files and 72 port clock gates in
  the unit. Slot allocation takes the lowest-numbered FREE slot of eight, the
  run logic resolves a chain of up to eight done ranges in three rounds of
  doubling, and the forwarded state (Q, Q1) carries eight slot words. The
  base history holds valid, index and base only, so its depth of 8 does not
  change. The slice and the top are synthesized from the copy, and the
  admission keeps release 1.4's netlist. The derivative's bench is
  ``eco/rel-1.5-slots8-bench.patch`` on the copy of the locked bench: the
  reference at eight slots, the CONFIG read, and the ``slots`` run of
  directed cases, with every earlier run and its exact latency checks kept.

Netlists
  The first synthesis of each level, against the estimates of the plan:

  .. list-table::
     :header-rows: 1

     * - level
       - cells
       - flops
       - cells and macros, um2
       - estimate
     * - slice
       - 48,328
       - 5,471
       - 8,166.2
       - about 49,000 cells, 5,500 flops, 9,100 um2
     * - admission (release 1.4's)
       - 1,785
       - 654
       - 1,397.9
       -
     * - top's own logic
       - 3,777
       - 1,434
       - 758.6 of cells
       -

  Synthesis gives the macros the area of their Liberty view (275.2 um2). The
  floorplan counts every functional flop as its scan twin and each macro at
  its LEF outline (280.9 um2): 8,610.6 um2 for a slice and 1,468.3 um2 for the
  admission.

Outline
  Each partition starts at 53% of its core, and the top is 2:1 with release
  1.2's channels and margins. The slice's core height is free, and its width
  follows from its area at that height. The top's height is two slice rows,
  the central channel and the margins, rounded up to the 2.16 um grid, its
  width is twice that, and the merge strip takes what the admission strip,
  the west channel, two slice columns and the east channel leave. The core
  height is the lowest on the 0.54 um row-pair grid at which the merge strip
  is at least as wide as release 1.2's 24.192 um, which holds the same top
  logic and routed its completion and progress pins. One row pair less
  (91.80 um) leaves a merge strip of 16.2 um.

  .. list-table:: Outline
     :header-rows: 1

     * - level
       - core, um
       - die, um
       - die, um2
     * - slice
       - 174.96 x 92.88
       - 176.04 x 93.96
       - 16,540.7
     * - admission
       - 17.496 x 160.38
       - 18.576 x 161.46
       - 2,999.3
     * - top
       - 410.4 x 200.88
       - 419.04 x 209.52
       - 87,797.3

  The top's height is 2 x 4.32 + 2 x 93.96 + 11.88 = 208.44 um, rounded up to
  209.52 um. Along its width, 2 x 4.32 of margins, the admission strip of
  18.576 um, the west channel of 8.64 um, two slice columns of 176.04 um 2.16
  um apart and the east channel of 4.32 um leave a merge strip of 24.624 um.
  The admission keeps release 1.4's netlist, so it is release 1.4's hardened
  strip placed again, in the same outline and with the same layout (DEF
  digest f1271da2). Its pins toward the slices lie between 20% and 80% of
  its height, so centred on the central channel, 24.03 um from the die's
  north and south edges, they still face it. The first pass sized the strip
  from its cells, which gave 162.0 um, one row pair more than release 1.4's
  161.46 um, and 3,009.3 um2 against the goal of 3,000 um2. The slice's
  eight register files stand in four pairs along its north edge, as release
  1.2's six, and one abstract and one constraint set serve all four
  placements.

Timing
  At placement, at SS with scan flops, clock gates, 5% OCV and 30 ps of
  uncertainty, the slice reads +41.5 ps and the admission +46.3 ps. The
  slice's worst paths are the progress stage's, as in release 1.4, and the
  stage 8 paths into the eight masked reductions follow at +62.5 ps. The
  top reads -123.3 ps at placement, on the ingress ports, where an ideal top
  clock meets the admission view's insertion delay, and +8.1 ps once its
  tree is built. At global route the stage 8 paths lead the slice at
  +5.3 ps (``r9_full``, from the forwarded ``q_slot_first`` through its range
  decode and the 256-bit reduction), and sign-off reads the slice at
  +20.1 ps, so no stage is added and the RTL needs no change for timing.

Clock tree
  The derivative keeps release 1.4's top tree, which shares the root and
  one buffer below it. Release 1.2 put an RVT buffer in front of every
  partition's clock pin, because its tree clocked the partitions about 20 ps
  before the top's registers. With the larger slices that buffer put the
  slices 10 ps and the admission 21 ps after them, so the derivative keeps
  an LVT buffer in front of the slices only. The groups' mean arrivals at SS
  before routing are then 535.3 ps (slices), 536.0 ps (admission) and
  531.1 ps (top).

  The skew script reports the worst pair of groups and the worst pair with a
  constrained path between them, and the 100 ps budget holds on both. Nine
  of the fifteen pairs have paths: the admission with every slice and the
  top, and every slice into the top. The six pairs of slices have none.

  .. list-table:: Skew and OCV between groups, SS
     :header-rows: 1

     * - layout
       - all pairs
       - pairs with paths
     * - before routing (``make clock-skew-slots8-cts``)
       - 96.0 ps
       - 94.4 ps
     * - signed top (``make clock-skew-slots8``)
       - 98.9 ps
       - 90.9 ps

  At FF they are 62.5 and 56.6 ps. What is left is the spread of about
  30 ps inside a slice and the OCV on about 380 ps of latency below the last
  shared buffer. The slice's tree takes its depth from the stage clock
  gates, each of whose trees spans the slice in four levels behind the gate.
  The tree builder's options (leaf clusters, buffer distance, cloned gates,
  a skew bound, slew aims) left it at seven to nine levels and its latest
  register between 330.8 and 348.4 ps, so the slice's tree and clock pin are
  the first pass's.

Scan
  A slice holds 5,469 scan flops in eight chains of 684 (681 in the last),
  within the limit of 1,000, so the slice's and the top's scan ports keep
  release 1.4's widths. The top shifts 37 chains and 23,950 flops from its
  ports.

Power and drop
  At TT over the workload's traffic window, which the derivative's bench
  gives as release 1.4's (7,740.501 to 20,744.501 ns), a slice draws
  31.37 mW against the prediction of about 34 mW and the goal of 39 mW, the
  admission 19.64 mW against 22 mW, and the block 147.5 mW against about
  158 mW and 181 mW. The register files take 23.84 mW of a slice. The top's
  drop is 0.967% on VDD and 0.772% on VSS against 2%, below the predicted
  1.3%, and a slice's 0.36% against 1%.

Freeze
  The derivative's RTL is ``rtl/`` with the three patches, the third as
  committed in 450c9b7, which the first full pass left unchanged. It is
  frozen there, and a later change needs a reason from a report, a review
  or a failing test. The die goals of the ``slots8`` limits are derived
  from these netlists as above and rounded up: 16,550 um2 a slice, 3,000 um2
  for the admission (release 1.4's strip) and 87,800 um2 for the top.

Clocks, resets and modes
------------------------

``clk`` reaches every partition's clock pin from one top-level tree that
balances each partition's insertion delay against the top's own registers.
Port budgets count from the mean clock arrival at a partition's registers.
``reg_clk`` reaches only the register-side half of the bridge. Every path
between the two clocks is a two-flop synchronizer or data qualified by a
synchronized level, and is bounded by ``set_max_delay -ignore_clock_latency``
with its hold check cut, never by clock groups.

Every partition receives the raw ``rst_n`` and ``test_mode`` and has its own
``sou_reset_sync``, two flops with asynchronous reset that assert at once and
release on the second clock edge. The top has one synchronizer for each
domain. ``test_mode`` bypasses the synchronizers. Functional registers take a
synchronous reset from the synchronizer's output, since the kit's scan flop
has no asynchronous reset. The exceptions are the register bridge's request
level and acknowledge, which the synchronized register reset clears at once,
so that the core never takes a request that a register reset has cut. These
two flops are ``DFFASRHQNx1`` and join no scan chain. ``in_ready`` is gated by
the core's synchronized reset and ``reg_ack`` falls with its flop, so neither
port accepts a transfer from the moment its reset is asserted.

In ``func`` both ``scan_en`` and ``test_mode`` are 0 by case analysis. In
``shift`` both are 1 and both clocks run at 10 ns.

In ``shift`` the synchronizer bypass (``u_reset_sync.u_bypass``, an AO22 whose
``test_mode`` term passes ``rst_n``) makes the admission's ``rst_sync_n`` a
copy of the raw reset, and the AND2 that gates ``in_ready_q`` takes it on to
the port. The path from ``rst_n`` to ``in_ready`` therefore passes no
register, only the five buffers that repair inserted on ``rst_n``, the AO22,
the AND2 and the port buffer. In ``func`` the case analysis on ``test_mode`` blocks
that term, and the reset reaches the gate only through the asynchronous set of
the synchronizer's second flop, which the timer checks for recovery and does
not time through. ``rst_n`` has no port budget. Its input delay is 0, and it is
bounded only by the ``set_max_delay`` of 1,000 ps in each mode's constraints,
which replaces the 10 ns shift period. ``in_ready`` keeps its output delay of
700 ps in both modes, so 300 ps remain for the path inside the partition. In
release 1.1 sign-off reads 276.1 ps on it at SS, a slack of +23.9 ps, which is
the admission's setup figure in ``shift`` (record "Release 1.1: clean sign-off
run and hand-off").

Scan
----

Every flop is a scan flop except the synchronizer stages, the register
bridge's two flops with an asynchronous clear (``DFFASRHQNx1``, see above)
and the spare flops. Chains stay inside one
partition and one clock domain with at most 1,000 flops each, and each chain
has its own ``scan_in`` and ``scan_out`` bit on the south edge.

.. list-table::
   :header-rows: 1

   * - scan bits
     - chains
   * - ``[8s+7:8s]``
     - eight chains of ``u_slice<s>``
   * - ``[33:32]``
     - two chains of the admission
   * - ``[35:34]``
     - two chains of the top's ``clk`` flops, one for the bridge region and
       one for the merge region
   * - ``[36]``
     - the top's ``reg_clk`` flops

The chains are stitched after placement by location, and the RTL ties the
scan outputs low.

Crossing budget
---------------

Every partition port is driven straight from a register and read straight
into a register, and port registers are not clock gated. A crossing between
partitions therefore has one cycle, shared as below at SS. The same
constraints serve all four slice placements, so the budget is set for the
farthest one.

.. list-table::
   :header-rows: 1

   * - part of a crossing
     - setup budget at SS
     - constraint
   * - launch partition, register clock to pin
     - 270 ps
     - output delay 700 ps
   * - top wire with repeaters
     - 230 ps
     -
   * - capture partition, pin to register with setup
     - 370 ps
     - input delay 600 ps
   * - setup uncertainty
     - 30 ps
     - clock uncertainty
   * - clock skew between partitions and OCV on unshared clock paths
     - 100 ps
     -

The output delay of 700 ps is the wire, the capture side and the skew
(230 + 370 + 100), and the input delay of 600 ps the launch side, the wire and
the skew (270 + 230 + 100).

The hold side of every partition port is a minimum input and output delay of
0 ps with the hold uncertainty of 10 ps. A capture partition then holds its
pin-to-register path above the flop's hold time by 10 ps as if the data
changed at the clock edge itself, and a launch partition holds its
register-to-pin path at least 10 ps. The real crossing adds the launch flop's
clock-to-output delay and the top wire, which must cover the skew between the
partitions at FF. The top's tree balances the partitions to within the
100 ps above, and the flat timing run with extracted parasitics of both
levels checks setup at SS and hold at FF on every crossing. On the
signed-off layouts of the spare-cell base it gives 264.3 ps of setup slack on
the worst crossing (the admission to ``u_slice3``) and 30.3 ps of hold slack
across partitions (run record "Spare-cell base: clean sign-off run").

.. list-table::
   :header-rows: 1

   * - ports
     - launch
     - capture
     - setup side
     - hold side
   * - record bus ``rec_*``
     - admission R4
     - slice R5
     - 700 ps out, 600 ps in
     - 0 ps out, 0 ps in
   * - base updates ``upd_*``
     - slice R11
     - admission input register
     - 700 ps out, 600 ps in
     - 0 ps out, 0 ps in
   * - results ``cpl_*``, ``prg_*``, ``retire``, ``ev_*``, ``ready``
     - slice R11 and R12
     - top merge and counter registers
     - 700 ps out
     - 0 ps out
   * - ``in_valid``, ``in_data``
     - the NIC
     - admission R1
     - 600 ps in
     - 0 ps in
   * - ``cr_count``, ``slices_ready``, ``cmd_*`` into the admission
     - top registers
     - admission input registers
     - 600 ps in
     - 0 ps in
   * - ``cmd_done``, ``cmd_rdata``, ``ev_*``, ``ready`` from the admission
     - admission registers
     - top registers
     - 700 ps out
     - 0 ps out
   * - ``scan_in``, ``scan_out``
     - scan flops
     - scan flops
     - 600 ps in, 700 ps out
     - 0 ps both
   * - ``rst_n``
     - asynchronous
     - own synchronizer and port gates
     - 1 ns maximum delay
     - not checked, the assertion is asynchronous

The ingress needs no budget of its own inside the top. ``in_valid`` and
``in_data`` reach the admission with its 600 ps input delay, which holds the
top's 450 ps and 150 ps of wire from the west pins. ``in_ready`` leaves the
admission with its 700 ps output delay, and the top's 500 ps then leaves
200 ps for the wire to the pin.

The top's own ports take the specification's delays: 450 ps on the ingress
inputs and ``cpl_ready``, 500 ps on ``in_ready`` and on the completion and
progress outputs, and 3.2 ns (40% of 8 ns) on the register port both ways,
each with a minimum of 0 ps. The specification gives the top's scan ports no
budget. They keep 200 ps in ``func``, where nothing drives them, and 4.0 ns
(40% of the 10 ns shift period) in ``shift``. ``rst_n`` and ``reg_rst_n``
reach the top's synchronizers within 1 ns in ``func`` and within one 10 ns
shift cycle in ``shift``, where ``test_mode`` hands them to all 1,400 top
registers.

Speed grade budget
~~~~~~~~~~~~~~~~~~

At 0.909 ns every term of the crossing but the uncertainty is shorter. The
grade's partitions are constrained for the split below.

.. list-table::
   :header-rows: 1

   * - part of a crossing
     - setup budget at SS
     - constraint
   * - launch partition, register clock to pin
     - 240 ps
     - output delay 639 ps
   * - top wire with repeaters
     - 200 ps
     -
   * - capture partition, pin to register with setup
     - 349 ps
     - input delay 530 ps
   * - setup uncertainty
     - 30 ps
     - clock uncertainty
   * - clock skew between partitions and OCV on unshared clock paths
     - 90 ps
     -
   * - period
     - 909 ps
     -

The output delay is the period less the uncertainty and the launch side
(909 - 30 - 240 = 639 ps), which is also the wire, the capture side and the
skew (200 + 349 + 90). The input delay is 909 - 30 - 349 = 530 ps, or
240 + 200 + 90. Every partition port that takes 700 or 600 ps at 1.0 GHz takes
639 or 530 ps in the grade, in both modes. ``in_valid`` and ``in_data`` reach
the admission with its 530 ps input delay, which holds the top's 450 ps and
80 ps of wire from the west pins. ``in_ready`` leaves it with its 639 ps output
delay, and the top's 500 ps then leave 139 ps for the wire to the pin.

A crossing closes only if launch + wire + capture + 30 ps + skew is at most
909 ps on the farthest crossing, which holds when the output delay and the
input delay of the two partitions add up to at least 879 ps + wire + skew
(639 + 530 = 879 + 200 + 90). The terms of releases 1.1 and 1.2 with 90 ps of
skew add up to 990 ps (270 + 230 + 370 + 30 + 90), 81 ps over the period.
Kept as the partitions' budgets (an output delay of 609 ps and an input delay
of 509 ps at 0.909 ns), they would hide the 81 ps in the partitions' own runs,
which each check only their own side, and leave the flat run alone to find
it. Delays held at 700 and 600 ps would instead leave the launch partition
179 ps and the capture partition 279 ps.

Power and IR drop
-----------------

Partitions route on M1 to M6 and the top on M7. M8 and M9 carry the top's
power grid. The top's M7 straps land on the partitions' M6 pin straps. The
specification allows 3% static IR drop per rail. The drop is analysed at the
typical corner, so 3% is 21 mV of 0.7 V. Because the drops of the two levels
add, 1% (7 mV) is given to each partition's own grid and 2% (14 mV) to the
top grid. Each register file draws its own power at the workload's activity
plus the specification's 1.5 mW, so the 28 macros add 42 mW, of which 9 mW
falls in each slice and 6 mW in the admission.

Layers and cells
----------------

SLVT cells are at most 25% of all cells. The 1.0 GHz builds use RVT and LVT
alone, and the speed grade adds SLVT (section "Speed grade").

Spare cells
-----------

Every level carries spare cells so that a later change can be made in the
metal layers alone. They stand in clusters, one at each point of a square
grid over the standard-cell area. A grid point that falls on a partition or
a macro moves to the nearest free spot just outside it, if one lies within
half a pitch, so that channels narrower than the pitch get clusters too.
The clusters are inserted after global placement, legalized with the logic,
and kept unchanged by every later stage.

A cluster holds the gates that small fixes of this block need: two INVx2,
a BUFx2, two NAND2x1, two NOR2x1, an AND2x2, an OR2x2, AOI21x1, OAI21x1,
AOI22x1, OAI22x1, an AO22x1, an XOR2x1 and an XNOR2x1, all RVT. The kit
has no MUX2, so the AO22x1 with one of the inverters serves as one. Every
input sits on the cluster's own TIELOx1, and a TIEHIx1 stands by for a
constant 1. A cluster within 10 um of a register also has a DFFHQNx1 with
its D pin on the low tie and its clock on that register's clock, so that
the tree builder takes it as a sink. The spare flops are connected before the
clock tree is built and carry the same keep mark as the gates, and the tree
builder hangs every one of them on a leaf net of the tree (in the slice, for
example, ``spare_000_flop`` on ``clknet_leaf_5_clk``). Spare flops join no
scan chain, because their state is constant until a change uses them.

.. list-table::
   :header-rows: 1

   * - level
     - pitch
     - clusters
     - flops
     - spare cells
     - share of cells
     - area
     - share of cell area
   * - slice
     - 15 um
     - 39
     - 39
     - 741
     - 2.4%
     - 81.9 um2
     - 2.0%
   * - admission
     - 15 um
     - 6
     - 6
     - 114
     - 4.7%
     - 12.6 um2
     - 3.1%
   * - top
     - 40 um
     - 18
     - 7 (6 on ``clk``, 1 on ``reg_clk``)
     - 331
     - 6.3%
     - 34.6 um2
     - 3.9%

In the partitions a 15 um pitch keeps every point of the standard-cell area
within about 11 um of a cluster at about 2% of the cell area. The top's own
logic is small and spread thinly along its channels, so there the grid, not
the cell count, sets the share, and a 40 um pitch keeps the top near 4% of
its cell area. The partitions start at 53.5% (slice) and 53.9% (admission)
with their functional cells, as the specification asks, and at 54.3% and
54.4% with the spare cells. Figures are from ``make targets`` on the placed
levels of the spare-cell base (run record "Spare-cell base").

Verification
------------

The window rules and the register map are modelled in Python in
``model/sou_model.py``, which the testbench's own reference follows. The
self-checking testbench drives the top from its ports and checks every
completion, progress word, counter and register read. Its runs are selected
with ``+test=``.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``workload``
     - sustained traffic over many connections with a burst in which every
       record completes a range, measures records per cycle and the latency
       of every completion
   * - ``hazards``
     - records of one connection close behind completions, base advances,
       allocations and repeated records, in every slice and slot
   * - ``window``
     - stale, outside, wrapping and rejected records at the window edges
   * - ``backpressure``
     - ``cpl_ready`` low for long and short periods under full traffic
   * - ``installs``
     - installs, removals and map and base reads against traffic
   * - ``resets``
     - each reset alone, in mid-traffic and in mid-handshake, and an access
       in the first cycle after each reset
   * - ``random``
     - random records and register accesses against the model

Release 1.4 adds an assertion of its own to every run, bound into each
register file in a simulation outside sign-off (``make port-clocks-lp``),
because sign-off's bench may not reach into the design. It runs on the RTL
and on the signed netlists of all three levels. Sign-off plants two faults in
release 1.4's configurations, a write gate and a read gate that stop at odd
word addresses, and the bench must fail on each.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models under ``protocol/`` check the window rules and the slice
pipeline beside the RTL. They were run after the slice's first RTL was
written, not before it. ``make model`` generates a checker for
each with rumur, compiles it and runs it with four threads, and fails on any
error or deadlock, on a run without a verdict and on a run past five
minutes.

``window.m`` holds the rules of one connection at 8 positions, 2 slots and
PSN modulo 16, with ranges of 1 to 4 packets. A sender issues ranges that
cover the PSN space, each with a signal or a quiet signal, keeps at most 2
ranges between the base and the newest range end and never lets a range end
more than 8 positions past the base. It sends any packet or signal of a live
range any number of times into a network of two records that reorders and
loses them. The model checks that a range is released only after all its
packets arrived and exactly once, that a quiet range gives no completion, that
a set bit always stands for an arrived packet of a pending live range (so a
reused position is never read as set), that slots hold exactly the signalled
live ranges, that the base is the start of the oldest live range, that the
progress word names the oldest pending range with its missing count, that
only records of retired ranges are dropped as stale, and that from every state
all ranges can still retire.

``pipeline.m`` holds the admission and one slice cycle by cycle with the
tables of the slice: the base macro with its update path (slice port
register, admission input register, write register), the record stages R1 to
R9, the slice macros read at the end of stage 5 and written from Q, the
registers Q and Q1, the R7 capture, the R8 and R9 replacement, the decision with the ``k`` = 1
forward and the advance correction, and the base history table. Beside it the
window rules run on the same records in order. Every decision must equal the
rules' decision (outcome, completion and the whole new state), an admission
drop must be a stale record under the rules, and the same sender checks as in
the window model apply. The main run has 4 positions, ranges of 1 or 2 packets
and up to 2 records between ingress and the decision. The deep run has 2
positions, ranges of 1 packet and up to 3 records in flight. The free run has
no sender: any packet or signal with a PSN from one below the base to one past
the window enters (2 positions, signals of 1 packet, up to 2 records in
flight), so stale, outside, overlapping, oversized and slot-full records reach
the decision, and only the equality with the rules is checked.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time with 4 threads
   * - ``window``
     - 2,056,633
     - 10,380,876
     - 101 s
   * - ``pipeline``
     - 4,630,400
     - 10,258,324
     - 36 s
   * - ``pipeline_deep``
     - 5,303,677
     - 12,766,483
     - 44 s
   * - ``pipeline_any``
     - 11,757,488
     - 21,041,936
     - 78 s

Both models keep every PSN relative to the newest base, which is 0 between
steps, because the rules depend only on differences of PSNs. The pipeline
model undefines the values that no later step can read (history entries older
than the newest, Q1 without a record in R6, the state of R7 to R9 while Q is
valid). Neither changes a reachable behaviour.

The models leave out the following:

- More than one connection. The local index compare, the history lookup
  among other connections' entries and the map lookup are not modelled.
  Records of other connections only move a connection's records apart, and
  the idle cycles of the pipeline model cover every distance.
- The full sizes. The window model has 8 positions and the pipeline model 4
  or 2, against 256. Ranges have at most 4, 2 or 1 packets, so the progress
  count, popcounts and the 24-bit arithmetic are checked only at these
  widths.
- Four records or more in flight in the pipeline, and three records in
  flight with ranges of more than one packet. A run with three records at 4
  positions passes five minutes.
- Records that break the sender's rules at more than 2 positions or with
  more than one packet a range. The free run covers them only at that size,
  and the window model not at all.
- The liveness check in the pipeline model. The pipeline never stalls, so
  it is deadlock-free when its decisions equal the rules, whose liveness the
  window model checks.
- Installs, clear records, removal of a connection, the command handshake,
  the credit loop and the completion FIFO, the progress popcount stages and
  the register bridge. Installs drain the pipeline for 24 cycles before and
  after, so a clear record never meets another record of its connection.
- Resets. Both models start from the cleared state.

The models were seen to fail on seeded faults before they were taken as
passing: without the Q1 forward, the R7, R8 or R9 replacement or the
``k`` = 1 forward, without the advance correction in the stale, outside or
signal-end check, with a base history of 7 entries, and with an upper check at
the admission. In the window model: with a late duplicate written into a done
range, without the stale check of signals, without the overlap check, and
without clearing a completed range.

Counterexamples
~~~~~~~~~~~~~~~

With ``BASE_HISTORY`` at 7 the pipeline model fails. A range of one packet at
the base is completed by its signal right behind the packet, and a duplicate
of the packet follows the signal by exactly 12 records with no record of the
connection between. Its carried base is one update too old and no history
entry holds the advance, so the duplicate sets the bit that now stands for
the PSN 256 positions later. With the admission's write one cycle earlier,
depth 7 passes and 6 fails the same way.

With an upper window check at the admission, the pipeline model fails as the
second review's case 2 describes. A range of one packet at the base is
completed by its signal, and a packet 256 positions past the old base, which
is inside the new window, follows the signal by 12 records or fewer (10 in the
model's trace). The admission checks it against the old base and drops it.

Without the advance correction the free run fails on a record one behind the
decision that completes the range at the base. A packet at the old base + 256
is then dropped as outside, and a signal of one packet starting there as
rejected, although both lie inside the new window.

The design as specified passes all four runs. Each case above is a bench case
of the ``hazards`` or ``window`` run.

RTL freeze
----------

The RTL is frozen from the first whole sign-off of every level (the slice and
the admission signed off, the top open only on power and IR drop, which the
sign-off command cannot judge at the top). A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, given in its commit. A
timing repair on a routed layout is the ECO stage (``make eco-LEVEL``). A
functional change after a release is a metal-only ECO on the signed
database: its RTL and test change is a patch under ``eco/`` that make applies
to a copy, the changed netlist is mapped onto spare cells
(``make metal-eco-sou_top``), and it has a sign-off configuration of its own
whose frozen table holds the base layers and the upper masks. Revision 1.1 of
the register interface was made so (run record "Revision 1.1 as a metal-only
ECO").
