#!/usr/bin/env python3
"""Hold the placed levels to the specification's cell, utilization and channel targets."""

import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PLATFORM_LEFS = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeregfile_128x64.lef",
]
MAX_SLVT_SHARE = 0.25
STARTING_UTILIZATION = 0.53
MAX_CHANNEL_UM = 12.0

# the outline snaps to whole row pairs and sites and the taps come after it
UTILIZATION_BELOW = 0.005
UTILIZATION_ABOVE = 0.015


class TargetError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z]+)", body)
            if not size or not kind:
                raise TargetError("%s: macro %s has no size or class" % (path, name))
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "class": kind.group(1)}
    return masters


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise TargetError("%s has no units" % path)
    scale = float(units.group(1))
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise TargetError("%s has no rectangular die area" % path)

    rows = []
    for x, y, count, step in re.findall(
            r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        rows.append((int(x), int(y), int(x) + int(count) * int(step)))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise TargetError("%s has no components" % path)
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise TargetError("%s: unparsed component: %s" % (path, " ".join(words)[:80]))
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        component = {"name": words[1], "master": words[2], "placed": bool(place)}
        if place:
            component["location"] = (int(place.group(2)) / scale, int(place.group(3)) / scale)
            component["orientation"] = place.group(4)
        components.append(component)
    if len(components) != int(section.group(1)):
        raise TargetError("%s declares %s components and lists %d" % (path, section.group(1), len(components)))
    return {
        "path": path,
        "die": tuple(int(value) / scale for value in die.groups()),
        "rows": [(x / scale, y / scale, end / scale) for x, y, end in rows],
        "components": components,
    }


def core_area(design):
    """The rows' bounding box, the top row taken as high as the step between rows."""
    starts = sorted({row[1] for row in design["rows"]})
    if len(starts) < 2:
        raise TargetError("%s has too few rows" % design["path"])
    height = min(second - first for first, second in zip(starts, starts[1:]))
    left = min(row[0] for row in design["rows"])
    right = max(row[2] for row in design["rows"])
    return (right - left) * (starts[-1] + height - starts[0])


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def channels(boxes):
    """Gaps between partitions that face each other with no partition between them."""
    found = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            one, two = boxes[first], boxes[second]
            low_y, high_y = max(one[1], two[1]), min(one[3], two[3])
            low_x, high_x = max(one[0], two[0]), min(one[2], two[2])
            if high_y > low_y:
                west, east = sorted((one, two))
                gap, region = east[0] - west[2], (west[2], low_y, east[0], high_y)
            elif high_x > low_x:
                south, north = sorted((one, two), key=lambda item: item[1])
                gap, region = north[1] - south[3], (low_x, south[3], high_x, north[1])
            else:
                continue
            if gap <= 0:
                continue
            blocked = any(other[0] < region[2] and region[0] < other[2] and other[1] < region[3] and region[1] < other[3]
                          for name, other in boxes.items() if name not in (first, second))
            if not blocked:
                found.append((first, second, gap))
    return found


class Targets:
    def __init__(self, masters):
        self.masters = masters
        self.failures = []
        self.figures = []

    def master(self, name):
        if name not in self.masters:
            raise TargetError("no LEF for cell %s" % name)
        return self.masters[name]

    def figure(self, level, name, value):
        self.figures.append("%s %s %s" % (level, name, value))

    def standard_cells(self, design):
        """Logic cells by threshold voltage; taps, fill and blocks are left out."""
        counts = {}
        for component in design["components"]:
            master = self.master(component["master"])
            if master["class"] != "CORE" or component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            voltage = re.search(r"_(R|L|SL|SRAM)$", component["master"])
            if not voltage:
                raise TargetError("cell %s has no threshold voltage in its name" % component["master"])
            counts[voltage.group(1)] = counts.get(voltage.group(1), 0) + 1
        return counts

    def utilization(self, design):
        area = 0.0
        for component in design["components"]:
            # fill of a routed layout is no logic
            if component["master"].startswith("FILLER"):
                continue
            width, height = self.master(component["master"])["size"]
            area += width * height
        return area / core_area(design)

    def spares(self, level, design, cells):
        """Spare cells (instances spare_*), beside the level's other logic cells."""
        count = 0
        area = 0.0
        logic_area = 0.0
        for component in design["components"]:
            master = self.master(component["master"])
            if master["class"] != "CORE" or component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            width, height = master["size"]
            logic_area += width * height
            if component["name"].startswith("spare_"):
                count += 1
                area += width * height
        if not count:
            self.failures.append("%s: no spare cell" % level)
            return 0.0
        self.figure(level, "cells_without_spares", cells - count)
        self.figure(level, "spare_cells", count)
        self.figure(level, "spare_share_pct", "%.1f" % (100.0 * count / cells))
        self.figure(level, "spare_area_um2", "%.1f" % area)
        self.figure(level, "spare_area_share_pct", "%.1f" % (100.0 * area / logic_area))
        return area

    def check_partition(self, level, floorplan, placed, spare_area):
        unplaced = [component["name"] for component in placed["components"] if not component["placed"]]
        if unplaced:
            raise TargetError("%s leaves %d cells unplaced, such as %s" % (placed["path"], len(unplaced), unplaced[0]))
        starting = self.utilization(floorplan)
        final = self.utilization(placed)
        self.figure(level, "starting_utilization_pct", "%.1f" % (100 * starting))
        self.figure(level, "starting_utilization_with_spares_pct",
                    "%.1f" % (100 * (starting + spare_area / core_area(floorplan))))
        self.figure(level, "placed_utilization_pct", "%.1f" % (100 * final))
        if not STARTING_UTILIZATION - UTILIZATION_BELOW <= starting <= STARTING_UTILIZATION + UTILIZATION_ABOVE:
            self.failures.append("%s: starting utilization %.1f%%, not %.0f%%" % (
                level, 100 * starting, 100 * STARTING_UTILIZATION))

    def check_channels(self, level, design, partitions):
        boxes = {}
        for component in design["components"]:
            if component["master"] in partitions:
                if not component["placed"]:
                    raise TargetError("partition %s is not placed" % component["name"])
                boxes[component["name"]] = box(component, self.masters)
        if len(boxes) < 2:
            raise TargetError("%s places %d partitions" % (design["path"], len(boxes)))
        widest = 0.0
        for first, second, gap in channels(boxes):
            widest = max(widest, gap)
            if gap > MAX_CHANNEL_UM + 1e-6:
                self.failures.append("%s: a channel of %.2f um between %s and %s" % (level, gap, first, second))
        self.figure(level, "widest_channel_um", "%.2f" % widest)

    def check_share(self, counts):
        cells = sum(sum(count.values()) for count in counts.values())
        slvt = sum(count.get("SL", 0) for count in counts.values())
        if not cells:
            raise TargetError("no standard cells")
        share = float(slvt) / cells
        self.figure("block", "cells", cells)
        self.figure("block", "slvt_pct", "%.1f" % (100 * share))
        if share > MAX_SLVT_SHARE:
            self.failures.append("block: SLVT is %.1f%% of %d cells, above %.0f%%" % (
                100 * share, cells, 100 * MAX_SLVT_SHARE))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="sou_top", help="the level that instantiates the partitions")
    parser.add_argument("--partition", action="append", default=[],
                        help="NAME=COUNT, a partition and its number of instances")
    parser.add_argument("--build", default="build", help="folder of the levels' place.def and floorplan.def")
    parser.add_argument("--stage", default="place",
                        help="the layout stage whose DEF is judged (place, or eco for the signed layout)")
    parser.add_argument("--lef", action="append", default=[],
                        help="the partitions' abstracts; default BUILD/NAME/views/NAME.lef")
    options = parser.parse_args()

    partitions = {}
    for entry in options.partition or ["sou_slice=4", "sou_admission=1"]:
        name, _, count = entry.partition("=")
        partitions[name] = int(count or 1)

    try:
        lefs = [os.path.join(PLATFORM, path) for path in PLATFORM_LEFS]
        lefs += options.lef or [os.path.join(options.build, name, "views", name + ".lef") for name in partitions]
        designs = {}
        for level in [options.top] + list(partitions):
            designs[level] = os.path.join(options.build, level, options.stage + ".def")
        for path in lefs + list(designs.values()):
            if not os.path.exists(path):
                raise TargetError("missing %s" % path)
        targets = Targets(read_lefs(lefs))

        counts = {}
        for level, path in designs.items():
            placed = read_def(path)
            cells = targets.standard_cells(placed)
            instances = partitions.get(level, 1)
            counts[level] = {voltage: count * instances for voltage, count in cells.items()}
            total = sum(cells.values())
            share = float(cells.get("SL", 0)) / total if total else 0.0
            targets.figure(level, "cells", total)
            targets.figure(level, "slvt_pct", "%.1f" % (100 * share))
            # the speed grade holds the share at each level as well as over the block
            if share > MAX_SLVT_SHARE:
                targets.failures.append("%s: SLVT is %.1f%% of %d cells, above %.0f%%" % (
                    level, 100 * share, total, 100 * MAX_SLVT_SHARE))
            spare_area = targets.spares(level, placed, total)
            if level in partitions:
                floorplan = os.path.join(options.build, level, "floorplan.def")
                if not os.path.exists(floorplan):
                    raise TargetError("missing %s" % floorplan)
                targets.check_partition(level, read_def(floorplan), placed, spare_area)
            else:
                targets.check_channels(level, placed, partitions)
        targets.check_share(counts)
    except (TargetError, OSError, ValueError, KeyError, IndexError) as error:
        print("targets: FAIL, the check could not run: %s" % error)
        return 1

    for line in targets.figures:
        print(line)
    for failure in targets.failures:
        print(failure)
    print("targets: %s" % ("FAIL" if targets.failures else "PASS"))
    return 1 if targets.failures else 0


if __name__ == "__main__":
    sys.exit(main())
