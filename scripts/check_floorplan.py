#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
import tkinter

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PLATFORM_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeregfile_128x64.lef",
]
THRESHOLD_VOLTAGES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
# the flow's choice where a setup names none
DEFAULT_VOLTAGES = "RVT LVT"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
STARTING_UTILIZATION = 0.53
MAX_CHAIN = 1000
MAX_CHANNEL = 12.0


class CheckError(Exception):
    pass


def tcl_words(text):
    """Split a Tcl list into words, keeping braced groups whole."""
    words = []
    index = 0
    while index < len(text):
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            break
        if text[index] == "{":
            depth = 0
            start = index + 1
            while index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth:
                raise CheckError("unbalanced braces in a setting")
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def whole_command(text):
    """The Tcl command that opens text, with its continuation lines."""
    lines = text.split("\n")
    for count in range(1, len(lines) + 1):
        command = "\n".join(lines[:count])
        if not command.endswith("\\") and tkinter.Tcl().call("info", "complete", command):
            return command
    raise CheckError("unbalanced command in a setting: %s" % lines[0])


def evaluate(settings, command, name):
    """The value that a command leaves in a setting, with the settings so far as variables; None where Tcl fails."""
    interpreter = tkinter.Tcl()
    for key, value in settings.items():
        interpreter.call("set", key, value)
    try:
        interpreter.eval(command)
        return interpreter.eval("set " + name)
    except tkinter.TclError:
        return None


