import os
import re
import shutil
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "flat")
LEVELS = ("flat_block", "flat_top")
CORNERS = ("SS", "FF")
GROUPS = "clk {u_a u_b flat_top}"


def layout(tmp_path, top="flat_top"):
    build = tmp_path / "build"
    for level, source in zip(LEVELS, ("flat_block", top)):
        folder = build / level
        folder.mkdir(parents=True)
        shutil.copy(os.path.join(CASE, source + ".v"), folder / "eco.v")
        shutil.copy(os.path.join(CASE, source + ".spef"), folder / "eco.spef")
        (folder / "eco.def").write_text("DESIGN %s ;\n" % level)
    return build


def skew(tmp_path, build, groups=GROUPS, budget=100, corners=CORNERS, constraints=CASE):
    out = tmp_path / "skew"
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "clock-skew", "FLAT_TOP=flat_top",
         "FLAT_PARTITIONS=flat_block {u_a u_b}", "FLAT_BUILD=%s" % build, "FLAT_CONSTRAINTS=%s" % constraints,
         "SKEW_CORNERS=%s" % " ".join(corners), "SKEW_CLOCKS=%s" % groups, "SKEW_BUDGET=%s" % budget,
         "SKEW_OUT=%s" % out],
        cwd=ROOT, capture_output=True, text=True)
    summary = out / "summary.txt"
    return result.returncode, summary.read_text() if summary.exists() else result.stdout + result.stderr


def corner_text(summary, corner):
    found = re.search(r"^corner %s\n(.*?)(?=^corner |\Z)" % corner, summary, re.M | re.S)
    assert found, summary
    return found.group(1)


def figure(text, mode, label):
    found = re.search(r"^  clk     %-6s %s (-?\d+\.\d) ps, budget \S+ ps, (PASS|FAIL)" % (mode, label), text, re.M)
    assert found, text
    return float(found.group(1)), found.group(2)


def pair(mode, first, second):
    return "clk     %-6s pair %-12s %-12s" % (mode, first, second)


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
    for mode in ("func", "shift"):
        assert pair(mode, "u_a", "u_b") + " paths u_a to u_b, skew" in summary
        assert pair(mode, "u_b", "flat_top") + " paths u_b to flat_top, skew" in summary
        assert pair(mode, "u_a", "flat_top") + " no path" in summary
        for corner in CORNERS:
            assert figure(corner_text(summary, corner), mode, "skew between groups with paths")[1] == "PASS"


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


# the uneven tree puts u_a two buffers behind u_b and u_b one behind r_top,
# so the pair without a path (u_a, flat_top) carries the largest skew
def test_worst_skew_on_a_pair_without_path_fails_the_corner(tmp_path):
    code, summary = skew(tmp_path, layout(tmp_path, "flat_top_uneven"))
    assert code != 0
    slow = corner_text(summary, "SS")
    for mode in ("func", "shift"):
        assert pair(mode, "u_a", "flat_top") + " no path" in slow
        assert pair(mode, "u_a", "u_b") + " paths u_a to u_b" in slow
        assert pair(mode, "u_b", "flat_top") + " paths u_b to flat_top" in slow
        every, every_verdict = figure(slow, mode, "skew")
        linked, linked_verdict = figure(slow, mode, "skew between groups with paths")
        assert every > 100 > linked
        assert (every_verdict, linked_verdict) == ("FAIL", "PASS")
        assert re.search(r"skew %.1f ps, budget 100.0 ps, FAIL: late u_a/\S+, early r_top/CLK" % every, slow)
        assert re.search(r"with paths %.1f ps, budget 100.0 ps, PASS: late u_a/\S+, early u_b/" % linked, slow)
    assert "clock skew SS FAIL: skew over the budget of 100.0 ps on all pairs, within it between groups with paths" in slow
    assert "clock skew FF PASS" in corner_text(summary, "FF")


def test_pair_with_paths_over_the_budget_fails(tmp_path):
    code, summary = skew(tmp_path, layout(tmp_path, "flat_top_uneven"), budget=60, corners=("SS",))
    assert code != 0
    for mode in ("func", "shift"):
        assert re.search(re.escape(pair(mode, "u_a", "u_b")) + r" paths u_a to u_b, skew \S+ ps, budget 60.0 ps, FAIL", summary)
        assert re.search(re.escape(pair(mode, "u_b", "flat_top")) + r" paths u_b to flat_top, skew \S+ ps, budget 60.0 ps, PASS", summary)
        linked, verdict = figure(summary, mode, "skew between groups with paths")
        assert linked > 60 and verdict == "FAIL"
    assert "clock skew SS FAIL: skew over the budget of 60.0 ps between groups with paths" in summary


# a false path between u_a and u_b leaves that pair without a constrained path
def test_false_path_takes_a_pair_out(tmp_path):
    constraints = tmp_path / "constraints"
    constraints.mkdir()
    for mode in ("func", "shift"):
        text = open(os.path.join(CASE, "flat_top.%s.sdc" % mode)).read()
        text += "\nset_false_path -from [get_cells u_a/*] -to [get_cells u_b/*]\n"
        (constraints / ("flat_top.%s.sdc" % mode)).write_text(text)
    code, summary = skew(tmp_path, layout(tmp_path, "flat_top_uneven"), budget=60, corners=("SS",),
                         constraints=constraints)
    assert code != 0
    for mode in ("func", "shift"):
        assert pair(mode, "u_a", "u_b") + " no path" in summary
        assert pair(mode, "u_b", "flat_top") + " paths u_b to flat_top" in summary
        linked, verdict = figure(summary, mode, "skew between groups with paths")
        assert linked < 60 and verdict == "PASS"
    assert "clock skew SS FAIL: skew over the budget of 60.0 ps on all pairs, within it between groups with paths" in summary
