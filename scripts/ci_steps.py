#!/usr/bin/env python3
"""Run one step of continuous integration into its log and result file, or sum the results up."""

import argparse
import os
import subprocess
import sys
import time


def result_path(results, name):
    return os.path.join(results, name + ".result")


def read_result(results, name):
    path = result_path(results, name)
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        words = handle.read().split(None, 2)
    return words[0] if words else None


def run(options):
    os.makedirs(options.results, exist_ok=True)
    log = os.path.join(options.results, options.name + ".log")
    start = time.time()

    # a step whose inputs come from a failed step fails without running, so
    # that it never judges a stale file
    missing = [need for need in options.after if read_result(options.results, need) != "pass"]
    if missing:
        status, note = "fail", "not run: %s failed" % ", ".join(missing)
        with open(log, "w") as handle:
            handle.write(note + "\n")
    else:
        with open(log, "w") as handle:
            code = subprocess.run(options.command, stdout=handle, stderr=subprocess.STDOUT).returncode
        status = "pass" if code == 0 else "fail"
        note = "" if code == 0 else "exit %d, see %s" % (code, log)

    seconds = time.time() - start
    with open(result_path(options.results, options.name), "w") as handle:
        handle.write("%s %d %s\n" % (status, round(seconds), note))
    print("%-4s %-28s %5d s  %s" % (status, options.name, round(seconds), note), flush=True)
    return 0


def summary(options):
    passed = failed = 0
    print("")
    for name in options.steps:
        path = result_path(options.results, name)
        if os.path.exists(path):
            with open(path) as handle:
                words = handle.read().strip().split(None, 2)
        else:
            words = []
        status = words[0] if words else "fail"
        seconds = words[1] if len(words) > 1 else "-"
        note = words[2] if len(words) > 2 else ("" if words else "no result")
        if status == "pass":
            passed += 1
        else:
            status = "fail"
            failed += 1
        print("%-4s %-28s %5s s  %s" % (status, name, seconds, note))
        if status == "fail":
            log = os.path.join(options.results, name + ".log")
            if os.path.exists(log):
                with open(log, errors="replace") as handle:
                    tail = handle.read().splitlines()[-options.lines:]
                for line in tail:
                    print("       | " + line[:160])
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="action", required=True)

    step = commands.add_parser("run", help="run one step")
    step.add_argument("--results", required=True)
    step.add_argument("--name", required=True)
    step.add_argument("--after", action="append", default=[], help="a step that must have passed")
    step.add_argument("command", nargs=argparse.REMAINDER)

    total = commands.add_parser("summary", help="the table of steps and the count")
    total.add_argument("--results", required=True)
    total.add_argument("--lines", type=int, default=6, help="lines of a failed step's log to show")
    total.add_argument("steps", nargs="+")

    options = parser.parse_args()
    if options.action == "run":
        if options.command[:1] == ["--"]:
            options.command = options.command[1:]
        if not options.command:
            parser.error("run needs a command")
        return run(options)
    return summary(options)


if __name__ == "__main__":
    sys.exit(main())
