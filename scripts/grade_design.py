#!/usr/bin/env python3
"""Write a design description for a speed grade: one clock's period and the grade's constraints."""

import argparse
import json
import pathlib
import sys


def grade(design, clock, period, constraints):
    clocks = [entry for entry in design["clocks"] if entry["port"] == clock]
    if len(clocks) != 1:
        raise KeyError("no single clock on port %s" % clock)
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    design["flow"]["sdc"] = constraints
    return design


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the level's design JSON")
    parser.add_argument("--clock", required=True, help="clock port whose period changes")
    parser.add_argument("--period", required=True, type=float, help="the grade's period in ns")
    parser.add_argument("--sdc", required=True, action="append", help="the grade's constraints, in mode order")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args(argv)

    try:
        design = json.loads(pathlib.Path(arguments.design).read_text())
        design = grade(design, arguments.clock, arguments.period, arguments.sdc)
    except (OSError, KeyError, ValueError) as error:
        print("grade design: %s: %s" % (arguments.design, error), file=sys.stderr)
        return 1
    pathlib.Path(arguments.output).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
