Tywyn-SOU integration
=====================

Tywyn-SOU is delivered as one hard block, ``sou_top``, to be placed twice in
the NIC, once for each 800G port. The two copies share nothing, and each takes
its own clocks, resets and test controls. The block contains one admission
partition and four slice partitions, which are delivered as well so that the
top can be timed and rebuilt from them.

Hand-off views
--------------

Every view comes from one run of the flow from a clean checkout.
``make final-LEVEL`` builds a level's routed layout, and the abstracts and
timing views are written from it by ``flow/common/views.tcl``, one corner a
session (``make views-LEVEL``). ``make handoff`` builds whatever is missing
and collects the views of every level into ``build/handoff/LEVEL/``, with the
flat timing summary beside them. Its ``MANIFEST`` lists each file with its
size, checksum and the commit it was built from.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
   * - layout
     - ``LEVEL.gds``
     - the top with both partitions merged in, and each partition alone
   * - abstract
     - ``LEVEL.lef``
     - pins, blockages and supply pins for placement and routing above the
       block
   * - timing
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - the block's port timing at each corner, from the routed layout
   * - netlist
     - ``LEVEL.v``
     - routed netlist with scan chains stitched
   * - parasitics
     - ``LEVEL.spef``
     - extracted wires of the routed layout
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - clocks, port budgets, exceptions with their reasons, by mode
   * - pin order
     - ``LEVEL_pins.txt``
     - each pin with its edge, layer and position, from the routed layout
   * - port budgets
     - ``LEVEL_budgets.txt``
     - a partition's input and output delays and port exceptions in each
       mode, from its constraints
   * - flat timing
     - ``build/handoff/flat_timing.txt``
     - worst setup and hold slack of each mode at SS and FF across both
       levels

The register files (``fakeregfile_128x64``) have a typical-corner model only,
so every figure on a path through them is an estimate. The kit has no layout
for them, and they are empty cells in the GDS.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order from the low end (south or west)
     - layer
   * - west
     - ``in_data[0]`` to ``in_data[71]``, ``in_valid``, ``in_ready``, in the
       receive pipeline's bit order with bit 0 southmost, level with the
       admission
     - M4
   * - east
     - ``prg_data``, ``prg_valid``, ``cpl_data``, ``cpl_valid``,
       ``cpl_ready``, in the middle half of the edge toward the completion
       writer
     - M4
   * - north
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``, above the register bridge in the west part of the edge
     - M5
   * - south
     - ``scan_in``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``reg_clk``, ``reg_rst_n``, ``scan_out``, in the middle half of the
       edge
     - M5

The ports themselves are specified in the interface description.

Budgets at the block's edge
---------------------------

The block meets the following at SS, 0.63 V, 100 C with 5% OCV, with hold
checked at FF. The NIC's own paths must meet the rest of each cycle.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block
     - driver and load
   * - ``in_valid``, ``in_data``, ``cpl_ready``
     - ``clk``
     - up to 450 ps before the edge (input delay)
     - ``BUFx2_ASAP7_75t_R``
   * - ``in_ready``, ``cpl_valid``, ``cpl_data``, ``prg_valid``, ``prg_data``
     - ``clk``
     - up to 500 ps after the block (output delay)
     - 5 fF
   * - register port inputs
     - ``reg_clk``
     - 3.2 ns input delay
     - ``BUFx2_ASAP7_75t_R``
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 3.2 ns output delay
     - 5 fF

Every budget counts from the mean clock arrival at the block's registers, so
the NIC's clock tree must deliver ``clk`` to the block's clock pin with the
insertion delay of the timing view, balanced against the registers on the
other side of the west and east ports. Every minimum delay is 0 ps, so the NIC
must hold data for the hold uncertainty of 10 ps after the edge.

``clk`` and ``reg_clk`` are asynchronous, and every crossing between them is
inside the block. The NIC must not time paths between the two clocks.
``rst_n`` and ``reg_rst_n`` may be asserted and released at any time, since
each passes its own synchronizers inside. ``scan_en`` and ``test_mode`` are
static in functional mode.

In ``shift`` both clocks run at 10 ns and ``scan_en`` and ``test_mode`` are 1.
The 37 chains each hold at most 1,000 flops. Chains ``0`` to ``35`` shift on
``clk`` and chain ``36`` on ``reg_clk``, and the scan ports have the whole
shift cycle outside the block.

Power
-----

The block routes signals on M1 to M7 and carries its supply grid on M7 to M9,
with ``VDD`` and ``VSS`` pins on the M9 straps. The NIC connects its own grid
to these straps and routes no signal over the block. The block's
static IR drop stays within 3% per rail, counted from its M9 pins, with 2%
taken by the top grid and 1% by each partition's own grid. The 28 register
files are counted at 1.5 mW each. The NIC's grid above the pins must keep its
own drop out of that budget.

Using the partitions
--------------------

The admission and the slices are hardened once each. The four slice
instances share one abstract, one set of timing views and one constraint set.
``u_slice2`` and ``u_slice3`` are placed mirrored about the x axis (MX), so
their pin order along the central channel is the same as that of the north
row. The partition constraints hold the crossing budget of the plan (output
delay 700 ps, input delay 600 ps), and each partition's own run meets them.

A change inside a partition must keep its pins, its abstract and those
budgets. The top is then rebuilt on the new views, and the flat timing run
(``make flat-timing``) checks setup at SS and hold at FF in both modes across
both levels with every partition copy and the extracted parasitics of both
levels. A partition change that moves a pin or a budget needs the top's
floorplan and its channels checked again, because the channel widths were set
from the track counts of the current pins.

The NIC times the block by the views of ``sou_top``, which contain the
partitions. The flat run is the reference for any path that crosses a
partition boundary.
