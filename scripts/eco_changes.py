#!/usr/bin/env python3
"""What an ECO changed between two DEFs of one level, for its record.

Lists the cells added, removed, moved or of another master, the nets whose
pins or wiring differ, and the masks (routing and cut layers) on which any
wire, via or special wire differs. It reports and judges nothing.
"""

import argparse
import collections
import re
import sys


def lef_via_layers(paths):
    layers = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    layers[name] = set()
                elif name and len(words) >= 2 and words[0] == "LAYER":
                    layers[name].add(words[1].rstrip(";"))
                elif name and words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    return layers


def read_def(path):
    components = {}
    nets = {}
    special = {}
    vias = {}
    section = None
    current = None
    text = []

    def finish(table):
        if current is not None:
            table[current] = " ".join(text)

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            head = stripped.split(" ", 1)[0]
            if head in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS") and not stripped.startswith("END"):
                section = head
                current = None
                text = []
                continue
            if stripped.startswith("END "):
                if section == "NETS":
                    finish(nets)
                elif section == "SPECIALNETS":
                    finish(special)
                elif section == "VIAS":
                    finish(vias)
                section = None
                current = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", stripped)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section in ("NETS", "SPECIALNETS", "VIAS"):
                table = {"NETS": nets, "SPECIALNETS": special, "VIAS": vias}[section]
                if stripped.startswith("- "):
                    finish(table)
                    current = stripped.split()[1]
                    text = [stripped]
                else:
                    text.append(stripped)
    return components, nets, special, vias


def pins_and_shapes(text, via_layers):
    """A net's pins, and its shapes per layer as a set of strings."""
    head, _, routing = text.partition("+ ROUTED")
    if not routing:
        head, _, routing = text.partition("+ FIXED")
    pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0])))
    shapes = collections.defaultdict(set)
    for segment in re.split(r"\bNEW\b", routing):
        words = segment.replace(";", " ").split()
        words = [word for word in words if word not in ("+", "SHAPE", "STRIPE", "FOLLOWPIN", "COREWIRE", "RING", "USE")]
        if not words:
            continue
        layer = words[0]
        shapes[layer].add(" ".join(words))
        for word in words[1:]:
            if word in via_layers:
                for cut in via_layers[word]:
                    shapes[cut].add(" ".join(words))
    return pins, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs whose VIA definitions name the cut layers")
    options = parser.parse_args()

    base_components, base_nets, base_special, base_vias = read_def(options.base)
    changed_components, changed_nets, changed_special, changed_vias = read_def(options.changed)
    via_layers = lef_via_layers(options.lef)
    for table in (base_vias, changed_vias):
        for name, text in table.items():
            found = set(re.findall(r"\bLAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)[0]) if "LAYERS" in text else set(re.findall(r"RECT\s+(\S+)\s+\(", text))
            via_layers[name] = found

    added = sorted(set(changed_components) - set(base_components))
    removed = sorted(set(base_components) - set(changed_components))
    moved = sorted(name for name in set(base_components) & set(changed_components)
                   if base_components[name][1:] != changed_components[name][1:])
    resized = sorted(name for name in set(base_components) & set(changed_components)
                     if base_components[name][0] != changed_components[name][0])

    masks = set()
    rerouted = []
    repinned = []
    for kind, base_table, changed_table in (("net", base_nets, changed_nets), ("special net", base_special, changed_special)):
        for name in sorted(set(base_table) | set(changed_table)):
            base_pins, base_shapes = pins_and_shapes(base_table.get(name, ""), via_layers)
            new_pins, new_shapes = pins_and_shapes(changed_table.get(name, ""), via_layers)
            if base_pins != new_pins:
                repinned.append(name)
            layers = {layer for layer in set(base_shapes) | set(new_shapes) if base_shapes.get(layer) != new_shapes.get(layer)}
            if layers:
                rerouted.append((kind, name, sorted(layers)))
                masks |= layers

    print("cells_added %d" % len(added))
    print("cells_removed %d" % len(removed))
    print("cells_moved %d" % len(moved))
    print("cells_resized %d" % len(resized))
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        for name in names[:20]:
            print("  %s %s" % (label, name))
    print("nets_with_other_pins %d" % len(repinned))
    for name in repinned:
        print("  pins %s" % name)
    print("nets_with_other_wiring %d" % len(rerouted))
    for kind, name, layers in rerouted:
        print("  wiring %s %s on %s" % (kind, name, " ".join(layers)))
    order = lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer[0])
    print("masks_changed %s" % (" ".join(sorted(masks, key=order)) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
