Tywyn-SOU interface
===================

Tywyn-SOU takes one record per cycle from the receive pipeline on the west
edge, keeps a 256-packet window for each of 512 connections and reports a
signal on the east edge once every packet of its range has arrived. A
register port on the north edge installs connections and reads the counters.
This document specifies everything that is seen at the top's ports and
registers, and the ports of the two partitions.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - side
     - function
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - a record is on ``in_data``
   * - ``in_data``
     - in
     - 72
     - ``clk``
     - west, bit 0 southmost
     - ingress record
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - west
     - the unit takes the record at this edge
   * - ``cpl_valid``
     - out
     - 1
     - ``clk``
     - east
     - a completion is on ``cpl_data``
   * - ``cpl_data``
     - out
     - 32
     - ``clk``
     - east
     - completion word
   * - ``cpl_ready``
     - in
     - 1
     - ``clk``
     - east
     - the completion writer takes the word at this edge
   * - ``prg_valid``
     - out
     - 1
     - ``clk``
     - east
     - one-cycle pulse, a progress word is on ``prg_data``
   * - ``prg_data``
     - out
     - 28
     - ``clk``
     - east
     - progress word
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - north
     - access request level
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - north
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - north
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - north
     - read data, valid while ``reg_ack`` is high
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - register clock, 125 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - register domain reset, active low
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static in ``func``
     - south
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 37
     - ``clk``, bit 36 ``reg_clk``
     - south
     - chain inputs, bits ``[8s+7:8s]`` slice ``s``, ``[33:32]`` admission,
       ``[35:34]`` top ``clk`` flops, ``[36]`` top ``reg_clk`` flops
   * - ``scan_out``
     - out
     - 37
     - as ``scan_in``
     - south
     - chain outputs, same assignment

``in_valid``, ``in_data`` and ``cpl_ready`` have an input delay of 450 ps, and
``in_ready``, the completion and the progress outputs an output delay of
500 ps. The register port has 3.2 ns, 40% of its period, both ways. In
``shift`` both clocks run at 100 MHz and ``scan_en`` and ``test_mode`` are 1.

Ingress
-------

A record is taken at a ``clk`` edge at which ``in_valid`` and ``in_ready`` are
both high. ``in_ready`` comes from a register and does not depend on
``in_valid``. It is low while the core is in reset, until the macros are
cleared after the reset, while an install, map read or base read runs, and
when no credit is left. With ``cpl_ready`` high, ``in_ready`` is high in every
cycle in which no completion waits in the FIFO, except in reset, while the
macros are cleared and during a command.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - connection ID
     - ``[15:0]``
   * - PSN of a packet, first PSN of a signal
     - ``[39:16]``
   * - kind, 0 packet, 1 signal
     - ``[40]``
   * - length minus one, 0 to 255 (signal)
     - ``[48:41]``
   * - tag (signal)
     - ``[62:49]``
   * - quiet (signal), the range retires without a completion
     - ``[63]``
   * - reserved, ignored
     - ``[71:64]``

Fields that a packet does not use are ignored.

Completions and progress
------------------------

