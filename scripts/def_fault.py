#!/usr/bin/env python3
"""Deliberate test bug for the ECO's sign-off faults: edits a routed DEF in place.

move: the first logic cell of COMPONENTS moves one site to the east.
add: a BUFx2 is placed on the first filler cell's spot, beside the filler.
"""

import re
import sys


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("move", "add"):
        print("usage: def_fault.py move|add DEF")
        return 2
    kind, path = sys.argv[1], sys.argv[2]
    lines = open(path).read().split("\n")
    component = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s.*\+\s+PLACED\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\)\s+(\S+).*)$")
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            inside = True
            header = index
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = component.match(line) if inside else None
        if not match:
            continue
        name, master = match.group(2), match.group(3)
        if kind == "move" and not master.startswith(("FILLER", "TAPCELL", "TIE")) and not name.startswith("spare_"):
            lines[index] = "%s%d%s%s%s" % (match.group(1), int(match.group(4)) + 54, match.group(5), match.group(6), match.group(7))
            print("def fault: moved %s one site east" % name)
            break
        if kind == "add" and master.startswith("FILLER"):
            lines.insert(index + 1, "    - fault_added_buffer BUFx2_ASAP7_75t_R + PLACED ( %s %s ) %s ;" % (
                match.group(4), match.group(6), match.group(8)))
            count = int(lines[header].split()[1])
            lines[header] = "COMPONENTS %d ;" % (count + 1)
            print("def fault: added fault_added_buffer at %s %s" % (match.group(4), match.group(6)))
            break
    else:
        print("def fault: nothing to change in %s" % path)
        return 1
    open(path, "w").write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
