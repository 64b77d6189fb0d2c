#!/usr/bin/env python3
"""Deliberate test bug for release 1.4's sign-off faults: edits the register-file wrapper in place.

write: the write port's clock gate is also held off at odd word addresses, so
an enabled write edge to such a word never reaches the macro.
read: the same for the read port.
"""

import sys

ENABLES = {
    "write": (".enable      (wr_en),", ".enable      (wr_en & ~wr_addr[0]),"),
    "read": (".enable      (rd_en),", ".enable      (rd_en & ~rd_addr[0]),"),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ENABLES:
        print("usage: port_clock_fault.py write|read WRAPPER")
        return 2
    port, path = sys.argv[1], sys.argv[2]
    old, new = ENABLES[port]
    text = open(path).read()
    if text.count(old) != 1:
        print("port clock fault: %s holds %d gates enabled by the %s enable, not one" % (path, text.count(old), port))
        return 1
    open(path, "w").write(text.replace(old, new))
    print("port clock fault: the %s gate in %s stops at odd addresses" % (port, path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