A completion word is ``{2'b00, connection[15:0], tag[13:0]}`` on
``cpl_data``. It is transferred at a ``clk`` edge at which ``cpl_valid`` and
``cpl_ready`` are both high, and ``cpl_valid`` and ``cpl_data`` hold until
then. Completions leave in the order of the records that caused them. The
completion of a record taken in cycle 0 is on the bus in cycle 13 when the
FIFO is empty, which it stays while ``cpl_ready`` is high. Each completion is
on the bus from its cycle 13 or from the cycle after the completion ahead of
it was transferred, whichever is later.

A progress word is ``{slot[2:0], missing[8:0], connection[15:0]}`` on
``prg_data`` with a one-cycle pulse on ``prg_valid``. It leaves exactly 14
cycles after its record was taken and is never stalled. ``slot`` is the slot
index of the connection's oldest pending range and ``missing`` is the number
of its packets not yet arrived (1 to 256).

Each record gives at most one completion and at most one progress word.

Window rules
------------

The rules below are normative. The unit behaves exactly as if they were
applied to the records one at a time, in the order in which they were taken
at the ingress, but for the count of admission rule 2. The reference model
implements them in this form.

Each connection has a base (24 bits), a bitmap of 256 positions (position =
PSN mod 256) and ``SLOTS`` slots. A slot holds a state (FREE, PENDING, QUIET
or DONE), the first position, the length minus one and the tag, and covers
the positions from its first position to first plus length minus one, modulo
256. A slot is valid when it is not FREE. PSN arithmetic is modulo 2^24, the
offset of a PSN ``x`` is ``off(x) = (x - base) mod 2^24``, and ``x`` is below
the base when ``off(x)`` is 2^23 or more.

Admission, for every record:

1. A record whose connection is not mapped is dropped and counted as
   UNMAPPED.
2. A packet whose PSN, or a signal whose first PSN, is below the admission's
   copy of the base is dropped and counted as STALE. There is no upper window
   check here. That copy can miss the base advances of the twelve records
   just ahead, so a record less than 2^23 but at least 2^23 - 3,072 past the
   base may be counted as STALE instead of OUTSIDE or SIG_REJECT.

Slice, for a packet at PSN ``x``, against the newest state:

1. If ``x`` is below the base the packet is dropped and counted as STALE. If
   ``off(x)`` is 256 or more it is dropped and counted as OUTSIDE.
2. If a DONE slot covers position ``x mod 256`` the packet is accepted and
   nothing is written (a late duplicate in a done range).
3. Otherwise the position is set. If a PENDING or QUIET slot covers it and
   every position of that slot is now set, the slot completes.

Slice, for a signal with first PSN ``f``, length minus one ``l``, tag and
quiet flag:

1. If ``f`` is below the base the signal is dropped and counted as STALE. If
   ``off(f) + l`` is 256 or more it is dropped and counted as SIG_REJECT.
2. If its range overlaps the range of a valid slot it is dropped and counted
   as SIG_REJECT.
3. If no slot is FREE it is dropped and counted as SLOT_FULL.
4. Otherwise it takes the lowest-numbered FREE slot, as QUIET if the quiet
   flag is set and as PENDING if not. If every position of its range is
   already set, the slot completes at once.

A slot that completes has its range's positions cleared and becomes DONE. A
PENDING slot emits the completion ``{connection, tag}``, a QUIET slot none,
and both are counted as COMPLETIONS.

A record that no rule drops is accepted. After every accepted record the base
advances. While a DONE slot has its first position equal to ``base mod 256``,
the base moves past that slot's range and the slot becomes FREE. The base
advance itself clears no position.

After every accepted packet or signal, if a slot is PENDING or QUIET, the one
with the smallest ``(first - base) mod 256`` gives a progress word with its
slot index and its count of positions not set.

Installing a connection sets its bitmap to zero, all its slots to FREE and
its base to the installed base.

A record that the admission checked against an older base is still decided
against the newest base by the slice, so a record that a base advance has
overtaken is dropped as STALE and writes neither a position nor a slot.

The receive transport must keep three rules for every connection, or ranges
may never be released:

- Ranges cover the PSN space from the installed base on without gaps, and
  each range has exactly one signal, a quiet one where no completion is
  wanted.
- At most ``SLOTS`` ranges lie between the base and the end of the newest
  range, and every range ends no more than 256 PSNs past the base.
- Every record reaches the unit while its PSN is less than 2^23 behind the
  base.

Under these rules every range is released once, after all its packets have
arrived, and only records of retired ranges are dropped as stale. A signal
may arrive before, between or after its packets, and signals of one
connection in any order.

Counters
--------

Seven 32-bit counters in the ``clk`` domain count events, and they wrap. A
write with ``wdata[0]`` at 1 clears a counter. A write with ``wdata[0]`` at 0
is acknowledged and leaves the counter counting. The other bits of the write
data are ignored.

.. list-table::
   :header-rows: 1

   * - counter
     - counts
   * - UNMAPPED
     - records dropped for an unmapped connection
   * - STALE
     - records dropped as stale, by the admission or a slice
   * - OUTSIDE
     - packets dropped beyond the window
   * - SIG_REJECT
     - signals dropped beyond the window or overlapping a valid slot
   * - SLOT_FULL
     - signals dropped for want of a FREE slot
   * - COMPLETIONS
     - completed ranges, quiet ones included
   * - RECORDS
     - records taken at the ingress

Register map
------------

``reg_addr`` is a word address. Unknown addresses read 0 and ignore writes,
and every access is acknowledged. Writes to read-only registers are ignored.
Bits that a register's row does not name read 0, and writes to them are
ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - ``0x0000``
     - ID
     - RO
     - ``32'h534F_0101``
   * - ``0x0001``
     - STATUS
     - RO
     - ``[0]`` core ready (out of reset and macros cleared)
   * - ``0x0002``
     - INSTALL_CONN
     - RW
     - ``[15:0]`` connection ID, ``[16]`` valid (0 removes the entry)
   * - ``0x0003``
     - INSTALL_BASE
     - RW
     - ``[23:0]`` base PSN
   * - ``0x0004``
     - INSTALL
     - WO
     - a write installs INSTALL_CONN and INSTALL_BASE into way
       ``wdata[1:0]`` of set ``fold(conn)`` and is acknowledged when done;
       reads 0
   * - ``0x0010`` to ``0x0016``
     - UNMAPPED, STALE, OUTSIDE, SIG_REJECT, SLOT_FULL, COMPLETIONS, RECORDS
     - RW
     - count, a write with ``wdata[0]`` at 1 clears
   * - ``0x1000 + set*4 + way``
     - MAP
     - RO
     - map word ``{valid, 15'b0, connection}``
   * - ``0x2000 + set*4 + way``
     - BASE
     - RO
     - ``{8'b0, base}`` as held by the admission

The set of a connection is
``fold(conn) = conn[6:0] ^ conn[13:7] ^ {5'b0, conn[15:14]}``, and way ``w``
of set ``s`` is local connection ``s`` of slice ``w``. INSTALL_CONN and
INSTALL_BASE are reset by ``rst_n``.

An INSTALL write or a MAP or BASE read runs as a command in the admission.
The command lowers ``in_ready``, waits until 24 cycles have passed with no
record taken (the pipeline is then empty, its base updates included), and
then performs the access. An install writes the map and base words of the
way, sends a clear record to the slice, waits another 24 cycles and finishes.
A MAP or BASE read returns the macro word. ``in_ready`` rises again after the
command, so ingress stops for 55 cycles for an install and 32 for a read. A
BASE read is therefore exact: it returns the base after every record taken
before the read.

Register port handshake
-----------------------

The port uses a four-phase level handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The unit raises ``reg_ack`` once the access is done, with ``reg_rdata``
   valid for a read.
3. The host lowers ``reg_req``. The request fields may change from here on.
4. The unit lowers ``reg_ack`` at the next ``reg_clk`` edge.

``reg_rdata`` holds the read data until the next access is acknowledged. An
acknowledged write leaves it at zero. A new request may be
raised once ``reg_ack`` is low. The unit takes it when its previous access has
also been released on the core side, which takes up to four ``reg_clk``
cycles, so ``reg_req`` must simply stay high until ``reg_ack`` rises. Every
acknowledged request was performed exactly once. An access that is not a
command is acknowledged within ten ``reg_clk`` cycles of ``reg_req`` rising
while the core is ready, and a command within that plus 55 ``clk`` cycles for
an install or 32 for a read. A request taken after a register reset also waits
for the rest of an access that the reset cut (section "Resets").

Inside, the request fields are captured in ``reg_clk`` registers and cross to
``clk`` as data qualified by the request level, which crosses through a
two-flop synchronizer. The core performs the access once and raises a done
level, which it holds until the synchronized request falls. The register side
raises ``reg_ack`` when its request and the synchronized done are both high
and the synchronized core-ready flag is high, withdraws its request level at
the same edge and holds ``reg_ack`` until ``reg_req`` falls. It takes no new
request until the synchronized done has fallen.

Resets
------

``rst_n`` alone
  ``in_ready`` falls as soon as ``rst_n`` is asserted, before any clock edge.
  ``cpl_valid`` and ``prg_valid`` fall at the first ``clk`` edge in reset. A
  completion transferred at that edge and a progress word on the bus at that
  edge count as delivered, and every other completion, progress word and
  record in flight is lost. The reset clears the map, the bases, every bitmap
  and slot, the FIFO, the counters, INSTALL_CONN and INSTALL_BASE, and
  restores the 24 credits. After ``rst_n`` is released
  the admission and the slices write zero to every macro word in 128 cycles.
  ``in_ready`` stays low until then, and a register access waits for it, so a
  STATUS read returns 1. ``in_ready`` rises within 136 ``clk`` cycles of the
  release. The register domain is not reset.

Request held across a core reset
  A request that the core has not finished when ``rst_n`` is asserted stays
  pending. ``reg_ack`` does not rise while the core is in reset or clearing its
  macros, and the access is performed once, from its start, after the core is
  ready again. An access that the core had started is abandoned by the reset,
  so it takes effect exactly once, after the reset. A request that the core
  finished just before the reset can still be acknowledged during the reset,
  and is not performed again.

Acknowledged request when ``rst_n`` alone is pulsed
  ``reg_ack`` stays high until ``reg_req`` falls and then falls as usual. The
  access was performed once before the reset and is not performed again. Its
  effect on core state (an install, a counter clear) is undone by the reset
  like all other core state.

``reg_rst_n`` alone
  ``reg_ack`` falls as soon as ``reg_rst_n`` is asserted, and the register side
  withdraws its request. ``reg_rdata`` keeps its value. Traffic, counters and
  the map are not affected. An access that the core had already started runs
  to its end, an install included, but raises no done. An access that the
  core had not yet seen is not performed. The host therefore treats an access
  not acknowledged before a register reset as performed at most once and
  repeats it. After the release the register side takes a new request only
  once the core's done level for the old access has fallen. A ``reg_req``
  still high after the release is a new request. The core starts the new
  access only after the old one has ended.

First access after a reset
  A record offered in the first cycle after ``rst_n`` is released is not
  taken, because ``in_ready`` is low until the macros are cleared. The first
  record taken afterwards sees an empty map (UNMAPPED). A request raised in
  the first ``reg_clk`` cycle after ``reg_rst_n`` is released is taken and
  acknowledged normally. One raised right after ``rst_n`` is released is
  acknowledged after the core is ready.

Where requests meet
-------------------

Same connection back to back
  Records of one connection may come in every cycle. Each is decided against
  the state that all records taken before it left, exactly as in the window
  rules: a signal followed by its last packet in the next cycle is released
  by the packet, two signals back to back with one FREE slot give one
  allocation and one SLOT_FULL, and a record right behind a base advance sees
  the new base. Throughput does not depend on the mix of connections.

Install against traffic
  Records taken before ``in_ready`` fell are decided under the old map entry
  and leave normally, their completions included. Records taken after
  ``in_ready`` rose again see the new entry, a zero bitmap, FREE slots and the
  installed base. Installing into a way that holds another connection removes
  that connection, and its pending ranges are dropped without a completion.
  The same connection installed in two ways of one set resolves to the lower
  way.

Base update against a lookup
  A slice's base advance reaches the admission's base macro 13 cycles after
  the record that caused it, so the admission may check a record against an
  older base. The slice then decides it against the newest base (window rules
  above), and the outcome is that of the newest base, but for the count of
  admission rule 2. A BASE read waits for the pipeline to drain and is exact.

Read and write of one macro word in one cycle
  The macros return the old word when a word is read and written at the same
  edge. The slice forwards the decision that writes the word to the record
  that reads it, and the base history covers the admission's base macro, so
  no record and no register read observes the old word. Map and base writes
  of a command happen only while the pipeline is drained.

Retransmitted signal
  A copy of a signal whose range is PENDING, QUIET or DONE overlaps its own
  slot and is dropped as SIG_REJECT, so no range takes a second slot or gives a
  second completion. A copy that arrives after the base has passed the range
  is dropped as STALE.

Late duplicate in a done range
  A packet inside a DONE range is accepted and changes nothing, so the
  position stays clear for the PSN that reuses it 256 later. It counts in no
  counter except RECORDS and gives a progress word if a range is pending. A
  duplicate that arrives after the base has passed the range is dropped as
  STALE.

Counter write against an event
  A write with ``wdata[0]`` at 1 clears the counter, and events in the cycle of
  the write are not counted. A write with ``wdata[0]`` at 0 changes nothing,
  so the events of its cycle are counted. A read returns the count of the
  cycle in which the core samples it.

Completion FIFO
  Every record that may produce a completion holds one of 24 credits until its
  completion leaves or it retires without one, and the FIFO has 24 entries, so
  it never overflows. With ``cpl_ready`` low, ``in_ready`` falls once the
  credits run out, and progress words keep leaving for the records in flight.

Partition ports
---------------

Every partition output comes straight from a register and every input goes
straight into a register, except the resets, ``test_mode`` and the scan
ports. The record bus and the results use the crossing budget of the plan.

``sou_admission``:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - clock, core reset to the own synchronizer, test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - scan chains
   * - ``in_valid``, ``in_data``
     - in
     - 1, 72
     - ingress, from the top's west pins
   * - ``in_ready``
     - out
     - 1
     - ingress ready, gated by the synchronized reset
   * - ``slices_ready``
     - in
     - 1
     - all four slices have cleared their macros (registered AND in the top)
   * - ``ready``
     - out
     - 1
     - core ready: the admission and all slices have cleared their macros
   * - ``upd<w>_valid``, ``upd<w>_idx``, ``upd<w>_base``
     - in
     - 1, 7, 24 for each ``w`` = 0 to 3
     - base update from slice ``w``, at most one valid per cycle
   * - ``cr_count``
     - in
     - 2
     - credits returned by the top in this cycle
   * - ``cmd_req``, ``cmd_op``, ``cmd_set``, ``cmd_way``
     - in
     - 1, 2, 7, 2
     - command level, operation (0 install, 1 map read, 2 base read), set,
       way
   * - ``cmd_conn``, ``cmd_conn_valid``, ``cmd_base``
     - in
     - 16, 1, 24
     - install data
   * - ``cmd_done``, ``cmd_rdata``
     - out
     - 1, 32
     - command done level until ``cmd_req`` falls, read data
   * - ``rec_valid``
     - out
     - 4
     - one valid per slice
   * - ``rec_kind``, ``rec_idx``, ``rec_conn``
     - out
     - 2, 7, 16
     - kind (0 packet, 1 signal, 2 clear), local index, connection
   * - ``rec_psn``, ``rec_lenm1``, ``rec_tag``, ``rec_quiet``
     - out
     - 24, 8, 14, 1
     - PSN or first PSN, signal fields
   * - ``rec_base``
     - out
     - 24
     - base read by the admission, or the installed base of a clear
   * - ``ev_accept``, ``ev_unmapped``, ``ev_stale``
     - out
     - 1 each
     - events for RECORDS, UNMAPPED and STALE

``sou_slice``:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - clock, core reset to the own synchronizer, test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains
   * - ``rec_valid``
     - in
     - 1
     - this slice's bit of the record bus valid
   * - ``rec_kind``, ``rec_idx``, ``rec_conn``, ``rec_psn``
     - in
     - 2, 7, 16, 24
     - record bus
   * - ``rec_lenm1``, ``rec_tag``, ``rec_quiet``, ``rec_base``
     - in
     - 8, 14, 1, 24
     - record bus
   * - ``ready``
     - out
     - 1
     - the slice has cleared its macros
   * - ``cpl_valid``, ``cpl_conn``, ``cpl_tag``
     - out
     - 1, 16, 14
     - completion, cycle 11
   * - ``prg_valid``, ``prg_slot``, ``prg_missing``, ``prg_conn``
     - out
     - 1, 3, 9, 16
     - progress word, cycle 12
   * - ``upd_valid``, ``upd_idx``, ``upd_base``
     - out
     - 1, 7, 24
     - base update to the admission, cycle 11
   * - ``retire``
     - out
     - 1
     - a packet or signal left the decision without a completion word (quiet
       completions and drops included), cycle 11
   * - ``ev_stale``, ``ev_outside``, ``ev_sig_reject``, ``ev_slot_full``,
       ``ev_complete``
     - out
     - 1 each
     - events for the counters, cycle 11

A clear record gives neither ``retire`` nor an event.

Revisions
---------

This document describes revision 1.1 of the register interface. Release 1.0
implements revision 1.0, and revision 1.1 is made as a metal-only ECO of the
top level of that release. Software tells the two apart by the ID register.

.. list-table::
   :header-rows: 1

   * - revision
     - ID
     - counter write
   * - 1.0
     - ``32'h534F_0001``
     - any write clears the counter
   * - 1.1
     - ``32'h534F_0101``
     - only a write with ``wdata[0]`` at 1 clears the counter

Nothing else differs between the two revisions.

Releases 1.2, 1.3 and 1.4 implement revision 1.1 too. Release 1.4 stops the
clock of each register-file port on the cycles when that port's enable is
low, to save the energy that the register file draws on every clock edge. A
stopped edge does exactly what an edge with the port disabled does: read data
hold and no word is written. Every edge with the enable high reaches the
register file, so a read at the edge of a write to the same word still
returns the old word. Nothing at the ports, in the registers or in their
timing differs from release 1.2, and the ID stays ``32'h534F_0101``. In scan
shift (``scan_en`` high) every port clock runs.

Release 1.5 is a derivative of release 1.4 for the storage variant of the
NIC, with ``SLOTS`` = 8, so a connection holds up to eight ranges and a ninth
signal with no FREE slot is dropped as SLOT_FULL. Each slice then holds
eight register files, four for the bitmap and four for the slots, 36 in the
unit. The register block adds one register, which earlier releases do not
have and so read as 0:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - ``0x0005``
     - CONFIG
     - RO
     - ``[3:0]`` slots per connection, 8; the other bits read 0

Software that reads 0 at ``0x0005`` takes the unit to hold four slots. The
ports, their widths and timing, the latencies (completion in cycle 13,
progress in cycle 14), the ID and every other rule and register are those of
release 1.4. ``prg_slot`` carries slot indices 0 to 7. The outline differs
from release 1.2's and is given in the plan.
