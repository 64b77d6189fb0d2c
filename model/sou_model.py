#!/usr/bin/env python3
"""Reference model of the Tywyn-SOU window rules, register map and credit loop."""

import argparse
import sys
from dataclasses import dataclass, field

PSN_MODULUS = 1 << 24
HALF_RANGE = 1 << 23
WINDOW = 256
WAYS = 4
SETS = 128

FREE = 0b00
QUIET = 0b01
PENDING = 0b10
DONE = 0b11

ID_VALUE = 0x534F_0001
COUNTER_NAMES = ("unmapped", "stale", "outside", "sig_reject", "slot_full",
                 "completions", "records")
COUNTER_BASE = 0x0010
MAP_BASE = 0x1000
BASE_BASE = 0x2000

# pipeline stages from ingress to the east edge
STAGES = (
    "ingress register", "fold and map read", "tag compare", "window check",
    "slice input register", "bitmap and slot read", "state select",
    "mask precompute", "decision", "write-back", "slice output register",
    "top merge register", "completion output register",
)
COMPLETION_LATENCY = len(STAGES)
PROGRESS_LATENCY = COMPLETION_LATENCY + 1
LATENCY_BOUND = 15
FIFO_DEPTH = 24
CREDITS = 24
CREDIT_RETURN_CYCLES = 4


def fold(conn):
    return (conn & 0x7F) ^ ((conn >> 7) & 0x7F) ^ ((conn >> 14) & 0x3)


def offset(psn, base):
    return (psn - base) % PSN_MODULUS


def slot_macros(slots):
    return (slots + 1) // 2


def macro_count(slots):
    return 4 + 4 * (4 + slot_macros(slots))


@dataclass
class Slot:
    state: int = FREE
    first: int = 0
    lenm1: int = 0
    tag: int = 0

    def positions(self):
        return [(self.first + i) % WINDOW for i in range(self.lenm1 + 1)]

    def word(self):
        return (self.state << 30) | (self.first << 22) | (self.lenm1 << 14) | self.tag


@dataclass
class Entry:
    valid: bool = False
    conn: int = 0
    base: int = 0
    bitmap: int = 0
    slots: list = field(default_factory=list)


@dataclass
class Outcome:
    event: str
    completion: int = None
    progress: int = None
    advanced: bool = False


