#!/usr/bin/env python3
"""List a level's pins with their edge, layer and position, from its routed DEF."""

import argparse
import re
import sys

EDGES = ("west", "north", "east", "south")
EDGE_TOLERANCE = 0.5

# DEF orientation of a pin: where a shape's offset (x, y) goes
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class PinError(Exception):
    pass


def section(text, name):
    found = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.M | re.S)
    if not found:
        raise PinError("no %s section" % name)
    return found.group(1)


def read_pins(path):
    """Die box and pins of a DEF, in microns: {name: {direction, use, shapes: [(layer, box)]}}."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not units or not die or not design:
        raise PinError("%s has no UNITS, DIEAREA or DESIGN line" % path)
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())

    pins = {}
    for statement in section(text, "PINS").split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise PinError("unreadable pin statement: %s" % " ".join(words[:6]))
        name = words[1].replace("\\", "")
        pin = {"direction": "", "use": "SIGNAL", "shapes": []}
        port = []
        ports = [port]
        index = 2
        while index < len(words):
            word = words[index]
            following = words[index + 1] if index + 1 < len(words) else ""
            if word == "+" and following == "PORT":
                port = []
                ports.append(port)
                index += 2
            elif word == "+" and following == "DIRECTION":
                pin["direction"] = words[index + 2].lower()
                index += 3
            elif word == "+" and following == "USE":
                pin["use"] = words[index + 2]
                index += 3
            elif word == "+" and following == "LAYER":
                layer = words[index + 2]
                numbers = []
                index += 3
                while len(numbers) < 4 and index < len(words):
                    if words[index] in ("(", ")"):
                        index += 1
                    elif re.fullmatch(r"-?\d+", words[index]):
                        numbers.append(int(words[index]))
                        index += 1
                    else:
                        index += 2
                if len(numbers) < 4:
                    raise PinError("pin %s: unreadable shape on %s" % (name, layer))
                port.append(("shape", layer, numbers))
            elif word == "+" and following in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 3]), int(words[index + 4])
                port.append(("place", x, y, words[index + 6]))
                index += 7
            else:
                index += 1

        for port in ports:
            shapes = [item for item in port if item[0] == "shape"]
            places = [item for item in port if item[0] == "place"]
            if shapes and not places:
                raise PinError("pin %s is not placed" % name)
            for _, layer, (x1, y1, x2, y2) in shapes:
                _, origin_x, origin_y, orientation = places[0]
                if orientation not in ORIENTATIONS:
                    raise PinError("pin %s: orientation %s" % (name, orientation))
                turn = ORIENTATIONS[orientation]
                corners = [turn(x1, y1), turn(x2, y2)]
                xs = sorted(origin_x + corner[0] for corner in corners)
                ys = sorted(origin_y + corner[1] for corner in corners)
                box = (xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale)
                pin["shapes"].append((layer, box))
        if not pin["shapes"]:
            raise PinError("pin %s has no shape" % name)
        pins[name] = pin
    return design.group(1), die_box, pins


def edge_of(box, die):
    """The die edge that a shape touches, nearest first, or 'area' for one inside the block."""
    left, bottom, right, top = die
    x1, y1, x2, y2 = box
    distance = {"west": x1 - left, "east": right - x2, "south": y1 - bottom, "north": top - y2}
    edge = min(EDGES, key=lambda name: distance[name])
    return edge if distance[edge] <= EDGE_TOLERANCE else "area"


def bit_order(name):
    found = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def pin_rows(die, pins):
    """One row a pin shape, ordered edge by edge from the low end (south or west), supplies last."""
    rows = []
    for name, pin in pins.items():
        for layer, box in pin["shapes"]:
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            edge = edge_of(box, die)
            if pin["use"] in ("POWER", "GROUND"):
                edge = "area"
            rows.append({"name": name, "direction": pin["direction"], "edge": edge,
                         "layer": layer, "x": x, "y": y, "use": pin["use"]})

    def key(row):
        if row["edge"] == "area":
            return (len(EDGES), row["use"] != "SIGNAL", bit_order(row["name"]), row["x"], row["y"])
        along = row["y"] if row["edge"] in ("west", "east") else row["x"]
        return (EDGES.index(row["edge"]), along, bit_order(row["name"]))

    return sorted(rows, key=key)


def write(design, die, rows, source, out):
    out.write("# pins of %s from %s, written by scripts/pin_order.py\n" % (design, source))
    out.write("# die %.3f by %.3f um, each edge from its low end (south or west), positions at shape centres in um\n"
              % (die[2] - die[0], die[3] - die[1]))
    width = max([len("pin")] + [len(row["name"]) for row in rows])
    out.write("%-*s  %-9s  %-5s  %-5s  %10s  %10s\n" % (width, "pin", "direction", "edge", "layer", "x", "y"))
    for row in rows:
        out.write("%-*s  %-9s  %-5s  %-5s  %10.3f  %10.3f\n"
                  % (width, row["name"], row["direction"], row["edge"], row["layer"], row["x"], row["y"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--out", required=True)
    options = parser.parse_args()
    try:
        design, die, pins = read_pins(options.def_file)
    except (OSError, PinError) as error:
        sys.exit("pin order: %s" % error)
    rows = pin_rows(die, pins)
    stray = [row["name"] for row in rows if row["edge"] == "area" and row["use"] == "SIGNAL"]
    if stray:
        sys.exit("pin order: signal pins off every edge: %s" % " ".join(stray))
    with open(options.out, "w") as out:
        write(design, die, rows, options.def_file, out)


if __name__ == "__main__":
    main()
