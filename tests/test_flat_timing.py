import hashlib
import os
import shutil
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "flat")
LEVELS = ("flat_block", "flat_top")
CORNERS = ("SS", "FF")


def layout(tmp_path):
    build = tmp_path / "build"
    for level in LEVELS:
        folder = build / level
        folder.mkdir(parents=True)
        shutil.copy(os.path.join(CASE, level + ".v"), folder / "eco.v")
        shutil.copy(os.path.join(CASE, level + ".spef"), folder / "eco.spef")
        (folder / "eco.def").write_text("DESIGN %s ;\n" % level)
    return build


def constraints(tmp_path, edit=None):
    folder = tmp_path / "constraints"
    folder.mkdir()
    for mode in ("func", "shift"):
        text = open(os.path.join(CASE, "flat_top.%s.sdc" % mode)).read()
        (folder / ("flat_top.%s.sdc" % mode)).write_text(edit(text) if edit else text)
    return folder


def flat(tmp_path, build, sdc=CASE):
    out = tmp_path / "flat"
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "flat-timing", "FLAT_TOP=flat_top",
         "FLAT_PARTITIONS=flat_block {u_a u_b}", "FLAT_BUILD=%s" % build, "FLAT_CONSTRAINTS=%s" % sdc,
         "FLAT_CORNERS=%s" % " ".join(CORNERS), "FLAT_OUT=%s" % out],
        cwd=ROOT, capture_output=True, text=True)
    summary = out / "summary.txt"
    return result.returncode, summary.read_text() if summary.exists() else result.stdout + result.stderr


def test_two_copies_pass(tmp_path):
    code, summary = flat(tmp_path, layout(tmp_path))
    assert code == 0, summary
    for corner in CORNERS:
        assert "flat timing %s PASS" % corner in summary
    assert "inside a partition" in summary
    assert "u_a/r_b/QN -> u_b/r_a/D" in summary
    assert "r_top/QN -> out" in summary
    assert "(flow extraction)" in summary


def test_signoff_extraction_of_the_same_layout_is_preferred(tmp_path):
    build = layout(tmp_path)
    run = build / "signoff" / "flat_block"
    (run / "layout").mkdir(parents=True)
    (run / "parasitics").mkdir()
    shutil.copy(build / "flat_block" / "eco.v", run / "layout" / "final.v")
    for corner in CORNERS:
        shutil.copy(build / "flat_block" / "eco.spef", run / "parasitics" / ("%s.spef" % corner))
    digest = hashlib.sha256((build / "flat_block" / "eco.def").read_bytes()).hexdigest()
    (run / "report.json").write_text('{"inputs": {"build/flat_block/eco.def": "%s"}}\n' % digest)
    code, summary = flat(tmp_path, build)
    assert code == 0, summary
    assert "sign-off extraction of %s" % run in summary


def test_buffer_removed_from_partition_fails(tmp_path):
    build = layout(tmp_path)
    netlist = build / "flat_block" / "eco.v"
    lines = netlist.read_text().splitlines()
    netlist.write_text("\n".join(line for line in lines if " u_out " not in line) + "\n")
    code, summary = flat(tmp_path, build)
    assert code != 0
    for corner in CORNERS:
        assert "flat timing %s FAIL" % corner in summary
    assert "problem: link:" in summary
    assert "problem: parasitics u_a:" in summary


def test_missing_parasitics_fail(tmp_path):
    build = layout(tmp_path)
    os.remove(build / "flat_top" / "eco.spef")
    code, summary = flat(tmp_path, build)
    assert code != 0
    assert "missing %s" % (build / "flat_top" / "eco.spef") in summary


def test_negative_slack_fails(tmp_path):
    sdc = constraints(tmp_path, lambda text: text.replace("-period 1000", "-period 150"))
    code, summary = flat(tmp_path, layout(tmp_path), sdc)
    assert code != 0
    assert "flat timing SS FAIL: negative slack" in summary


def test_unconstrained_output_fails(tmp_path):
    sdc = constraints(tmp_path, lambda text: "\n".join(
        line for line in text.splitlines() if not line.startswith("set_output_delay")))
    code, summary = flat(tmp_path, layout(tmp_path), sdc)
    assert code != 0
    assert "problem: func:" in summary
    assert " out" in summary
