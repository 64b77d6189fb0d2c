#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a placed netlist and check that it
comes out after the chain's length, inverted once for each flop and each inverter on the way.
The chains of the partitions that the level holds are shifted from the level's own ports."""

import argparse
import os
import random
import re
import subprocess
import sys

SHIFT_PERIOD_NS = 10
SCAN_FLOP = re.compile(r"^\s*(SDF\w+)\s+\\?\S+\s*\(", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


class ScanError(Exception):
    pass


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4 or not words[3].isdigit():
                raise ScanError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
            clock, scan_in, scan_out, length = words
            chains.append({"clock": clock, "in": scan_in, "out": scan_out, "length": int(length),
                           "name": scan_out, "invert": int(length) % 2})
    if not chains:
        raise ScanError("%s lists no chain" % path)
    return chains


def module_text(paths, top):
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^module\s+%s\b.*?^endmodule" % re.escape(top), text, re.M | re.S)
        if match:
            return match.group(0)
    raise ScanError("no module %s in %s" % (top, ", ".join(paths)))


def ports(text):
    found = {}
    for direction, low_high, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            found[name.strip()] = (direction, low_high.replace(" ", ""))
    if not found:
        raise ScanError("the top module declares no ports")
    return found


def port_bit(name, declared):
    match = re.match(r"^(\w+)(?:\[(\d+)\])?$", name)
    if not match or match.group(1) not in declared:
        raise ScanError("no port %s in the netlist" % name)
    return match.group(1), match.group(2)


def instances(text):
    found = []
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = {}
        for pin, value in PIN.findall(body):
            pins[pin] = [bit.strip() for bit in value.strip("{}").split(",")] if value.startswith("{") else [value]
        found.append((master, name.strip(), pins))
    return found


class Repeaters:
    """Buffers and inverters of a module, walked from a net to the port that drives or takes it."""

    def __init__(self, cells, declared):
        self.declared = declared
        self.driver = {}
        self.loads = {}
        for master, name, pins in cells:
            if not REPEATER.match(master) or "A" not in pins or "Y" not in pins:
                continue
            invert = int(master.startswith(("INV", "CKINV")))
            self.driver[pins["Y"][0]] = (pins["A"][0], invert)
            self.loads.setdefault(pins["A"][0], []).append((pins["Y"][0], invert))

    def is_port(self, net, direction):
        match = re.match(r"^(\w+)(?:\[\d+\])?$", net)
        return bool(match) and self.declared.get(match.group(1), ("",))[0] == direction

    def source(self, net, what):
        parity = 0
        for _ in range(64):
            if self.is_port(net, "input"):
                return net, parity
            if net not in self.driver:
                raise ScanError("no input port drives %s" % what)
            net, invert = self.driver[net]
            parity ^= invert
        raise ScanError("%s is driven through more than 64 repeaters" % what)

    def sink(self, net, what):
        parity = 0
        for _ in range(64):
            if self.is_port(net, "output"):
                return net, parity
            loads = self.loads.get(net, [])
            if len(loads) != 1:
                raise ScanError("%s reaches no output port through one line of repeaters" % what)
            net, invert = loads[0]
            parity ^= invert
        raise ScanError("%s drives more than 64 repeaters" % what)


def partition_chains(text, declared, module, chains):
    """The chains of every instance of module, as runs from the level's ports to its ports."""
    cells = instances(text)
    repeaters = Repeaters(cells, declared)
    found = []
    for master, name, pins in cells:
        if master != module:
            continue
        for chain in chains:
            what = "%s %s" % (name, chain["in"])
            scan_in = connection(pins, chain["in"], what)
            scan_out = connection(pins, chain["out"], "%s %s" % (name, chain["out"]))
            clock = connection(pins, chain["clock"], "%s %s" % (name, chain["clock"]))
            port_in, parity_in = repeaters.source(scan_in, what)
            port_out, parity_out = repeaters.sink(scan_out, "%s %s" % (name, chain["out"]))
            port_clock, parity_clock = repeaters.source(clock, "%s %s" % (name, chain["clock"]))
            if parity_clock:
                raise ScanError("the clock of %s is inverted on its way from %s" % (what, port_clock))
            found.append({"clock": port_clock, "in": port_in, "out": port_out, "length": chain["length"],
                          "name": "%s (%s %s)" % (port_out, name, chain["out"]),
                          "invert": (chain["length"] + parity_in + parity_out) % 2})
    if not found:
        raise ScanError("the level holds no instance of %s" % module)
    return found


def connection(pins, port, what):
    match = re.match(r"^(\w+)(?:\[(\d+)\])?$", port)
    if not match or match.group(1) not in pins:
        raise ScanError("%s is not connected" % what)
    bits = pins[match.group(1)]
    index = int(match.group(2) or 0)
    if index >= len(bits):
        raise ScanError("%s is not connected" % what)
    # a concatenation lists the high bit first
    net = bits[len(bits) - 1 - index]
    if not net or net.startswith(("1'b", "1'h")):
        raise ScanError("%s is tied to %s" % (what, net or "nothing"))
    return net


def testbench(top, declared, chains, cycles, resets):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, width) in sorted(declared.items()):
        kind = "logic" if direction == "input" else "wire"
        lines.append("  %s %s %s;" % (kind, width, name) if width else "  %s %s;" % (kind, name))
    lines.append("  %s dut (.*);" % top)
    lines.append("")

    clocks = sorted({chain["clock"] for chain in chains})
    lines.append("  initial begin")
    for name, (direction, width) in sorted(declared.items()):
        if direction != "input":
            continue
        if name in ("scan_en", "test_mode") or name in resets:
            value = "'1"
        else:
            value = "'0"
        lines.append("    %s = %s;" % (name, value))
    lines.append("  end")
    lines.append("")

    lines.append("  // every clock of a chain shifts together, in the shift mode's period")
    lines.append("  always #%g begin" % (SHIFT_PERIOD_NS / 2.0))
    for clock in clocks:
        lines.append("    %s = ~%s;" % (clock, clock))
    lines.append("  end")
    lines.append("")

    # the pattern goes in after each falling edge and is captured on the rising one
    lines.append("  initial begin")
    lines.append("    int cycle;")
    for index, chain in enumerate(chains):
        lines.append("    logic [%d:0] pattern_%d;" % (cycles - 1, index))
    for index, chain in enumerate(chains):
        bits = "".join(random.choice("01") for _ in range(cycles))
        lines.append("    pattern_%d = %d'b%s;" % (index, cycles, bits))
    lines.append("    #1;")
    lines.append("    for (cycle = 0; cycle < %d; cycle++) begin" % cycles)
    lines.append("      @(negedge %s);" % clocks[0])
    for index, chain in enumerate(chains):
        lines.append("      %s = pattern_%d[%d - cycle];" % (chain["in"], index, cycles - 1))
    lines.append("      @(posedge %s);" % clocks[0])
    lines.append("      #1;")
    outputs = ", ".join(chain["out"] for chain in chains)
    lines.append("      $display(\"SHIFT %%0d %s\", cycle, %s);" % (" ".join(["%b"] * len(chains)), outputs))
    lines.append("    end")
    for index, chain in enumerate(chains):
        lines.append("    $display(\"PATTERN %d %%b\", pattern_%d);" % (index, index))
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def judge(output, chains, cycles):
    shifted = {}
    patterns = {}
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["SHIFT"] and len(words) == 2 + len(chains):
            shifted[int(words[1])] = words[2:]
        elif words[:1] == ["PATTERN"] and len(words) == 3:
            patterns[int(words[1])] = words[2]
    if len(shifted) != cycles or len(patterns) != len(chains):
        raise ScanError("the simulation printed %d of %d cycles" % (len(shifted), cycles))

    failures = []
    for index, chain in enumerate(chains):
        pattern = patterns[index]
        seen = "".join(shifted[cycle][index] for cycle in range(cycles))
        if set(seen) - set("01"):
            failures.append("%s is unknown while shifting" % chain["name"])
            continue

        def matches(length, invert):
            return all(seen[cycle] == str(int(pattern[cycle - length + 1]) ^ invert)
                       for cycle in range(length - 1, cycles))

        length = chain["length"]
        if matches(length, chain["invert"]):
            print("%s: %d flops, pattern out after %d cycles%s" % (
                chain["name"], length, length, ", inverted" if chain["invert"] else ""))
            continue
        found = [(other, invert) for other in range(1, cycles - 16) for invert in (0, 1) if matches(other, invert)]
        if found:
            other, invert = found[0]
            failures.append("%s: the pattern comes out after %d cycles%s, not after %d%s" % (
                chain["name"], other, " inverted" if invert else "", length, " inverted" if chain["invert"] else ""))
        else:
            failures.append("%s: the pattern never comes out of the chain of %d flops" % (chain["name"], length))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="top module of the netlist")
    parser.add_argument("--netlist", action="append", required=True, help="placed netlist, the level's own first")
    parser.add_argument("--chains", required=True, help="chain report of the flow: clock scan_in scan_out length")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=CHAINS",
                        help="a partition that the level holds, with its own chain report")
    parser.add_argument("--reset", action="append", default=[], help="an active-low reset input, held inactive")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    random.seed(options.seed)
    try:
        for path in options.netlist + options.model + [options.chains]:
            if not os.path.exists(path):
                raise ScanError("missing %s" % path)
        chains = read_chains(options.chains)
        text = module_text(options.netlist, options.level)
        declared = ports(text)
        for chain in chains:
            port_bit(chain["in"], declared)
            port_bit(chain["out"], declared)
            if chain["clock"] not in declared:
                raise ScanError("no clock port %s in the netlist" % chain["clock"])
        stitched = sum(chain["length"] for chain in chains)
        flops = len(SCAN_FLOP.findall(text))
        if flops != stitched:
            raise ScanError("the netlist holds %d scan flops, the chains %d" % (flops, stitched))

        # partitions: flops of one copy against its report, then every copy's chains
        for partition in options.partition:
            module, _, report = partition.partition("=")
            if not report or not os.path.exists(report):
                raise ScanError("no chain report for partition %s" % partition)
            own = read_chains(report)
            stitched = sum(chain["length"] for chain in own)
            flops = len(SCAN_FLOP.findall(module_text(options.netlist, module)))
            if flops != stitched:
                raise ScanError("%s holds %d scan flops, its chains %d" % (module, flops, stitched))
            chains += partition_chains(text, declared, module, own)
        outputs = [chain["out"] for chain in chains]
        shared = sorted({port for port in outputs if outputs.count(port) > 1})
        if shared:
            raise ScanError("more than one chain leaves at %s" % ", ".join(shared))
        stitched = sum(chain["length"] for chain in chains)

        cycles = 2 * max(chain["length"] for chain in chains) + 64
        os.makedirs(options.out, exist_ok=True)
        bench = os.path.join(options.out, "scan_shift_tb.sv")
        with open(bench, "w") as handle:
            handle.write(testbench(options.level, declared, chains, cycles, options.reset))

        build = os.path.join(options.out, "obj")
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--x-assign", "unique", "--x-initial", "unique",
                   "--top-module", "scan_shift_tb", "-Mdir", build, "-j", str(options.threads),
                   bench] + options.model + options.netlist
        with open(os.path.join(options.out, "build.log"), "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
                raise ScanError("the netlist did not build; see %s" % log.name)
        run = subprocess.run([os.path.join(build, "Vscan_shift_tb"), "+verilator+rand+reset+2",
                              "+verilator+seed+%d" % options.seed],
                             capture_output=True, text=True, timeout=600)
        with open(os.path.join(options.out, "run.log"), "w") as log:
            log.write(run.stdout + run.stderr)
        if run.returncode:
            raise ScanError("the simulation ended with %d; see %s" % (run.returncode, log.name))
        failures = judge(run.stdout, chains, cycles)
    except (ScanError, OSError, subprocess.TimeoutExpired) as error:
        print("%s: FAIL, the scan shift could not run: %s" % (options.level, error))
        return 1
    for failure in failures:
        print("%s: %s" % (options.level, failure))
    print("%s: %d chains, %d flops, %d shift cycles: %s" % (
        options.level, len(chains), stitched, cycles, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
