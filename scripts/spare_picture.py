#!/usr/bin/env python3
"""Picture of a placed level with its spare cells marked in red.

Blocks and macros are drawn as grey boxes, the other cells as small grey
marks and each spare cell (instance name spare_*) as a red box of at least
three pixels, so that the grid of clusters shows at any size.
"""

import argparse
import re
import subprocess
import sys
import tempfile


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    units = None
    die = None
    cells = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, float(x), float(y), orient))
    if units is None or die is None:
        raise SystemExit("spare picture: %s has no units or die area" % path)
    return units, die, cells


def net_paths(path, names, units):
    """Wire centre lines of the named nets: {net: [[(x, y), ...], ...]} in um."""
    paths = {}
    inside = False
    current = None
    with open(path) as text:
        for line in text:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1] if stripped.split()[1] in names else None
            if current is None or ("ROUTED" not in stripped and not stripped.startswith("NEW")):
                continue
            points = []
            last = None
            stripped = re.sub(r"RECT\s*\([^)]*\)", "", stripped)
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", stripped):
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                last = (x, y)
                points.append(last)
            if len(points) > 1:
                paths.setdefault(current, []).append(points)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--window", nargs=4, type=float, help="x0 y0 x1 y1 in um; default the die")
    parser.add_argument("--used", nargs="*", default=[], help="spare cells drawn in blue, as used by an ECO")
    parser.add_argument("--nets", nargs="*", default=[], help="nets whose wires are drawn in green")
    parser.add_argument("--around", type=float, help="a window this many um around the used spare cells")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    sizes = lef_sizes(options.lef)
    units, die, cells = read_def(options.layout)
    if options.around is not None:
        spots = [(x / units, y / units) for name, master, x, y, orient in cells if name in options.used]
        if not spots:
            raise SystemExit("spare picture: none of the used cells is in %s" % options.layout)
        options.window = [max(die[0] / units, min(x for x, y in spots) - options.around),
                          max(die[1] / units, min(y for x, y in spots) - options.around),
                          min(die[2] / units, max(x for x, y in spots) + options.around),
                          min(die[3] / units, max(y for x, y in spots) + options.around)]
    if options.window:
        die = [value * units for value in options.window]
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    scale = options.width / die_width
    height = int(round(die_height * scale))

    def box(x, y, width, height_um, minimum=0.0):
        px = (x - die[0] / units) * scale
        py = height - ((y - die[1] / units) + height_um) * scale
        pw = max(width * scale, minimum)
        ph = max(height_um * scale, minimum)
        return px, py, pw, ph

    blocks = []
    logic = []
    spares = []
    used = []
    missing = set()
    for name, master, x, y, orient in cells:
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, cell_height = cell_height, width
        place = (x / units, y / units, width, cell_height)
        if width > 5.0 and cell_height > 5.0:
            blocks.append((name, place))
        elif name in options.used:
            used.append(place)
        elif name.startswith("spare_"):
            spares.append(place)
        else:
            logic.append(place)
    if missing:
        raise SystemExit("spare picture: no LEF size for %s" % ", ".join(sorted(missing)))
    if not spares and not used:
        raise SystemExit("spare picture: %s holds no spare cell" % options.layout)

    parts = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">' % (options.width, height),
             '<rect x="0" y="0" width="%d" height="%d" fill="white" stroke="black" stroke-width="2"/>' % (options.width, height)]
    for name, place in blocks:
        px, py, pw, ph = box(*place)
        parts.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="#d8d8d8" stroke="#808080"/>' % (px, py, pw, ph))
    for place in logic:
        px, py, pw, ph = box(*place)
        parts.append('<rect x="%.2f" y="%.2f" width="%.2f" height="%.2f" fill="#9aa7b8"/>' % (px, py, pw, ph))
    for place in spares:
        px, py, pw, ph = box(*place, minimum=3.0)
        parts.append('<rect x="%.2f" y="%.2f" width="%.2f" height="%.2f" fill="#e00000"/>' % (px, py, pw, ph))
    for net, lines in sorted(net_paths(options.layout, set(options.nets), units).items()):
        for points in lines:
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                parts.append('<line x1="%.1f" y1="%.1f" x2="%.1f" y2="%.1f" stroke="#00c000" stroke-width="3"/>' % (
                    (x0 - die[0] / units) * scale, height - (y0 - die[1] / units) * scale,
                    (x1 - die[0] / units) * scale, height - (y1 - die[1] / units) * scale))
    for place in used:
        px, py, pw, ph = box(*place, minimum=6.0)
        parts.append('<rect x="%.2f" y="%.2f" width="%.2f" height="%.2f" fill="#0040ff"/>' % (px, py, pw, ph))
    parts.append("</svg>")

    with tempfile.NamedTemporaryFile("w", suffix=".svg") as svg:
        svg.write("\n".join(parts))
        svg.flush()
        subprocess.run(["convert", svg.name, "-colors", "64", "PNG8:" + options.out], check=True)
    print("spare picture: %d spare cells, %d other cells, %d blocks -> %s" % (len(spares), len(logic), len(blocks), options.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
