import hashlib
import json
import os
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "top_ir")
BLOCK = "ir_block"


@pytest.fixture(scope="module")
def layout(tmp_path_factory):
    folder = tmp_path_factory.mktemp("layout")
    placed = folder / "ir_top.def"
    env = dict(os.environ, TOP_IR_CASE_DEF=str(placed))
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(CASE, "layout.tcl")],
                            cwd=ROOT, env=env, capture_output=True, text=True)
    assert result.returncode == 0 and placed.exists(), result.stdout[-3000:] + result.stderr[-3000:]
    return placed


def partition_run(tmp_path, power_mw, same_layout=True):
    views = tmp_path / "build" / BLOCK / "views"
    views.mkdir(parents=True)
    shutil.copy(os.path.join(CASE, BLOCK + ".lef"), views)
    shutil.copy(os.path.join(CASE, BLOCK + "_TT.lib"), views)
    layout = tmp_path / "build" / BLOCK / "eco.def"
    layout.write_text("DESIGN %s ;\n" % BLOCK)
    digest = hashlib.sha256(layout.read_bytes()).hexdigest() if same_layout else "0" * 64
    report = tmp_path / "run" / "report.json"
    report.parent.mkdir()
    report.write_text(json.dumps({
        "name": BLOCK,
        "figures": {"power_mw": power_mw, "ir_drop_pct": 0.4},
        "checks": {"power": {"status": "pass"}, "ir": {"status": "pass"}},
        "inputs": {"build/%s/eco.def" % BLOCK: digest},
    }, indent=1))
    return report


def top_ir(tmp_path, placed, report):
    out = tmp_path / "out"
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "top-ir", "TOP_IR_DESIGN=ir_top", "TOP_IR_DEF=%s" % placed,
         "TOP_IR_SDC=%s" % os.path.join(CASE, "ir_top.sdc"), "TOP_IR_BUILD=%s" % (tmp_path / "build"),
         "TOP_IR_RUNS=%s %s" % (BLOCK, report), "TOP_IR_OUT=%s" % out],
        cwd=ROOT, capture_output=True, text=True)
    summary = out / "summary.txt"
    return result.returncode, summary.read_text() if summary.exists() else result.stdout + result.stderr


def test_partitions_at_their_power_pass(tmp_path, layout):
    code, summary = top_ir(tmp_path, layout, partition_run(tmp_path, 2.0))
    assert code == 0, summary
    assert "VDD: worst drop" in summary and "VSS: worst drop" in summary
    assert "top grid drop PASS" in summary
    assert "ir_block          2.00 mW" in summary
    assert "(same layout)" in summary
    assert "power: 4.00 mW" in summary
    assert "M8 0.01 kohm/um, M9 0.01 kohm/um" in summary
    assert "u_north" in summary and "u_south" in summary


def test_ten_times_the_power_fails(tmp_path, layout):
    code, summary = top_ir(tmp_path, layout, partition_run(tmp_path, 20.0, same_layout=False))
    assert code != 0
    assert "(an earlier layout)" in summary
    assert ": FAIL" in summary
    assert "top grid drop FAIL" in summary


def test_grid_without_m7_straps_fails(tmp_path, layout):
    placed = tmp_path / "no_m7.def"
    lines = layout.read_text().splitlines()
    placed.write_text("\n".join(line for line in lines if not line.strip().startswith("NEW M7 ")) + "\n")
    code, summary = top_ir(tmp_path, placed, partition_run(tmp_path, 2.0))
    assert code != 0
    assert "VDD: not analysed: FAIL" in summary
    assert "top grid drop FAIL" in summary


def test_missing_sign_off_run_fails(tmp_path, layout):
    partition_run(tmp_path, 2.0)
    code, summary = top_ir(tmp_path, layout, tmp_path / "none" / "report.json")
    assert code != 0
    assert "missing" in summary
    assert "top grid drop FAIL" in summary
