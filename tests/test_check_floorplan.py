import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def check(case):
    design = os.path.join(CASES, "floorplan_%s.def" % case)
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "case",
         "--def", design, "--floorplan", design,
         "--setup", os.path.join(CASES, "floorplan_case.setup.tcl")],
        cwd=ROOT, capture_output=True, text=True)


class CheckFloorplan(unittest.TestCase):
    def test_good_floorplan_passes(self):
        result = check("good")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("case: PASS", result.stdout)

    def test_flipped_macro_and_misplaced_port_fail(self):
        result = check("bad")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("macro u_macro stands S, not N or FN", result.stdout)
        self.assertIn("port in_data[1] lies off the west edge", result.stdout)

    def test_missing_design_fails(self):
        result = subprocess.run(
            [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "case",
             "--def", os.path.join(CASES, "absent.def")],
            cwd=ROOT, capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("could not run", result.stdout)


if __name__ == "__main__":
    unittest.main()
