import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def check(case):
    folder = os.path.join(CASES, "targets_%s" % case)
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_targets.py"), "--build", folder,
         "--partition", "sou_slice=2", "--lef", os.path.join(folder, "sou_slice", "sou_slice.lef")],
        cwd=ROOT, capture_output=True, text=True)


def test_targets_met_pass():
    result = check("good")
    assert result.returncode == 0, result.stdout
    assert "block slvt_pct 12.5" in result.stdout
    assert "sou_top widest_channel_um 10.80" in result.stdout
    assert "sou_slice spare_cells 1" in result.stdout
    assert "sou_top spare_share_pct 50.0" in result.stdout


def test_wide_channel_slvt_and_small_start_fail():
    result = check("bad")
    assert result.returncode == 1, result.stdout
    assert "sou_top: a channel of 14.00 um between u_slice0 and u_slice1" in result.stdout
    assert "sou_slice: starting utilization 28.8%, not 53%" in result.stdout
    assert "sou_slice: SLVT is 50.0% of 6 cells, above 25%" in result.stdout
    assert "block: SLVT is 46.2% of 13 cells, above 25%" in result.stdout
    assert "sou_slice: no spare cell" in result.stdout


def test_slvt_over_its_share_at_one_level_fails(tmp_path):
    build = tmp_path / "build"
    shutil.copytree(os.path.join(CASES, "targets_good"), build)
    top = build / "sou_top" / "place.def"
    top.write_text(top.read_text().replace("u_merge INVx1_ASAP7_75t_R", "u_merge INVx1_ASAP7_75t_SL"))
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_targets.py"), "--build", str(build),
         "--partition", "sou_slice=2", "--lef", str(build / "sou_slice" / "sou_slice.lef")],
        cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1, result.stdout
    assert "block slvt_pct 18.8" in result.stdout
    assert "sou_top: SLVT is 50.0% of 2 cells, above 25%" in result.stdout
    assert "block: SLVT" not in result.stdout


def test_missing_level_fails():
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_targets.py"), "--build",
         os.path.join(CASES, "absent")],
        cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1, result.stdout
    assert "could not run" in result.stdout