class Sou:
    def __init__(self, slots=4):
        if not 2 <= slots <= 8:
            raise ValueError("slots must be 2 to 8")
        self.slot_count = slots
        self.entries = {(s, w): self._empty_entry() for s in range(SETS) for w in range(WAYS)}
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.install_conn = 0
        self.install_valid = False
        self.install_base = 0

    def _empty_entry(self):
        return Entry(slots=[Slot() for _ in range(self.slot_count)])

    # map and installs

    def install(self, conn, base, way, valid=True):
        entry = self._empty_entry()
        entry.valid = valid
        entry.conn = conn & 0xFFFF
        entry.base = base % PSN_MODULUS
        self.entries[(fold(conn), way)] = entry

    def lookup(self, conn):
        set_index = fold(conn)
        for way in range(WAYS):
            entry = self.entries[(set_index, way)]
            if entry.valid and entry.conn == conn:
                return entry
        return None

    # records

    def record(self, data):
        conn = data & 0xFFFF
        psn = (data >> 16) & 0xFFFFFF
        if (data >> 40) & 1:
            return self.signal(conn, psn, (data >> 41) & 0xFF, (data >> 49) & 0x3FFF,
                               bool((data >> 63) & 1))
        return self.packet(conn, psn)

    def packet(self, conn, psn):
        self.counters["records"] += 1
        entry = self.lookup(conn)
        if entry is None:
            return self._drop("unmapped")
        off = offset(psn, entry.base)
        if off >= HALF_RANGE:
            return self._drop("stale")
        if off >= WINDOW:
            return self._drop("outside")

        position = psn % WINDOW
        covering = self._covering(entry, position)
        outcome = Outcome("accept")
        if covering is not None and entry.slots[covering].state == DONE:
            return self._finish(entry, outcome)
        entry.bitmap |= 1 << position
        if covering is not None and self._full(entry, entry.slots[covering]):
            self._complete(entry, covering, outcome)
        return self._finish(entry, outcome)

    def signal(self, conn, first, lenm1, tag, quiet=False):
        self.counters["records"] += 1
        entry = self.lookup(conn)
        if entry is None:
            return self._drop("unmapped")
        off = offset(first, entry.base)
        if off >= HALF_RANGE:
            return self._drop("stale")
        if off + lenm1 >= WINDOW:
            return self._drop("sig_reject")
        own = set((first + i) % WINDOW for i in range(lenm1 + 1))
        for slot in entry.slots:
            if slot.state != FREE and own.intersection(slot.positions()):
                return self._drop("sig_reject")
        free = [j for j, slot in enumerate(entry.slots) if slot.state == FREE]
        if not free:
            return self._drop("slot_full")

        index = free[0]
        entry.slots[index] = Slot(QUIET if quiet else PENDING, first % WINDOW, lenm1, tag & 0x3FFF)
        outcome = Outcome("accept")
        if self._full(entry, entry.slots[index]):
            self._complete(entry, index, outcome)
        return self._finish(entry, outcome)

    def _drop(self, event):
        self.counters[event] += 1
        return Outcome(event)

    def _covering(self, entry, position):
        for j, slot in enumerate(entry.slots):
            if slot.state != FREE and position in slot.positions():
                return j
        return None

    def _full(self, entry, slot):
        return all((entry.bitmap >> p) & 1 for p in slot.positions())

    def _complete(self, entry, index, outcome):
        slot = entry.slots[index]
        for p in slot.positions():
            entry.bitmap &= ~(1 << p)
        if slot.state == PENDING:
            outcome.completion = (entry.conn << 14) | slot.tag
        slot.state = DONE
        self.counters["completions"] += 1

    def _finish(self, entry, outcome):
        moved = True
        while moved:
            moved = False
            for slot in entry.slots:
                if slot.state == DONE and slot.first == entry.base % WINDOW:
                    entry.base = (entry.base + slot.lenm1 + 1) % PSN_MODULUS
                    slot.state = FREE
                    outcome.advanced = True
                    moved = True
        outcome.progress = self._progress(entry)
        return outcome

    def _progress(self, entry):
        oldest = None
        for j, slot in enumerate(entry.slots):
            if slot.state in (PENDING, QUIET):
                distance = (slot.first - entry.base) % WINDOW
                if oldest is None or distance < oldest[0]:
                    oldest = (distance, j)
        if oldest is None:
            return None
        index = oldest[1]
        slot = entry.slots[index]
        present = sum((entry.bitmap >> p) & 1 for p in slot.positions())
        missing = slot.lenm1 + 1 - present
        return (index << 25) | (missing << 16) | entry.conn

    # register port

    def read(self, addr):
        if addr == 0x0000:
            return ID_VALUE
        if addr == 0x0001:
            return 1
        if addr == 0x0002:
            return (int(self.install_valid) << 16) | self.install_conn
        if addr == 0x0003:
            return self.install_base
        if COUNTER_BASE <= addr < COUNTER_BASE + len(COUNTER_NAMES):
            return self.counters[COUNTER_NAMES[addr - COUNTER_BASE]] & 0xFFFFFFFF
        if MAP_BASE <= addr < MAP_BASE + SETS * WAYS:
            entry = self.entries[divmod(addr - MAP_BASE, WAYS)]
            return (int(entry.valid) << 31) | entry.conn
        if BASE_BASE <= addr < BASE_BASE + SETS * WAYS:
            return self.entries[divmod(addr - BASE_BASE, WAYS)].base
        return 0

    def write(self, addr, data):
        if addr == 0x0002:
            self.install_conn = data & 0xFFFF
            self.install_valid = bool((data >> 16) & 1)
        elif addr == 0x0003:
            self.install_base = data & 0xFFFFFF
        elif addr == 0x0004:
            self.install(self.install_conn, self.install_base, data & 0x3, self.install_valid)
        elif COUNTER_BASE <= addr < COUNTER_BASE + len(COUNTER_NAMES):
            self.counters[COUNTER_NAMES[addr - COUNTER_BASE]] = 0

    def reset(self):
        self.__init__(self.slot_count)


def credit_loop_rate(credits, latency, return_cycles=CREDIT_RETURN_CYCLES, cycles=2000):
    """Records per cycle when every record holds a credit until its completion is popped."""
    returns = [0] * (cycles + latency + return_cycles + 1)
    available = credits
    accepted = 0
    for cycle in range(cycles):
        available += returns[cycle]
        if available > 0:
            available -= 1
            accepted += 1
            returns[cycle + latency + return_cycles] += 1
    return accepted / cycles


