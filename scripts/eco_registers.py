#!/usr/bin/env python3
"""Hold a netlist synthesized for an ECO to the base netlist's register names.

The spare-cell mapping of a functional ECO matches registers by name, so
every register of the base must stand in the changed netlist under the same
instance name, and no register may be added.
"""

import argparse
import collections
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF)")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")


class NetlistError(Exception):
    pass


def registers(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and REGISTER.match(match.group(1)):
                names.add(match.group(2).lstrip("\\"))
    if not names:
        raise NetlistError("%s: no register found" % path)
    return names


def group(name):
    return name.split(".", 1)[0] if "." in name else "(top)"


def compare(base, changed):
    counts = collections.OrderedDict()
    for name in sorted(base | changed):
        entry = counts.setdefault(group(name), [0, 0])
        entry[0] += name in base
        entry[1] += name in changed
    lines = ["%-20s %6s %6s" % ("instance", "base", "eco")]
    for name, (in_base, in_changed) in counts.items():
        lines.append("%-20s %6d %6d" % (name, in_base, in_changed))
    lines.append("%-20s %6d %6d" % ("total", len(base), len(changed)))
    missing = sorted(base - changed)
    added = sorted(changed - base)
    for name in missing[:20]:
        lines.append("missing in the ECO netlist: %s" % name)
    for name in added[:20]:
        lines.append("added in the ECO netlist: %s" % name)
    if missing or added:
        lines.append("REGISTERS FAIL: %d missing, %d added" % (len(missing), len(added)))
    else:
        lines.append("REGISTERS PASS: %d registers under the same names" % len(base))
    return lines, not (missing or added)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="netlist of the frozen design")
    parser.add_argument("changed", help="netlist synthesized from the changed RTL")
    parser.add_argument("--report", help="file for the table")
    arguments = parser.parse_args(argv)

    try:
        lines, passed = compare(registers(arguments.base), registers(arguments.changed))
    except (NetlistError, OSError) as error:
        print("REGISTERS FAIL: %s" % error)
        return 1
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
