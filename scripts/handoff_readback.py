#!/usr/bin/env python3
"""Read the hand-off views back: sign-off's inputs, LEF, GDS, Liberty, netlist ports and SDC, and the manifest."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

CORNER_VOLTAGES = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
SLACK_TOLERANCE = 2.0
HELPER_WORDS = re.compile(r"\bsource\b|at_mean_arrival|mean_clock_arrival|clock_arrival::")
REFERENCE = re.compile(r"-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]")
SIGNED_REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]+)\}\][^\n]*-reference_pin \[get_pins \{([^}]+)\}\]")


class ReadError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def bus_bits(name):
    found = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def reference_pins(pairs):
    pins = {}
    for clock, pin in pairs:
        pins.setdefault(clock, set()).add(pin)
    return pins


def pin_text(pins):
    return ", ".join("%s %s" % (clock, " ".join(sorted(names))) for clock, names in sorted(pins.items())) or "none"


def read_lef(path):
    """SIZE, pins {name: {use, shapes: [(layer, box)]}} and obstruction layers of the one MACRO in a LEF."""
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S)
    if not macro:
        raise ReadError("%s: no MACRO" % path)
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ReadError("%s: no SIZE" % path)
    block = re.search(r"^\s*CLASS\s+BLOCK\s*;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin.group(2), re.M)
        pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes(pin.group(2))}
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    layers = {layer for layer, _ in shapes(obstruction.group(1))} if obstruction else set()
    return {"name": name, "block": bool(block), "size": (float(size.group(1)), float(size.group(2))),
            "pins": pins, "obstructions": layers}


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            found.append((layer, tuple(float(value) for value in words[1:5])))
    return found


def metal_index(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    return int(found.group(1)) if found else None


def read_liberty(path):
    text = open(path).read()
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)", text, re.M)
    cell = re.search(r"^\s*cell\s*\(\s*\"?([^\")\s]+)", text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
    if not library or not cell or not voltage:
        raise ReadError("%s: no library, cell or nom_voltage" % path)
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+?)\"?\s*\)", text, re.M))
    # clock to output: the first entry of each rising-edge arc's cell_rise table
    launches = [float(value) for value in re.findall(
        r"timing_type\s*:\s*rising_edge\s*;(?:(?!timing\s*\(\s*\)).)*?cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([-\d.]+)",
        text, re.S)]
    return {"library": library.group(1), "cell": cell.group(1), "voltage": float(voltage.group(1)),
            "pins": pins, "launch": min(launches) if launches else None}


def netlist_ports(path, module):
    text = open(path).read()
    found = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(module), text, re.M | re.S)
    if not found:
        raise ReadError("%s: no module %s" % (path, module))
    ports = set()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", found.group(1), re.M):
        for name in names.replace(",", " ").split():
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update("%s[%d]" % (name, bit) for bit in range(low, high + 1))
            else:
                ports.add(name)
    return ports


def read_die(path):
    text = open(path).read(200000)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ReadError("%s: no UNITS or DIEAREA" % path)
    return tuple(int(value) / float(units.group(1)) for value in die.groups())


def layer_map(technology):
    text = open(technology).read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)}


def check_gds(path, level, lef, layers, blocks):
    """Top cell and size against the LEF, a label and a pin shape for each LEF pin, and the merged blocks."""
    import klayout.db as db

    results = []
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return [("FAIL", "gds top cell", "%s, expected %s" % (" ".join(tops), level))]
    top = layout.cell(level)
    box = top.dbbox()
    width, height = lef["size"]
    tolerance = layout.dbu
    if abs(box.left) > tolerance or abs(box.bottom) > tolerance \
            or abs(box.right - width) > tolerance or abs(box.top - height) > tolerance:
        results.append(("FAIL", "gds size", "bounding box %s against LEF SIZE %g by %g" % (box, width, height)))
    else:
        results.append(("PASS", "gds size", "%g by %g um as the LEF" % (width, height)))

    regions = {}
    labels = {}
    for name, (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        if name.endswith(".PIN"):
            regions[name[:-4]] = db.Region(top.begin_shapes_rec(index)).merged()
        elif name.endswith(".LABEL"):
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, set()).add(name[:-6])
    missing = []
    for pin, data in lef["pins"].items():
        pin_layers = {layer for layer, _ in data["shapes"]}
        touched = False
        for layer, (x1, y1, x2, y2) in data["shapes"]:
            probe = db.Region(db.Box(round(x1 / layout.dbu), round(y1 / layout.dbu),
                                     round(x2 / layout.dbu), round(y2 / layout.dbu)))
            if layer in regions and not (regions[layer] & probe).is_empty():
                touched = True
                break
        if not touched or not (labels.get(pin, set()) & pin_layers):
            missing.append(pin)
    if missing:
        results.append(("FAIL", "gds pins", "%d of %d LEF pins without a pin shape and label on their layer: %s"
                        % (len(missing), len(lef["pins"]), " ".join(sorted(missing)[:10]))))
    else:
        results.append(("PASS", "gds pins", "all %d LEF pins have a pin shape and a label" % len(lef["pins"])))

    for block, block_lef in blocks.items():
        cell = layout.cell(block)
        if cell is None or cell.is_empty():
            results.append(("FAIL", "gds block %s" % block, "not merged"))
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        box = cell.dbbox()
        block_width, block_height = block_lef["size"]
        if abs(box.width() - block_width) > tolerance or abs(box.height() - block_height) > tolerance:
            results.append(("FAIL", "gds block %s" % block,
                            "%g by %g um against its LEF %g by %g" % (box.width(), box.height(), block_width, block_height)))
        else:
            results.append(("PASS", "gds block %s" % block, "merged, %d placed, %g by %g um as its LEF"
                            % (placed, block_width, block_height)))
    return results


def check_level(options):
    results = []
    level = options.level
    folder = os.path.join(options.folder, level)
    lef = read_lef(os.path.join(folder, level + ".lef"))

    # abstract
    problems = []
    if lef["name"] != level or not lef["block"]:
        problems.append("macro %s is not a block named %s" % (lef["name"], level))
    die = read_die(options.def_file)
    if abs(die[2] - die[0] - lef["size"][0]) > 0.001 or abs(die[3] - die[1] - lef["size"][1]) > 0.001:
        problems.append("SIZE %g by %g against the DEF's die %g by %g"
                        % (lef["size"] + (die[2] - die[0], die[3] - die[1])))
    signals = {name for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    for name in sorted(signals):
        layers = {layer for layer, _ in lef["pins"][name]["shapes"]}
        if not layers:
            problems.append("pin %s has no shape" % name)
        elif any(metal_index(layer) is None or metal_index(layer) > options.signal_top for layer in layers):
            problems.append("pin %s on %s, above M%d" % (name, " ".join(sorted(layers)), options.signal_top))
    for use in ("POWER", "GROUND"):
        supplies = [name for name, pin in lef["pins"].items() if pin["use"] == use]
        layers = {layer for name in supplies for layer, _ in lef["pins"][name]["shapes"]}
        if not supplies or options.supply_layer not in layers:
            problems.append("no %s pin on %s (found %s)" % (use.lower(), options.supply_layer, " ".join(sorted(layers)) or "none"))
    expected = {"M%d" % index for index in range(1, options.obstruction_top + 1)}
    if expected - lef["obstructions"]:
        problems.append("no obstruction on %s" % " ".join(sorted(expected - lef["obstructions"], key=metal_index)))
    supplies = sorted("%s on %s" % (name, "/".join(sorted({layer for layer, _ in pin["shapes"]})))
                      for name, pin in lef["pins"].items() if pin["use"] != "SIGNAL")
    obstructions = sorted((layer for layer in lef["obstructions"] if metal_index(layer)), key=metal_index)
    results.append(("FAIL" if problems else "PASS", "lef", "; ".join(problems) if problems else
                    "%d signal pins, %s, obstructions on %s" % (len(signals), ", ".join(supplies), " ".join(obstructions))))

    # netlist ports against the abstract
    ports = netlist_ports(os.path.join(folder, level + ".v"), level)
    if ports != signals:
        results.append(("FAIL", "netlist ports", "not in the LEF: %s; not in the netlist: %s"
                        % (" ".join(sorted(ports - signals)[:8]) or "none", " ".join(sorted(signals - ports)[:8]) or "none")))
    else:
        results.append(("PASS", "netlist ports", "%d ports, the LEF's pins" % len(ports)))

    # a Liberty view a corner, each written with its own corner loaded
    launches = {}
    for corner, voltage in CORNER_VOLTAGES.items():
        view = read_liberty(os.path.join(folder, "%s_%s.lib" % (level, corner)))
        problems = []
        if view["library"] != "%s_%s" % (level, corner) or view["cell"] != level:
            problems.append("library %s, cell %s" % (view["library"], view["cell"]))
        if abs(view["voltage"] - voltage) > 0.001:
            problems.append("nom_voltage %g, expected %g" % (view["voltage"], voltage))
        if view["pins"] != signals:
            problems.append("pins differ from the LEF's: %s" % " ".join(sorted(view["pins"] ^ signals)[:8]))
        if view["launch"] is None:
            problems.append("no clock-to-output arc")
        launches[corner] = view["launch"]
        results.append(("FAIL" if problems else "PASS", "liberty %s" % corner, "; ".join(problems) if problems else
                        "%d pins, %g V, clock to output from %.1f ps" % (len(view["pins"]), view["voltage"], view["launch"])))
    if None not in launches.values() and not launches["SS"] > launches["TT"] > launches["FF"]:
        results.append(("FAIL", "liberty corners", "clock to output SS %.1f, TT %.1f, FF %.1f ps is not slowest at SS"
                        " and fastest at FF, so a view was written with another corner loaded" % tuple(launches.values())))

    # the hand-off constraints carry no call of the sign-off helper, and refer
    # each clock to the pin of sign-off's session at the same mode and corner
    for mode in options.modes:
        for corner in CORNER_VOLTAGES:
            name = "%s_%s.%s.sdc" % (level, corner, mode)
            lines = [line for line in open(os.path.join(folder, name)) if not line.lstrip().startswith("#")]
            calls = [line.strip() for line in lines if HELPER_WORDS.search(line)]
            pins = reference_pins(REFERENCE.findall("".join(lines)))
            record = os.path.join(options.signed, "timing", mode, corner, "effective.sdc")
            signed = reference_pins(SIGNED_REFERENCE.findall(open(record).read()))
            problems = ["unresolved: %s" % " | ".join(calls)] if calls else []
            if pins != signed:
                problems.append("reference pins %s, sign-off's %s" % (pin_text(pins), pin_text(signed)))
            results.append(("FAIL" if problems else "PASS", "sdc %s %s" % (mode, corner), "; ".join(problems) if problems else
                            "no helper call and no source, reference pins as sign-off's: %s" % pin_text(pins)))

    # layout stream
    blocks = {block: read_lef(os.path.join(options.folder, block, block + ".lef")) for block in options.blocks}
    results += check_gds(os.path.join(folder, level + ".gds"), level, lef, layer_map(options.technology), blocks)
    return results


def check_signed(options):
    """The sign-off run exists, was made on these files, left its netlist and extraction, and passed."""
    report_path = os.path.join(options.run, "report.json")
    if not os.path.isfile(report_path):
        return [("FAIL", "sign-off run", "%s is missing" % report_path)]
    report = json.load(open(report_path))
    inputs = report.get("inputs", {})
    results = []
    for pair in options.input:
        key, path = pair.split("=", 1)
        if key not in inputs:
            results.append(("FAIL", "sign-off input", "%s is not among the run's inputs" % key))
        elif inputs[key] != sha256(path):
            results.append(("FAIL", "sign-off input", "%s differs from the file that the run read as %s" % (path, key)))
        else:
            results.append(("PASS", "sign-off input", "%s as read by the run" % key))
    for name in ["layout/final.v"] + ["parasitics/%s.spef" % corner for corner in CORNER_VOLTAGES]:
        if not os.path.isfile(os.path.join(options.run, name)):
            results.append(("FAIL", "sign-off output", "%s/%s is missing" % (options.run, name)))
    # only a level signed off goes out; OPEN and PARTIAL runs end with exit 0 too
    verdict = report.get("verdict")
    results.append(("PASS" if verdict == "PASS" else "FAIL", "sign-off verdict",
                    "%s %s" % (report.get("name", "?"), verdict or "no verdict")))
    return results


def write_results(path, results):
    with open(path, "w") as out:
        for verdict, check, detail in results:
            out.write("%s  %s: %s\n" % (verdict, check, detail))


def timing_results(options, level, folder):
    """The timer's read-back lines for one level, with its slack against the sign-off run's figures."""
    report_path = os.path.join(options.signoff, level, "report.json")
    figures = json.load(open(report_path)).get("figures", {}) if os.path.isfile(report_path) else {}
    results = []
    reads = ["views"] + ["%s.%s" % (mode, corner) for mode in options.modes for corner in CORNER_VOLTAGES]
    for read in reads:
        mode, _, read_corner = read.partition(".")
        path = os.path.join(folder, "%s.timer.%s.txt" % (level, read))
        if not os.path.isfile(path):
            results.append(("FAIL", "timer %s" % read, "no result"))
            continue
        line = open(path).read().strip()
        verdict, _, detail = line.partition(" ")
        if verdict not in ("PASS", "FAIL"):
            results.append(("FAIL", "timer %s" % read, "unreadable result: %s" % line[:80]))
            continue
        differ = []
        if verdict == "PASS" and read != "views":
            read_figures = detail.split()
            if sorted(figure.split("=")[0] for figure in read_figures) != ["hold_" + read_corner, "setup_" + read_corner]:
                verdict = "FAIL"
                detail += "; expected setup and hold at %s alone" % read_corner
            for figure in read_figures:
                check, value = figure.split("=")
                side, corner = check.split("_")
                key = "%s_slack_%s_%s_ns" % (side, mode, corner)
                if key not in figures:
                    verdict = "FAIL"
                    detail += "; sign-off has no %s" % key
                elif abs(float(value) - 1000 * figures[key]) > SLACK_TOLERANCE:
                    if mode in options.compared:
                        verdict = "FAIL"
                    differ.append("%s %s ps against sign-off's %.1f" % (check, value, 1000 * figures[key]))
            if differ and verdict == "PASS":
                detail += "; not judged in this mode: %s" % ", ".join(differ)
            elif differ:
                detail += "; %s" % ", ".join(differ)
            else:
                detail += " (within %g ps of sign-off)" % SLACK_TOLERANCE
        label = "timer LEF and Liberty" if read == "views" else "timer netlist, SPEF and %s_%s.%s.sdc" % (level, read_corner, mode)
        results.append((verdict, label, detail))
    return results


def manifest(options):
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--"] + options.sources,
                             capture_output=True, text=True, check=True).stdout.splitlines()
    files = []
    for root, _, names in os.walk(options.folder):
        for name in names:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, options.folder)
            if relative != "MANIFEST":
                files.append((relative, os.path.getsize(path), sha256(path)))
    files.sort()
    failed = [name for name, size, _ in files if size == 0]
    missing = [name for name in options.expect if not os.path.isfile(os.path.join(options.folder, name))]

    lines = ["commit %s%s" % (commit, " with modified flow inputs" if changed else "")]
    lines += ["  modified: %s" % line[3:] for line in changed]
    lines += ["", "%-36s  %12s  %s" % ("file", "bytes", "sha256")]
    lines += ["%-36s  %12d  %s" % entry for entry in files]
    lines += ["", "read-back"]
    for level in options.levels:
        results = []
        for name in ("signed", "views"):
            path = os.path.join(options.work, "%s.%s.txt" % (level, name))
            if not os.path.isfile(path):
                results.append(("FAIL", name, "no result"))
                continue
            for line in open(path):
                verdict, _, rest = line.strip().partition("  ")
                check, _, detail = rest.partition(": ")
                results.append((verdict, check, detail))
        results += timing_results(options, level, options.work)
        for verdict, check, detail in results:
            lines.append("  %-13s  %-4s  %s: %s" % (level, verdict, check, detail))
            if verdict != "PASS":
                failed.append("%s %s" % (level, check))
    for name in missing:
        lines.append("  missing %s" % name)
    failed += missing
    lines.append("")
    lines.append("hand-off %s: %d files" % ("FAIL" if failed else "PASS", len(files)))
    with open(os.path.join(options.folder, "MANIFEST"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if "FAIL" in line or line.startswith("hand-off")))
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    signed = commands.add_parser("signed", help="check that a sign-off run read these files")
    signed.add_argument("--run", required=True)
    signed.add_argument("--input", action="append", default=[], help="KEY=PATH, the run's input name and the file")
    signed.add_argument("-o", "--out", required=True)

    level = commands.add_parser("level", help="read one level's views back")
    level.add_argument("--level", required=True)
    level.add_argument("--folder", required=True, help="the hand-off folder, with one folder a level")
    level.add_argument("--def", dest="def_file", required=True, help="the signed-off DEF, for its die")
    level.add_argument("--signed", required=True, help="the level's sign-off run, for its constraints as read")
    level.add_argument("--technology", required=True, help="KLayout technology file with the layer map")
    level.add_argument("--signal-top", type=int, required=True, help="highest metal of signal pins")
    level.add_argument("--obstruction-top", type=int, required=True, help="highest metal the abstract must obstruct")
    level.add_argument("--supply-layer", required=True)
    level.add_argument("--block", dest="blocks", action="append", default=[])
    level.add_argument("--mode", dest="modes", action="append", default=[])
    level.add_argument("-o", "--out", required=True)

    collect = commands.add_parser("manifest", help="write MANIFEST and judge every read-back")
    collect.add_argument("--folder", required=True)
    collect.add_argument("--work", required=True, help="folder of the read-back results")
    collect.add_argument("--signoff", required=True, help="folder of the sign-off runs")
    collect.add_argument("--level", dest="levels", action="append", required=True)
    collect.add_argument("--mode", dest="modes", action="append", default=[])
    collect.add_argument("--compare", dest="compared", action="append", default=[],
                         help="a mode whose slack must equal sign-off's")
    collect.add_argument("--expect", action="append", default=[], help="a file that the hand-off must hold")
    collect.add_argument("--source", dest="sources", action="append", default=[])
    options = parser.parse_args()

    if options.command == "manifest":
        sys.exit(0 if manifest(options) else 1)
    try:
        results = check_signed(options) if options.command == "signed" else check_level(options)
    except (OSError, ReadError, ValueError, json.JSONDecodeError) as error:
        results = [("FAIL", options.command, str(error))]
    write_results(options.out, results)
    for verdict, check, detail in results:
        print("%s  %s: %s" % (verdict, check, detail))
    sys.exit(0 if all(verdict == "PASS" for verdict, _, _ in results) else 1)


if __name__ == "__main__":
    main()
