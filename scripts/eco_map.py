#!/usr/bin/env python3
"""Map a functional change onto the spare cells of a routed level.

The base netlist (the signed layout's) and the netlist synthesized from the
changed RTL are simulated side by side on random register states and inputs.
Registers are matched by name, and the next state of every register, every
input pin of a block and every output port is compared. For each difference a
rectification point is searched in the base: an existing net whose loads can
take a new function made of that net and one other existing net through at
most two spare gates (AND2 or OR2, with an inverter where the other net has
the wrong polarity), or the other net alone. Edits are taken one at a time,
largest first, until nothing differs; each uses gates of the spare cluster
nearest to the pins it joins. The result is an edit list that the ECO stage
applies (connect and disconnect only) and a report.
"""

import argparse
import collections
import glob
import gzip
import math
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DFFASRHQN|DHL|DLL|ICG)")
TIES = {"TIEHIx1_ASAP7_75t_R": 1, "TIELOx1_ASAP7_75t_R": 0, "TIEHIx1_ASAP7_75t_L": 1, "TIELOx1_ASAP7_75t_L": 0}
GATE_PINS = {"AND2x2": ("A", "B"), "OR2x2": ("A", "B"), "INVx2": ("A",)}
WIDTH = 2048


class MapError(Exception):
    pass


def read_liberty(paths):
    functions = {}
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        parts = re.split(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)
        for index in range(1, len(parts), 2):
            cell = parts[index]
            body = parts[index + 1]
            for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                pin, pin_body = match.groups()
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if direction:
                    directions.setdefault(cell, {})[pin] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                if function:
                    functions.setdefault(cell, {})[pin] = function.group(1)
            for match in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                bus, bus_body = match.groups()
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                if direction:
                    directions.setdefault(cell, {})[bus] = direction.group(1)
    return functions, directions


