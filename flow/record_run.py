"""Append the figures of a level's stages to runs/runs.csv.

    python3 flow/record_run.py RUN LEVEL STAGE [STAGE ...] [--note TEXT]

Each stage's figures come from build/LEVEL/STAGE.metrics, those of synthesis
from its results and cell reports. Areas are standard cells alone, without
macros, taps and fill.
"""
import argparse
import csv
import datetime
import pathlib
import re
import subprocess

COLUMNS = ["run", "date", "level", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow",
           "drc", "area_um2", "util_pct", "commit", "note"]
TABLE = pathlib.Path("runs/runs.csv")


def synthesis(folder):
    results = dict(line.rsplit(" ", 1) for line in (folder / "synth.results.rpt").read_text().splitlines()
                   if line and not line.startswith("#"))
    macros = sum(float(fields[1]) for fields in
                 (line.split() for line in (folder / "synth.cells.rpt").read_text().splitlines())
                 if len(fields) == 3 and fields[2].startswith(("fakeregfile", "sou_")))
    return {"wns_ps": results["worst slack"], "tns_ps": results["total negative slack"],
            "area_um2": f"{float(results['area']) - macros:.1f}"}


def stage(folder, name):
    figures = dict(line.split(" ", 1) for line in (folder / f"{name}.metrics").read_text().splitlines())
    return {"wns_ps": figures.get("worst_slack_ps", ""), "tns_ps": figures.get("tns_ps", ""),
            "hold_ps": figures.get("hold_slack_ps", ""), "overflow": figures.get("overflow", ""),
            "drc": figures.get("drc", ""), "area_um2": figures["cell_area_um2"],
            "util_pct": figures["utilization_pct"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("level")
    parser.add_argument("stages", nargs="+")
    parser.add_argument("--note", default="")
    arguments = parser.parse_args()

    folder = pathlib.Path("build") / arguments.level
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True, check=True).stdout.strip()
    new = not TABLE.exists()
    with TABLE.open("a", newline="") as out:
        writer = csv.DictWriter(out, COLUMNS, restval="")
        if new:
            writer.writeheader()
        for name in arguments.stages:
            row = synthesis(folder) if name == "synth" else stage(folder, name)
            row.update(run=arguments.run, date=datetime.date.today().isoformat(), level=arguments.level,
                       stage=name, commit=commit, note=arguments.note if name == arguments.stages[-1] else "")
            writer.writerow(row)


if __name__ == "__main__":
    main()
