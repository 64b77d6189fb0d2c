import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def test_unreset_completion_valid_fails(tmp_path):
    result = subprocess.run(
        ["make", "--no-print-directory", "xcheck",
         "XCHECK_FILES=tests/cases/xcheck_unreset_top.sv", "XCHECK_DIR=%s" % tmp_path],
        cwd=ROOT, capture_output=True, text=True)
    assert result.returncode != 0, result.stdout
    assert "cpl_valid is unknown" in result.stdout
    assert "XCHECK FAIL" in result.stdout