def read_settings(path, nesting=0):
    """The settings of a setup script, after those of the setups that it sources.

    A braced value may span lines. A command substitution is evaluated where
    plain Tcl can do it, else the setting is left out; a dict set or lappend
    on a setting must evaluate.
    """
    if nesting > 4:
        raise CheckError("setup scripts source each other too deeply at %s" % path)
    if not os.path.exists(path):
        raise CheckError("missing %s" % path)
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^(?:source (\S+)[ \t]*$|set (\w+) |(?:dict set|lappend) (\w+) )", text, re.M):
        if match.group(1):
            if match.group(1).endswith("setup.tcl"):
                settings.update(read_settings(match.group(1), nesting + 1))
            continue
        if match.group(3):
            name = match.group(3)
            command = whole_command(text[match.start():])
            value = evaluate(settings, command, name)
            if value is None:
                raise CheckError("can't evaluate %s" % command.split("\n")[0])
            settings[name] = value
            continue
        name = match.group(2)
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for index, char in enumerate(rest):
                depth += char == "{"
                depth -= char == "}"
                if depth == 0:
                    settings[name] = rest[1:index]
                    break
        elif rest.startswith("["):
            value = evaluate(settings, whole_command(text[match.start():]), name)
            if value is not None:
                settings[name] = value
        else:
            value = rest.split("\n", 1)[0].strip()
            settings[name] = value
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""

    for entry in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not found:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        design["components"][found.group(1).replace("\\", "")] = {
            "master": found.group(2),
            "location": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "orientation": place.group(4) if place else None,
        }
    for entry in section("PINS").split(";"):
        found = re.search(r"-\s+(\S+)\s+\+ NET\s+(\S+)", entry)
        if not found:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        design["pins"][found.group(1).replace("\\", "")] = {
            "net": found.group(2).replace("\\", ""),
            "location": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "layer": layer.group(1) if layer else None,
            "direction": direction.group(1) if direction else None,
        }
    for entry in section("NETS").split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2).split("+")[0])
        design["nets"][found.group(1).replace("\\", "")] = [
            (owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in connections]
    for layer in re.findall(r"(?:ROUTED|NEW|SHAPE \S+)\s+(M\d|Pad)\b", section("SPECIALNETS")):
        design["special_layers"].add(layer)
    return design


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Checker:
    def __init__(self, level, design, floorplan, settings, masters):
        self.level = level
        self.design = design
        self.floorplan = floorplan
        self.settings = settings
        self.masters = masters
        self.is_top = "partitions" in settings
        self.failures = []
        self.figures = {}

    def fail(self, text):
        self.failures.append(text)

    def master(self, name):
        if name not in self.masters:
            raise CheckError("no LEF for cell %s" % name)
        return self.masters[name]

    def is_block(self, component):
        return self.master(component["master"])["class"].startswith("BLOCK")

    def is_tap(self, component):
        return "WELLTAP" in self.master(component["master"])["class"] or component["master"].startswith("TAPCELL")

    def core_area(self, design):
        left, bottom, right, top = design["die"]
        margin = float(self.settings.get("core_margin", self.settings.get("die_margin", 0.0)))
        return (right - left - 2 * margin) * (top - bottom - 2 * margin)

    def utilization(self, design):
        area = 0.0
        for component in design["components"].values():
            width, height = self.master(component["master"])["size"]
            area += width * height
        return area / self.core_area(design)

    def check_utilization(self):
        if self.is_top:
            return
        if "core_utilization" not in self.settings:
            raise CheckError("no core_utilization setting")
        # the setting sizes the logic before the taps and end cells come in, so
        # it may sit below 53% by their share where short rows need many of them
        target = float(self.settings["core_utilization"])
        if not STARTING_UTILIZATION - 0.01 <= target <= STARTING_UTILIZATION + 1e-9:
            self.fail("starting utilization is set to %.3f, not %.2f" % (target, STARTING_UTILIZATION))
        starting = self.utilization(self.floorplan)
        placed = self.utilization(self.design)
        self.figures["starting_utilization_pct"] = round(100 * starting, 1)
        self.figures["placed_utilization_pct"] = round(100 * placed, 1)
        # taps and the snapped outline move the start by a point at most
        if not STARTING_UTILIZATION - 0.01 <= starting <= STARTING_UTILIZATION + 0.02:
            self.fail("starting utilization is %.1f%%, not %.0f%%" % (100 * starting, 100 * STARTING_UTILIZATION))
        if placed < starting - 0.005:
            self.fail("placed utilization %.1f%% is below the start" % (100 * placed))

    def check_outline(self):
        if not self.is_top:
            return
        left, bottom, right, top = self.design["die"]
        ratio = (top - bottom) / (right - left)
        self.figures["height_over_width"] = round(ratio, 3)
        if abs(ratio - 0.5) > 0.01:
            self.fail("outline is %.3f high for its width, not 0.5" % ratio)
        blocks = sorted(box_of(component, self.masters) for component in self.design["components"].values()
                        if self.is_block(component) and component["location"] is not None)
        masters = {component["master"] for component in self.design["components"].values()}
        for block in tcl_words(self.settings["partitions"]):
            if block not in masters:
                self.fail("no instance of partition %s" % block)
        widest = 0.0
        for index, first in enumerate(blocks):
            for second in blocks[index + 1:]:
                channel = self.channel(first, second)
                if channel is None:
                    continue
                gap, region = channel
                if any(overlap(region, other) for other in blocks if other not in (first, second)):
                    continue
                widest = max(widest, gap)
                if gap > MAX_CHANNEL + 1e-6:
                    self.fail("a channel of %.2f um between partitions" % gap)
        self.figures["widest_channel_um"] = round(widest, 2)

    @staticmethod
    def channel(first, second):
        """The gap between two boxes that face each other, and the region between them."""
        low_y, high_y = max(first[1], second[1]), min(first[3], second[3])
        low_x, high_x = max(first[0], second[0]), min(first[2], second[2])
        if high_y > low_y:
            west, east = sorted((first, second))
            if east[0] > west[2]:
                return east[0] - west[2], (west[2], low_y, east[0], high_y)
        if high_x > low_x:
            south, north = sorted((first, second), key=lambda box: box[1])
            if north[1] > south[3]:
                return north[1] - south[3], (low_x, south[3], high_x, north[1])
        return None

    def check_macros(self):
        halo = float(self.settings.get("macro_halo", self.settings.get("partition_halo", 0.0)))
        blocks = []
        for name, component in self.design["components"].items():
            if not self.is_block(component):
                continue
            if component["location"] is None:
                self.fail("macro %s is not placed" % name)
                continue
            allowed = ("N", "FN") if component["master"].startswith("fake") else ("N", "FS")
            if component["orientation"] not in allowed:
                self.fail("macro %s stands %s, not %s" % (name, component["orientation"], " or ".join(allowed)))
            blocks.append((name, box_of(component, self.masters)))
        self.figures["macros"] = len(blocks)
        for name, component in self.design["components"].items():
            if self.is_block(component) or component["location"] is None or self.is_tap(component):
                continue
            box = box_of(component, self.masters)
            for block, keep_out in blocks:
                grown = (keep_out[0] - halo + 0.01, keep_out[1] - halo + 0.01,
                         keep_out[2] + halo - 0.01, keep_out[3] + halo - 0.01)
                if overlap(box, grown):
                    self.fail("cell %s lies in the keep-out of %s" % (name, block))
                    break

    def check_pins(self):
        edges = tcl_words(self.settings.get("pin_edges", ""))
        if not edges:
            raise CheckError("no pin_edges setting")
        left, bottom, right, top = self.design["die"]
        tolerance = 0.5
        placed = set()
        for edge, patterns in zip(edges[0::2], edges[1::2]):
            for pattern in tcl_words(patterns):
                names = [name for name in self.design["pins"] if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))]
                if not names:
                    self.fail("no port matches %s" % pattern)
                for name in names:
                    if name in placed:
                        continue
                    placed.add(name)
                    location = self.design["pins"][name]["location"]
                    if location is None:
                        self.fail("port %s is not placed" % name)
                        continue
                    x, y = location
                    distance = {"west": abs(x - left), "east": abs(x - right),
                                "south": abs(y - bottom), "north": abs(y - top)}[edge]
                    if distance > tolerance:
                        self.fail("port %s lies off the %s edge" % (name, edge))
        for name in self.design["pins"]:
            if name not in placed and not name.startswith(("VDD", "VSS")):
                self.fail("port %s is on no listed edge" % name)
        ingress = sorted((int(re.search(r"\[(\d+)\]", name).group(1)), pin["location"][1])
                         for name, pin in self.design["pins"].items()
                         if name.startswith("in_data[") and pin["location"] is not None)
        for (bit, y), (next_bit, next_y) in zip(ingress, ingress[1:]):
            if next_y <= y:
                self.fail("in_data[%d] is not north of in_data[%d]" % (next_bit, bit))
                break

    def check_voltages(self):
        allowed = tcl_words(self.settings.get("threshold_voltages", DEFAULT_VOLTAGES))
        counts = {}
        for component in self.design["components"].values():
            found = re.search(r"_ASAP7_75t_(R|L|SL)$", component["master"])
            if found:
                voltage = THRESHOLD_VOLTAGES[found.group(1)]
                counts[voltage] = counts.get(voltage, 0) + 1
        self.figures["slvt_cells"] = counts.get("SLVT", 0)
        for voltage, count in sorted(counts.items()):
            if voltage not in allowed:
                self.fail("%d cells are %s, which the setup does not allow" % (count, voltage))

    def check_layers(self):
        layers = self.settings.get("signal_layers", "")
        if "-" not in layers:
            raise CheckError("no signal_layers setting")
        highest = layers.split("-")[1]
        expected = "M7" if self.is_top else "M6"
        if highest != expected:
            self.fail("signal layers end on %s, not %s" % (highest, expected))
        limit = LAYER_ORDER.index(highest)
        for name, pin in self.design["pins"].items():
            if pin["layer"] and not name.startswith(("VDD", "VSS")) and LAYER_ORDER.index(pin["layer"]) > limit:
                self.fail("port %s is on %s, above %s" % (name, pin["layer"], highest))
        if not self.is_top:
            above = sorted(layer for layer in self.design["special_layers"] if LAYER_ORDER.index(layer) > limit)
            if above:
                self.fail("the supply grid uses %s, above %s" % (" ".join(above), highest))

    def clock_port(self, component_name, pin, driver_of):
        for _ in range(32):
            net = self.net_of.get((component_name, pin))
            if net is None:
                return None
            for owner, other in self.design["nets"][net]:
                if owner == "PIN":
                    return other
            if net not in driver_of:
                return None
            component_name, output = driver_of[net]
            master = self.design["components"][component_name]["master"]
            if master.startswith("ICG"):
                pin = "CLK"
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                pin = "A"
            else:
                return None
        return None

    def reached(self, net, flops, scan_out):
        """Scan inputs and whether the scan output are reached from a net, through buffers and inverters."""
        loads = []
        ends = False
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited or len(visited) > 4096:
                continue
            visited.add(current)
            for owner, pin in self.design["nets"].get(current, []):
                if owner == "PIN":
                    ends |= pin == scan_out
                elif pin == "SI" and owner in flops:
                    loads.append(owner)
                elif pin == "A" and re.match(r"(BUF|HB|INV)", self.design["components"][owner]["master"]):
                    output = self.net_of.get((owner, "Y"))
                    if output is not None:
                        pending.append(output)
        return loads, ends

    def check_chains(self):
        pattern = self.settings.get("synchronizer_pattern")
        if pattern is None:
            raise CheckError("no synchronizer_pattern setting")
        self.net_of = {}
        driver_of = {}
        for net, connections in self.design["nets"].items():
            for owner, pin in connections:
                self.net_of[(owner, pin)] = net
                if owner != "PIN":
                    direction = self.master(self.design["components"][owner]["master"])["pins"].get(pin)
                    if direction == "OUTPUT":
                        driver_of[net] = (owner, pin)
        chains = tcl_words(self.settings.get("scan_chains", ""))
        if not chains:
            raise CheckError("no scan_chains setting")
        flops = {name for name, component in self.design["components"].items()
                 if component["master"].startswith("SDF")}
        for name in flops:
            if re.search(pattern, name):
                self.fail("synchronizer stage %s is a scan flop" % name)
        stitched = set()
        lengths = []
        for chain in chains:
            words = tcl_words(chain)
            if len(words) not in (3, 4):
                raise CheckError("unparsed scan chain {%s}" % chain)
            clock, scan_in, scan_out = words[:3]
            patterns = tcl_words(words[3]) if len(words) == 4 else []
            net = self.design["pins"].get(scan_in, {}).get("net")
            length = 0
            seen = set()
            while net is not None:
                loads, ends = self.reached(net, flops, scan_out)
                if ends:
                    break
                loads = [flop for flop in loads if flop not in seen]
                if len(loads) != 1:
                    self.fail("chain %s breaks after %d flops" % (scan_in, length))
                    net = None
                    break
                flop = loads[0]
                seen.add(flop)
                length += 1
                if self.clock_port(flop, "CLK", driver_of) != clock:
                    self.fail("chain %s holds %s, which is not on %s" % (scan_in, flop, clock))
                if patterns and not any(fnmatch.fnmatchcase(flop, pattern.replace("[", "[[]")) for pattern in patterns):
                    self.fail("chain %s holds %s, which matches none of its patterns" % (scan_in, flop))
                net = self.net_of.get((flop, "QN"))
            if net is None:
                continue
            stitched |= seen
            lengths.append(length)
            if length > MAX_CHAIN:
                self.fail("chain %s holds %d flops, over %d" % (scan_in, length, MAX_CHAIN))
        self.figures["chains"] = len(lengths)
        self.figures["longest_chain"] = max(lengths) if lengths else 0
        self.figures["scan_flops"] = len(flops)
        missing = flops - stitched
        if missing:
            self.fail("%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))

    def run(self):
        self.check_utilization()
        self.check_outline()
        self.check_macros()
        self.check_pins()
        self.check_voltages()
        self.check_layers()
        self.check_chains()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="a level, or a variant of one (sou_slice-compact)")
    parser.add_argument("--build", default="build", help="folder that holds a folder for each configuration")
    parser.add_argument("--def", dest="placed", help="placed DEF; default BUILD/CONFIG/place.def")
    parser.add_argument("--floorplan", help="floorplan DEF; default BUILD/CONFIG/floorplan.def")
    parser.add_argument("--setup", help="flow settings; default flow/CONFIG/setup.tcl")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    options = parser.parse_args()

    config = options.config
    placed = options.placed or os.path.join(options.build, config, "place.def")
    floorplan = options.floorplan or os.path.join(options.build, config, "floorplan.def")
    setup = options.setup or "flow/%s/setup.tcl" % config
    try:
        settings = read_settings(setup)

        # a top reads the abstracts of its partitions in the same variant
        variant = config[len(config.split("-")[0]):]
        lefs = [os.path.join(PLATFORM, path) for path in PLATFORM_LEFS]
        lefs += [os.path.join(options.build, block + variant, "views", block + ".lef")
                 for block in tcl_words(settings.get("partitions", ""))]
        lefs += options.lef
        for path in [placed, floorplan] + lefs:
            if not os.path.exists(path):
                raise CheckError("missing %s" % path)
        checker = Checker(config, read_def(placed), read_def(floorplan), settings, read_lefs(lefs))
        checker.run()
    except (CheckError, OSError, AttributeError, KeyError, ValueError, IndexError) as error:
        print("%s: FAIL, the check could not run: %s" % (config, error))
        return 1
    for name, value in checker.figures.items():
        print("%s %s %s" % (config, name, value))
    for failure in checker.failures:
        print("%s: %s" % (config, failure))
    print("%s: %s" % (config, "FAIL" if checker.failures else "PASS"))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
