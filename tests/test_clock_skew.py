import os
import shutil
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "flat")
LEVELS = ("flat_block", "flat_top")
CORNERS = ("SS", "FF")
GROUPS = "clk {u_a u_b flat_top}"


def layout(tmp_path):
    build = tmp_path / "build"
    for level in LEVELS:
        folder = build / level
        folder.mkdir(parents=True)
        shutil.copy(os.path.join(CASE, level + ".v"), folder / "eco.v")
        shutil.copy(os.path.join(CASE, level + ".spef"), folder / "eco.spef")
        (folder / "eco.def").write_text("DESIGN %s ;\n" % level)
    return build


def skew(tmp_path, build, groups=GROUPS, budget=100):
    out = tmp_path / "skew"
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "clock-skew", "FLAT_TOP=flat_top",
         "FLAT_PARTITIONS=flat_block {u_a u_b}", "FLAT_BUILD=%s" % build, "FLAT_CONSTRAINTS=%s" % CASE,
         "SKEW_CORNERS=%s" % " ".join(CORNERS), "SKEW_CLOCKS=%s" % groups, "SKEW_BUDGET=%s" % budget,
         "SKEW_OUT=%s" % out],
        cwd=ROOT, capture_output=True, text=True)
    summary = out / "summary.txt"
    return result.returncode, summary.read_text() if summary.exists() else result.stdout + result.stderr


def test_three_groups_pass(tmp_path):
    code, summary = skew(tmp_path, layout(tmp_path))
    assert code == 0, summary
    for corner in CORNERS:
        assert "clock skew %s PASS" % corner in summary
    for mode in ("func", "shift"):
        for group in ("u_a", "u_b"):
            assert "clk     %-6s %-18s      2" % (mode, group) in summary
        assert "clk     %-6s %-18s      1" % (mode, "flat_top") in summary
        assert "clk     %-6s skew" % mode in summary
    assert "PASS: late u_" in summary
    assert "early r_top/CLK" in summary
    assert "shared to u_clk/Y" in summary
    assert "(flow extraction)" in summary


def test_budget_below_the_skew_fails(tmp_path):
    code, summary = skew(tmp_path, layout(tmp_path), budget=0.01)
    assert code != 0
    for corner in CORNERS:
        assert "clock skew %s FAIL: skew over the budget of 0.0 ps" % corner in summary
    assert "budget 0.0 ps, FAIL" in summary


def test_group_without_registers_fails(tmp_path):
    code, summary = skew(tmp_path, layout(tmp_path), groups="clk {u_a u_b u_c flat_top}")
    assert code != 0
    assert "problem: func clk: no register of u_c" in summary


def test_missing_clock_fails(tmp_path):
    code, summary = skew(tmp_path, layout(tmp_path), groups=GROUPS + " reg_clk {flat_top}")
    assert code != 0
    assert "problem: shift: no clock reg_clk" in summary


def test_missing_parasitics_fail(tmp_path):
    build = layout(tmp_path)
    os.remove(build / "flat_block" / "eco.spef")
    code, summary = skew(tmp_path, build)
    assert code != 0
    assert "missing %s" % (build / "flat_block" / "eco.spef") in summary


def test_unclocked_register_fails(tmp_path):
    build = layout(tmp_path)
    netlist = build / "flat_block" / "eco.v"
    text = netlist.read_text().replace("wire n_q;", "wire n_q;\n  wire n_stop;")
    netlist.write_text(text.replace("r_b (.CLK(clk)", "r_b (.CLK(n_stop)"))
    code, summary = skew(tmp_path, build)
    assert code != 0
    assert "problem: func: no clock reaches u_a/r_b/CLK" in summary