def python_expression(function):
    text = function.replace("!", "~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', text)


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\bendmodule" % re.escape(top), text, re.S)
    if not match:
        raise MapError("%s has no module %s" % (path, top))
    body = match.group(1)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = [int(value) for value in width[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    buses = {}
    for width, names in re.findall(r"\b(?:input|output|wire)\s+(\[\d+:\d+\])\s*([^;]+);", body):
        high, low = [int(value) for value in width[1:-1].split(":")]
        for name in names.split(","):
            buses[name.strip().lstrip("\\").strip()] = (high, low)

    def bits(text):
        """A connection as a list of single-bit nets, most significant first."""
        text = text.strip()
        if text.startswith("{"):
            result = []
            for part in text[1:-1].split(","):
                result += bits(part)
            return result
        text = text.lstrip("\\").strip()
        whole = re.match(r"^(\S+)\[(\d+):(\d+)\]$", text)
        if whole:
            name, high, low = whole.group(1), int(whole.group(2)), int(whole.group(3))
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        if text in buses:
            high, low = buses[text]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (text, bit) for bit in range(high, low + step, step)]
        return [text]

    instances = {}
    for cell, name, connections in re.findall(r"\n\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", body, re.S):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            if not net.strip():
                continue
            nets = bits(net)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, bit in enumerate(nets):
                    pins["%s[%d]" % (pin, len(nets) - 1 - index)] = bit
        instances[name.lstrip("\\")] = (cell, pins)
    assigns = [(left.strip().lstrip("\\"), right.strip().lstrip("\\"))
               for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body)]
    return ports, instances, assigns


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Design:
    def __init__(self, path, top, functions, directions):
        self.path = path
        self.ports, self.instances, self.assigns = read_netlist(path, top)
        self.instances = {name: entry for name, entry in self.instances.items()
                          if not entry[0].startswith(("TAPCELL", "FILLER", "DECAP"))}
        self.functions = functions
        self.directions = directions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.registers = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                raise MapError("%s: no Liberty view of %s (%s)" % (path, cell, name))
            for pin, net in pins.items():
                direction = directions[cell].get(re.sub(r"\[\d+\]$", "", pin), directions[cell].get(pin))
                if direction is None:
                    raise MapError("%s: %s has no pin %s" % (path, cell, pin))
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if SEQUENTIAL.match(cell) and not cell.startswith("ICG"):
                self.registers[register_name(name)] = name
        for left, right in self.assigns:
            self.driver[left] = ("=", right)
            self.loads[right].append(("=", left))
        self.order = self.topological_order()

    def combinational(self, name):
        cell = self.instances[name][0]
        return cell in self.functions and not SEQUENTIAL.match(cell) and cell not in TIES

    def topological_order(self):
        order = []
        state = {}
        for start in self.instances:
            if not self.combinational(start) or start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                cell, pins = self.instances[name]
                for pin, net in pins.items():
                    if self.directions[cell].get(pin) == "output":
                        continue
                    source = self.driver.get(net)
                    while source and source[0] == "=":
                        source = self.driver.get(source[1])
                    if source and self.combinational(source[0]) and not state.get(source[0]):
                        stack.append((source[0], False))
        return order

    def free_nets(self):
        """Nets that no combinational cell drives: {net: (kind, key)}."""
        free = {}
        for port, direction in self.ports.items():
            if direction == "input":
                free[port] = ("port", port)
        for name, (cell, pins) in self.instances.items():
            if self.combinational(name):
                continue
            for pin, net in pins.items():
                if self.directions[cell].get(pin) != "output":
                    continue
                if cell in TIES:
                    free[net] = ("constant", TIES[cell])
                elif SEQUENTIAL.match(cell) and not cell.startswith("ICG"):
                    free[net] = ("register", (register_name(name), pin))
                else:
                    free[net] = ("output", (name, pin))
        return free

    def evaluate(self, sources, mask):
        values = {"1'b0": 0, "1'b1": mask}
        for net, (kind, key) in self.free_nets().items():
            values[net] = sources(kind, key)
        for left, right in self.assigns:
            values[left] = values.get(right, 0)
        self.run_cells(values, self.order, mask, {})
        return values

    def run_cells(self, values, names, mask, forced):
        compiled = self.__dict__.setdefault("compiled", {})
        for name in names:
            cell, pins = self.instances[name]
            inputs = {pin: values.get(net, 0) for pin, net in pins.items() if self.directions[cell].get(pin) != "output"}
            for pin, net in pins.items():
                if self.directions[cell].get(pin) != "output" or net in forced:
                    continue
                key = (cell, pin)
                if key not in compiled:
                    compiled[key] = compile(python_expression(self.functions[cell][pin]), key[0], "eval")
                values[net] = eval(compiled[key], {"v": inputs}) & mask

    def evaluate_forced(self, values, mask, net, level, cells):
        """Values with one net forced, re-evaluating only the given cells of its fan-out."""
        trial = dict(values)
        trial[net] = level
        for left, right in self.assigns:
            if right == net:
                trial[left] = level
        self.run_cells(trial, cells, mask, {net: level})
        return trial

    def points(self):
        """Compared points: {label: net}; a register's next state, a block's input, an output port."""
        points = {}
        for register, name in self.registers.items():
            cell, pins = self.instances[name]
            if "D" in pins:
                points["register %s" % register] = pins["D"]
        for name, (cell, pins) in self.instances.items():
            if self.functions.get(cell) or SEQUENTIAL.match(cell) or cell in TIES:
                continue
            for pin, net in pins.items():
                if self.directions[cell].get(re.sub(r"\[\d+\]$", "", pin), self.directions[cell].get(pin)) == "input":
                    points["block %s/%s" % (name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points["port %s" % port] = port
        return points


def sources_for(seed, held):
    """Random words keyed by what a free net stands for; a register's QN is the complement of its state."""
    mask = (1 << WIDTH) - 1
    table = {}

    def source(kind, key):
        if kind == "constant":
            return mask if key else 0
        if kind == "port" and key in held:
            return mask if held[key] else 0
        if kind == "register":
            register, pin = key
            if register not in table:
                generator = random.Random("%s/%s" % (seed, register))
                table[register] = generator.getrandbits(WIDTH)
            state = table[register]
            return (~state & mask) if pin.startswith("QN") else state
        label = "%s/%s" % (kind, key)
        if label not in table:
            table[label] = random.Random("%s/%s" % (seed, label)).getrandbits(WIDTH)
        return table[label]
    return source, mask


def field_sources(seed, held, fields):
    """As sources_for, with each named register field set, sample by sample, to one of its listed values
    (or, one sample in four, to a random value), so that the decodes of those values are hit."""
    base, mask = sources_for(seed, held)
    words = {}
    for field, values in fields.items():
        generator = random.Random("field/%s/%s" % (seed, field))
        width = max(max(values).bit_length(), 1)
        bits = [0] * 32
        for sample in range(WIDTH):
            value = generator.getrandbits(32) if generator.random() < 0.25 else generator.choice(values)
            for bit in range(32):
                if value >> bit & 1:
                    bits[bit] |= 1 << sample
        words[field] = bits

    def source(kind, key):
        if kind == "register":
            register, pin = key
            match = re.match(r"^(.*)\[(\d+)\]$", register)
            if match and match.group(1) in words:
                state = words[match.group(1)][int(match.group(2))]
                return (~state & mask) if pin.startswith("QN") else state
        return base(kind, key)
    return source, mask


def read_def(path):
    """Places in um and spare cells by cluster: ({instance: (x, y)}, {cluster: {role: (instance, master)}})."""
    places = {}
    spares = collections.defaultdict(dict)
    units = 1000.0
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name, master, x, y = match.groups()
                    name = name.replace("\\", "")
                    places[name] = (float(x) / units, float(y) / units)
                    spare = re.match(r"^(spare_\d+)_(\w+)$", name)
                    if spare:
                        spares[spare.group(1)][spare.group(2)] = (name, master)
    return places, spares


class Mapper:
    def __init__(self, base, new, seed, held, fields, ignored, places, spares, low_nets):
        self.base = base
        self.new = new
        self.places = places
        self.spares = spares
        self.low_nets = low_nets
        self.used = set()
        self.edits = []
        self.held = held
        self.fields = fields
        self.ignored = ignored
        self.source, self.mask = field_sources(seed, held, fields)
        self.new_values = new.evaluate(self.source, self.mask)
        self.new_points = self.compared(new)

    def compared(self, design):
        return {label: net for label, net in design.points().items()
                if not any(re.fullmatch(pattern, label.split(" ", 1)[1]) for pattern in self.ignored)
                and not label.startswith("register spare_")}

    def check(self, seed):
        """Every compared point of the edited base equals the new netlist's on an independent stimulus."""
        source, mask = field_sources(seed, self.held, self.fields)
        base_values = self.base.evaluate(source, mask)
        new_values = self.new.evaluate(source, mask)
        return [label for label, net in self.compared(self.base).items()
                if base_values.get(net, 0) != new_values.get(self.new_points[label], 0)]

    def differences(self, values):
        differing = []
        base_points = self.compared(self.base)
        for label, net in base_points.items():
            if label not in self.new_points:
                raise MapError("%s of the base has no counterpart in the new netlist" % label)
            if values.get(net, 0) != self.new_values.get(self.new_points[label], 0):
                differing.append(label)
        for label in self.new_points:
            if label not in base_points:
                raise MapError("%s of the new netlist has no counterpart in the base" % label)
        return differing

    def fan_in(self, nets, depth):
        seen = set()
        frontier = list(nets)
        for _ in range(depth):
            following = []
            for net in frontier:
                if net in seen:
                    continue
                seen.add(net)
                source = self.base.driver.get(net)
                if not source or source[0] == "=" or not self.base.combinational(source[0]):
                    continue
                cell, pins = self.base.instances[source[0]]
                following += [other for pin, other in pins.items() if self.base.directions[cell].get(pin) != "output"]
            frontier = following
        return seen

    def cone(self, net):
        """Nets and cells, in evaluation order, of the combinational fan-out of a net."""
        seen = set()
        cells = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.base.loads.get(current, []):
                if name == "=":
                    pending.append(pin)
                    continue
                if not self.base.combinational(name):
                    continue
                cells.add(name)
                cell, pins = self.base.instances[name]
                pending += [other for other_pin, other in pins.items() if self.base.directions[cell].get(other_pin) == "output"]
        rank = self.base.__dict__.setdefault("rank", {})
        if not rank:
            rank.update({name: index for index, name in enumerate(self.base.order)})
        return seen, sorted(cells, key=lambda name: rank[name])

    def place_of(self, net):
        names = []
        source = self.base.driver.get(net)
        if source and source[0] != "=":
            names.append(source[0])
        names += [name for name, _ in self.base.loads.get(net, []) if name != "="]
        spots = [self.places[name] for name in names if name in self.places]
        return spots

    def cluster_for(self, gates, spots):
        if not spots:
            raise MapError("no placed pin to anchor an edit")
        x = sum(spot[0] for spot in spots) / len(spots)
        y = sum(spot[1] for spot in spots) / len(spots)
        best = None
        for cluster, roles in self.spares.items():
            free = [role for role in roles if "%s_%s" % (cluster, role) not in self.used]
            chosen = []
            for gate in gates:
                for role in free:
                    if role in chosen:
                        continue
                    if roles[role][1].startswith(gate + "_"):
                        chosen.append(role)
                        break
            if len(chosen) != len(gates):
                continue
            anchor = self.places.get(roles[chosen[0]][0])
            distance = math.hypot(anchor[0] - x, anchor[1] - y)
            if best is None or distance < best[0]:
                best = (distance, cluster, chosen)
        if best is None:
            raise MapError("no spare cluster has %s left" % ", ".join(gates))
        return best

    # a new function of a point: the point's own net and an existing net (or
    # two), through at most two spare gates; each entry gives the gates in
    # the order they are wired, and the function on signatures
    def single_options(self, current, signature):
        mask = self.mask
        return [
            ((), signature, "rewire"),
            (("INVx2",), ~signature & mask, "invert"),
            (("AND2x2",), current & signature, "and"),
            (("OR2x2",), current | signature, "or"),
            (("INVx2", "AND2x2"), current & ~signature & mask, "and_inverted"),
            (("INVx2", "OR2x2"), (current | ~signature) & mask, "or_inverted"),
        ]

    def pair_search(self, current, required, care, excluded):
        """y from two existing nets: point OR (a AND b) or point AND (a OR b), with a and b both
        true or both complemented, so that one spare gate makes y: {kind, a, b, y gate, outer gate}."""
        mask = self.mask
        nets = [(net, value) for net, value in self.values.items()
                if net not in excluded and not net.startswith("spare_") and net not in self.low_nets
                and not (net in self.base.ports and any(re.fullmatch(pattern, net) for pattern in self.ignored + list(self.held)))]
        for outer in ("or", "and"):
            if outer == "or":
                ones = required & ~current & care & mask
                zeros = ~required & care & mask
                if ones == 0:
                    continue
            else:
                ones = required & care
                zeros = ~required & current & care & mask
                if zeros == 0:
                    continue
            # y = l1 AND l2 with l1, l2 both true (AND2) or both complemented (NOR2) for the or case;
            # y = l1 OR l2 (OR2) or both complemented (NAND2) for the and case
            for polarity in (False, True):
                literals = [(net, (~value & mask) if polarity else value) for net, value in nets]
                if outer == "or":
                    fitting = [(net, value) for net, value in literals if value & ones == ones]
                    for index, (first, first_value) in enumerate(fitting):
                        missing = zeros & first_value
                        if not missing:
                            continue
                        for second, second_value in fitting[index + 1:]:
                            if second_value & missing == 0:
                                gate = "NOR2x1" if polarity else "AND2x2"
                                return {"outer": "OR2x2", "gate": gate, "a": first, "b": second}
                else:
                    fitting = [(net, value) for net, value in literals if value & zeros == 0]
                    for index, (first, first_value) in enumerate(fitting):
                        missing = ones & ~first_value & mask
                        if not missing:
                            continue
                        for second, second_value in fitting[index + 1:]:
                            if second_value & missing == missing:
                                gate = "NAND2x1" if polarity else "OR2x2"
                                return {"outer": "AND2x2", "gate": gate, "a": first, "b": second}
        return None

    def search(self, values, differing):
        self.values = values
        points = self.compared(self.base)
        targets = {label: points[label] for label in differing}
        expected = {label: self.new_values[self.new_points[label]] for label in points if label in self.new_points}
        candidates = self.fan_in(targets.values(), 10)
        best = None
        consistent = []
        by_net = collections.defaultdict(list)
        for label, net in points.items():
            by_net[net].append(label)
        for point in sorted(candidates):
            reach, cells = self.cone(point)
            watched = [label for net in reach for label in by_net.get(net, [])]
            fixed = [label for label in watched if label in targets]
            if not fixed:
                continue
            works = []
            for level in (0, self.mask):
                trial = self.base.evaluate_forced(values, self.mask, point, level, cells)
                good = self.mask
                for label in watched:
                    good &= ~(trial.get(points[label], 0) ^ expected[label]) & self.mask
                works.append(good)
            if (works[0] | works[1]) != self.mask:
                continue
            care = works[0] ^ works[1]
            required = works[1] & care
            current = values.get(point, 0)
            consistent.append((len(fixed), point, reach, fixed, current, required, care))
            for other, signature in values.items():
                if other in reach or other == point or other.startswith("spare_") or other in self.low_nets:
                    continue
                if other in self.base.ports and any(re.fullmatch(pattern, other) for pattern in self.ignored + list(self.held)):
                    continue
                for gates, function, kind in self.single_options(current, signature):
                    if (function ^ required) & care:
                        continue
                    spots = self.place_of(point) + self.place_of(other)
                    distance, cluster, roles = self.cluster_for(gates, spots) if gates else (0.0, None, [])
                    score = (-len(fixed), len(gates), distance)
                    if best is None or score < best[0]:
                        best = (score, {"point": point, "kind": kind, "other": [other], "gates": gates,
                                        "cluster": cluster, "roles": roles, "fixed": fixed})
        if best is not None:
            return best
        # no single net serves: two nets through one more gate, points that fix most first
        for count, point, reach, fixed, current, required, care in sorted(consistent, key=lambda entry: (-entry[0], entry[1])):
            found = self.pair_search(current, required, care, reach | {point})
            if not found:
                continue
            gates = (found["gate"], found["outer"])
            spots = self.place_of(point) + self.place_of(found["a"]) + self.place_of(found["b"])
            distance, cluster, roles = self.cluster_for(gates, spots)
            return ((-len(fixed), 2, distance), {"point": point, "kind": "pair", "other": [found["a"], found["b"]],
                                                  "gates": gates, "cluster": cluster, "roles": roles, "fixed": fixed})
        return None

    def apply(self, best):
        score, found = best
        point, gates, other = found["point"], found["gates"], found["other"]
        index = len(self.edits)
        edit = dict(found)
        edit["loads"] = [(name, pin) for name, pin in self.base.loads.get(point, []) if name != "="]
        edit["distance"] = score[2]
        names = ["%s_%s" % (found["cluster"], role) for role in found["roles"]]
        self.used.update(names)
        result = "eco_%d" % index
        middle = "eco_%d_inner" % index
        moved = [(name, pin, result) for name, pin in edit["loads"]]
        kind = found["kind"]
        if kind == "rewire":
            connections = [(name, pin, other[0]) for name, pin in edit["loads"]]
            nets = [point, other[0]]
        elif kind == "invert":
            connections = [(names[0], "A", other[0]), (names[0], "Y", result)] + moved
            nets = [point, other[0], result]
        elif kind in ("and", "or"):
            connections = [(names[0], "A", point), (names[0], "B", other[0]), (names[0], "Y", result)] + moved
            nets = [point, other[0], result]
        elif kind in ("and_inverted", "or_inverted"):
            connections = [(names[0], "A", other[0]), (names[0], "Y", middle),
                           (names[1], "A", point), (names[1], "B", middle), (names[1], "Y", result)] + moved
            nets = [point, other[0], middle, result]
        else:
            connections = [(names[0], "A", other[0]), (names[0], "B", other[1]), (names[0], "Y", middle),
                           (names[1], "A", point), (names[1], "B", middle), (names[1], "Y", result)] + moved
            nets = [point, other[0], other[1], middle, result]
        edit["connections"] = connections
        edit["nets"] = nets
        edit["result"] = result
        self.edits.append(edit)
        return edit

    def run(self, limit):
        values = self.base.evaluate(self.source, self.mask)
        differing = self.differences(values)
        first = list(differing)
        while differing:
            if len(self.edits) >= limit:
                raise MapError("%d points still differ after %d edits" % (len(differing), limit))
            best = self.search(values, differing)
            if best is None:
                raise MapError("no edit of at most two spare gates fixes %s" % differing[0])
            edit = self.apply(best)
            self.commit(edit)
            values = self.edited_values()
            differing = self.differences(values)
        return first

    def commit(self, edit):
        """Rewire the base model as the edit does, so that later searches see it."""
        base = self.base
        for name, pin, net in edit["connections"]:
            cell, pins = base.instances[name]
            old = pins.get(pin)
            if old is not None and (name, pin) in base.loads.get(old, []):
                base.loads[old].remove((name, pin))
            pins[pin] = net
            if base.directions[cell].get(pin) == "output":
                base.driver[net] = (name, pin)
            else:
                base.loads[net].append((name, pin))
        base.order = base.topological_order()
        base.__dict__.pop("rank", None)

    def edited_values(self):
        return self.base.evaluate(self.source, self.mask)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the signed layout")
    parser.add_argument("--base-def", required=True, help="its DEF, for the places of cells and spares")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--values", nargs="*", default=[],
                        help="FIELD=V1,V2,...: a register field (bus name) set to these values in most samples")
    parser.add_argument("--ignore", nargs="*", default=[],
                        help="names (regular expressions) of ports and registers neither compared nor used, such as scan outputs")
    parser.add_argument("--checks", type=int, default=4, help="independent stimuli that the result must pass")
    parser.add_argument("--max-edits", type=int, default=8)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--edits", required=True, help="Tcl edit list for the ECO stage")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        liberty = []
        for pattern in options.liberty:
            matches = sorted(glob.glob(pattern))
            if not matches:
                raise MapError("no Liberty file matches %s" % pattern)
            liberty += matches
        functions, directions = read_liberty(liberty)
        held = {}
        for entry in options.hold:
            port, _, value = entry.partition("=")
            held[port] = int(value)
        base = Design(options.base, options.top, functions, directions)
        new = Design(options.new, options.top, functions, directions)
        places, spares = read_def(options.base_def)
        if not spares:
            raise MapError("%s holds no spare cell" % options.base_def)
        low_nets = {net for net, (kind, key) in base.free_nets().items() if kind == "constant"}
        fields = {}
        for entry in options.values:
            field, _, values = entry.partition("=")
            fields[field] = [int(value, 0) for value in values.split(",")]
        mapper = Mapper(base, new, options.seed, held, fields, options.ignore, places, spares, low_nets)
        first = mapper.run(options.max_edits)
        values = mapper.edited_values()
        left = mapper.differences(values)
        if left:
            raise MapError("%d points still differ after the edits" % len(left))
        if not first:
            raise MapError("the two netlists do not differ: nothing to map")
        for check in range(options.checks):
            left = mapper.check("%s/check%d" % (options.seed, check))
            if left:
                raise MapError("on independent stimulus %d, %d points differ after the edits, such as %s" % (check, len(left), left[0]))
    except (MapError, OSError) as error:
        print("eco map: FAIL, %s" % error)
        return 1

    nets = []
    with open(options.edits, "w") as out:
        out.write("# generated by scripts/eco_map.py from %s and %s\n" % (options.base, options.new))
        for index, edit in enumerate(mapper.edits):
            out.write("\n# edit %d: %s at %s with %s\n" % (index, " and ".join(edit["gates"]) or "rewire", edit["point"], " and ".join(edit["other"])))
            for name, pin, net in edit["connections"]:
                out.write("eco_connect {%s} %s {%s}\n" % (name, pin, net))
            nets += edit["nets"]
        for cluster in sorted({edit["cluster"] for edit in mapper.edits if edit["cluster"]}):
            nets.append("%s_low" % cluster)
    used = sorted(mapper.used)
    with open(options.report, "w") as out:
        out.write("points that differ before the edits: %d\n" % len(first))
        for label in first:
            out.write("  %s\n" % label)
        out.write("edits: %d\n" % len(mapper.edits))
        for index, edit in enumerate(mapper.edits):
            out.write("  edit %d: %s on %s with %s, spare cluster %s at %.1f um, fixes %d points\n" % (
                index, " and ".join(edit["gates"]) or "rewire", edit["point"], " and ".join(edit["other"]), edit["cluster"],
                edit["distance"], len(edit["fixed"])))
        out.write("spare cells used: %d\n" % len(used))
        for name in used:
            out.write("  %s\n" % name)
        out.write("nets to reroute: %d\n" % len(set(nets)))
        for net in sorted(set(nets)):
            out.write("  %s\n" % net)
        out.write("points that differ after the edits: 0, and 0 on each of %d independent stimuli of %d samples\n" % (options.checks, WIDTH))
    with open(options.report) as handle:
        print(handle.read(), end="")
    print("eco map: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