class RegisterBridge:
    """Four-phase level handshake between reg_clk and clk, one reg_clk edge per step.

    The core runs `ratio` clk edges for each reg_clk edge. Synchronizers are two
    flops deep in their destination domain.
    """

    def __init__(self, ratio=8, clear_cycles=128):
        self.ratio = ratio
        self.clear_cycles = clear_cycles
        self.reg_in_reset = False
        self.core_in_reset = False
        self._reset_reg()
        self._reset_core()
        self.data = {0x0000: ID_VALUE}
        self.core_rdata = 0
        self.held_addr = 0
        self.performed = 0

    def _reset_reg(self):
        self.req_level = False
        self.ack = False
        self.busy = False
        self.rdata = 0
        self.done_sync = [False, False]
        self.ready_sync = [False, False]

    def _reset_core(self):
        # the read data register has no reset, so an acknowledge that the
        # synchronizer still carries after a core reset returns the data read
        self.req_sync = [False, False]
        self.done = False
        self.clear_left = self.clear_cycles
        self.core_ready = False

    def core_ready_seen(self):
        return self.ready_sync[1]

    def step(self, reg_req, addr):
        """Advance one reg_clk edge; reg_req and addr are the master's outputs."""
        for _ in range(self.ratio):
            if self.core_in_reset:
                self._reset_core()
                continue
            if not self.core_ready:
                self.clear_left -= 1
                self.core_ready = self.clear_left <= 0
            request = self.req_sync[1]
            self.req_sync = [self.req_level, self.req_sync[0]]
            if request and self.core_ready and not self.done:
                self.core_rdata = self.data.get(self.held_addr, 0)
                self.performed += 1
                self.done = True
            elif not request:
                self.done = False

        if self.reg_in_reset:
            self._reset_reg()
            return
        done_seen = self.done_sync[1]
        ready_seen = self.ready_sync[1]
        self.done_sync = [self.done, self.done_sync[0]]
        self.ready_sync = [self.core_ready and not self.core_in_reset, self.ready_sync[0]]
        if self.ack:
            self.ack = reg_req
        elif self.req_level and done_seen and ready_seen:
            self.ack = True
            self.rdata = self.core_rdata
            self.req_level = False
            self.busy = True
        elif self.busy:
            self.busy = done_seen
        elif reg_req and not self.req_level:
            self.held_addr = addr
            self.req_level = True

    def reg_ack(self):
        return self.ack and not self.reg_in_reset


def parse_number(text):
    return int(text, 0)


def run_script(lines, slots=4, out=sys.stdout):
    model = Sou(slots)
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        command, arguments = words[0], words[1:]
        if command == "install":
            conn, base, way = (parse_number(a) for a in arguments[:3])
            valid = not (len(arguments) > 3 and arguments[3] == "remove")
            model.install(conn, base, way, valid)
            continue
        if command == "packet":
            outcome = model.packet(*(parse_number(a) for a in arguments[:2]))
        elif command == "signal":
            conn, first, length, tag = (parse_number(a) for a in arguments[:4])
            quiet = len(arguments) > 4 and arguments[4] == "quiet"
            outcome = model.signal(conn, first, length - 1, tag, quiet)
        elif command == "record":
            outcome = model.record(parse_number(arguments[0]))
        else:
            raise ValueError(f"line {number}: unknown command {command}")
        text = f"{number}: {outcome.event}"
        if outcome.completion is not None:
            text += f" completion 0x{outcome.completion:08x}"
        if outcome.progress is not None:
            text += f" progress 0x{outcome.progress:07x}"
        print(text, file=out)
    for name in COUNTER_NAMES:
        print(f"{name} {model.counters[name]}", file=out)
    return model


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Apply install, packet and signal lines to the window rules.")
    parser.add_argument("script", nargs="?", help="record script (default: standard input)")
    parser.add_argument("--slots", type=int, default=4, help="slots per connection (2 to 8)")
    arguments = parser.parse_args(argv)
    if arguments.script:
        with open(arguments.script) as handle:
            run_script(handle.readlines(), arguments.slots)
    else:
        run_script(sys.stdin.readlines(), arguments.slots)


if __name__ == "__main__":
    main()
