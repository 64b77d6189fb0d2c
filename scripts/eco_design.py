#!/usr/bin/env python3
"""Point a copied design description at the copy's RTL, bench and model."""

import argparse
import json
import pathlib
import sys


class DesignError(Exception):
    pass


def relocate(design, copy):
    def moved(name):
        target = copy / name
        if not target.is_file():
            raise DesignError("%s is not in the copy %s" % (name, copy))
        return target.as_posix()

    if design.get("inc") or design["bench"].get("inc"):
        raise DesignError("include folders are not copied")
    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    return design


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design JSON in the copy, rewritten in place")
    parser.add_argument("--copy", required=True, help="the copy's folder, relative to the project's root")
    arguments = parser.parse_args(argv)

    path = pathlib.Path(arguments.design)
    try:
        design = relocate(json.loads(path.read_text()), pathlib.Path(arguments.copy))
    except (DesignError, KeyError, ValueError) as error:
        print("eco design: %s: %s" % (path, error), file=sys.stderr)
        return 1
    path.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
