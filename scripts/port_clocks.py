#!/usr/bin/env python3
"""Run every bench run of a design with the port clock checker bound into its register files,
on the RTL or with netlists in place of the modules that they define, and judge the logs."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)
PORT_LINE = re.compile(r"^port clocks (.+?): read (\d+) enabled edges reached, (\d+) stopped; "
                       r"write (\d+) reached, (\d+) stopped$")
ERROR = re.compile(r"\b(error|fatal)\b", re.I)
VERDICT = re.compile(r"^(\S+): (\d+) runs, (\d+) passed, (\d+) failed: (PASS|FAIL)$")


class CheckError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise CheckError("missing %s" % path)
    with open(path, errors="replace") as handle:
        return handle.read()


def design_runs(design, tests):
    bench = design.get("bench") or {}
    runs = []
    for number, plusargs in enumerate(bench.get("plusargs") or [], 1):
        words = plusargs.split()
        test = next((word[len("+test="):] for word in words if word.startswith("+test=")), None)
        if not test:
            raise CheckError("bench run %d (%s) names no test" % (number, plusargs))
        runs.append({"name": "%02d-%s" % (number, test), "test": test, "plusargs": words})
    if not runs:
        raise CheckError("the design description lists no bench run")
    unknown = sorted(set(tests) - {run["test"] for run in runs})
    if unknown:
        raise CheckError("no bench run of test %s" % ", ".join(unknown))
    return [run for run in runs if not tests or run["test"] in tests]


def kept_sources(rtl, netlists, bench):
    """The RTL files that the bench and netlists still reach once the netlists replace theirs."""
    replaced = set()
    for path in netlists:
        replaced.update(MODULE.findall(read(path)))
    modules = {}
    for path in rtl:
        names = MODULE.findall(read(path))
        if not names:
            raise CheckError("%s defines no module" % path)
        if not replaced.intersection(names):
            modules[path] = names
    reached = set()
    pending = [read(path) for path in bench + netlists]
    while pending:
        text = pending.pop()
        for path, names in modules.items():
            if path not in reached and any(re.search(r"\b%s\b" % name, text) for name in names):
                reached.add(path)
                pending.append(read(path))
    return [path for path in rtl if path in reached]


def simulator_command(template, top, timescale, sources, plusargs):
    command = []
    for word in shlex.split(template):
        if word == "{sources}":
            command += sources
        elif word == "{plusargs}":
            command += plusargs
        else:
            command.append(word.format(top=top, timescale=timescale))
    return command


def judge(text, code, macros):
    problems = []
    if code:
        problems.append("the simulator ended with %d" % code)
    lines = text.splitlines()
    errors = [line.strip() for line in lines if ERROR.search(line)]
    if errors:
        problems.append("%d error lines, the first: %s" % (len(errors), errors[0]))

    bench = [index for index, line in enumerate(lines) if line.startswith("BENCH")]
    if not bench:
        problems.append("no BENCH line")
    elif len(bench) > 1 or lines[bench[0]].strip() != "BENCH PASS":
        problems.append("the bench ends with %s" % lines[bench[-1]].strip())

    ports = {}
    for index, line in enumerate(lines):
        if line.startswith("port clocks"):
            match = PORT_LINE.match(line.strip())
            if not match:
                problems.append("unparsed line: %s" % line.strip())
            elif match.group(1) in ports:
                problems.append("%s reports twice" % match.group(1))
            else:
                ports[match.group(1)] = [int(match.group(group)) for group in range(2, 6)]
        elif bench and index > bench[-1] and line.strip():
            problems.append("unparsed line after the bench's verdict: %s" % line.strip())
    if len(ports) != macros:
        problems.append("%d register files report port clocks, not %d" % (len(ports), macros))

    totals = [sum(counts[column] for counts in ports.values()) for column in range(4)]
    if ports and not totals[0] and not totals[2]:
        problems.append("no enabled edge reached any register file")
    return problems, totals, len(ports)


def simulate(run, command, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    return run, code, time.time() - start


def run_view(options):
    folder = os.path.join(options.out, options.view)
    summary = os.path.join(folder, "summary.txt")
    os.makedirs(folder, exist_ok=True)
    if os.path.exists(summary):
        os.remove(summary)

    lines = []
    results = []
    try:
        if not options.simulator:
            raise CheckError("no simulator command")
        design = json.loads(read(options.design))
        bench = design.get("bench") or {}
        timescale = bench.get("timescale")
        period = (design.get("clocks") or [{}])[0].get("period_ns")
        if not bench.get("top") or not timescale or period is None:
            raise CheckError("%s gives no bench top, time scale or clock period" % options.design)
        runs = design_runs(design, options.test)
        rtl = kept_sources(design.get("files") or [], options.netlist, bench.get("files") or [])
        sources = rtl + options.netlist + options.model + (bench.get("files") or []) + [options.checker]
        for path in sources:
            read(path)
        with open(os.path.join(folder, "sources.txt"), "w") as handle:
            handle.write("\n".join(sources) + "\n")

        lines.append("%s: %s, %s" % (options.view, options.design,
                                     "netlists " + " ".join(options.netlist) if options.netlist else "RTL"))
        jobs = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            for run in runs:
                plusargs = run["plusargs"] + ["+period_ns=%s" % period]
                run["plusargs"] = plusargs
                command = simulator_command(options.simulator, bench["top"], timescale, sources, plusargs)
                log = os.path.join(folder, run["name"] + ".log")
                jobs.append(pool.submit(simulate, run, command, log, options.timeout))
            for job in jobs:
                run, code, seconds = job.result()
                text = read(os.path.join(folder, run["name"] + ".log"))
                problems, totals, reports = judge(text, code or 0, options.macros)
                if code is None:
                    problems.insert(0, "stopped after %d s" % options.timeout)
                results.append(not problems)
                lines.append("%s %-4s %-52s read %d reached, %d stopped; write %d reached, %d stopped; "
                             "%d register files, %.0f s" % (options.view, "PASS" if not problems else "FAIL",
                                                           " ".join(run["plusargs"]), *totals, reports, seconds))
                lines += ["  " + problem for problem in problems]
    except (CheckError, OSError, ValueError, TypeError) as error:
        lines.append("%s: the check could not run: %s" % (options.view, error))
        results.append(False)

    passed = results.count(True)
    failed = len(results) - passed
    lines.append("%s: %d runs, %d passed, %d failed: %s" % (options.view, len(results), passed, failed,
                                                             "PASS" if results and not failed else "FAIL"))
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if results and not failed else 1


def join_views(options):
    lines = []
    runs = passed = 0
    failed_views = []
    for view in options.views:
        path = os.path.join(options.out, view, "summary.txt")
        if not os.path.isfile(path):
            lines.append("%s: not run: FAIL" % view)
            failed_views.append(view)
            continue
        text = read(path).rstrip("\n").splitlines()
        match = VERDICT.match(text[-1]) if text else None
        if not match or match.group(1) != view:
            lines += text + ["%s: unparsed summary: FAIL" % view]
            failed_views.append(view)
            continue
        lines += text
        runs += int(match.group(2))
        passed += int(match.group(3))
        if match.group(5) != "PASS":
            failed_views.append(view)
    verdict = "FAIL" if failed_views or not runs else "PASS"
    lines.append("port clocks: %d runs in %s, %d passed: %s" % (runs, ", ".join(options.views), passed, verdict))
    with open(os.path.join(options.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="simulate one view and write its summary")
    run.add_argument("design", help="design description (JSON)")
    run.add_argument("--view", required=True, help="name of the view, its folder under --out")
    run.add_argument("--out", required=True)
    run.add_argument("--simulator", default=os.environ.get("PORT_CLOCKS_SIMULATOR"),
                     help="command template with {top}, {timescale}, {sources} and {plusargs}")
    run.add_argument("--checker", required=True, help="the checker and its bind")
    run.add_argument("--netlist", action="append", default=[], help="replaces the RTL of the modules it defines")
    run.add_argument("--model", action="append", default=[], help="cell and macro models")
    run.add_argument("--test", action="append", default=[], help="only the runs of this test; every run when none")
    run.add_argument("--macros", type=int, required=True, help="register files that must report")
    run.add_argument("--jobs", type=int, default=4)
    run.add_argument("--timeout", type=int, default=3600, help="seconds a run may take")

    join = commands.add_parser("join", help="join the views' summaries into one verdict")
    join.add_argument("views", nargs="+")
    join.add_argument("--out", required=True)

    options = parser.parse_args()
    return run_view(options) if options.command == "run" else join_views(options)


if __name__ == "__main__":
    sys.exit(main())
