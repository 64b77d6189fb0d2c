import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def check(case, setup="floorplan_case.setup.tcl", design=None):
    design = design or os.path.join(CASES, "floorplan_%s.def" % case)
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "case",
         "--def", design, "--floorplan", design,
         "--setup", os.path.join(CASES, setup)],
        cwd=ROOT, capture_output=True, text=True)


# a top in a variant's build folder, which reads its partition's abstract from
# the same variant's folder
def check_top(design):
    build = os.path.join(CASES, "floorplan_top")
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "case_top-compact",
         "--build", build, "--def", design,
         "--floorplan", os.path.join(build, "case_top-compact", "place.def"),
         "--setup", os.path.join(CASES, "floorplan_top-compact.setup.tcl")],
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

    def test_variant_setup_takes_its_level_settings(self):
        result = check("good", "floorplan_case-compact.setup.tcl")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("case: PASS", result.stdout)

    def test_variant_with_pins_on_the_wrong_edge_fails(self):
        result = check("good", "floorplan_case-bad.setup.tcl")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("port clk lies off the west edge", result.stdout)
        self.assertIn("port in_data[0] lies off the south edge", result.stdout)
        self.assertIn("starting utilization is set to 0.450, not 0.53", result.stdout)

    def check_with_slvt_flop(self, setup):
        with tempfile.TemporaryDirectory() as folder:
            design = os.path.join(folder, "floorplan_slvt.def")
            with open(design, "w") as out:
                out.write(open(os.path.join(CASES, "floorplan_good.def")).read()
                          .replace("r1 SDFHx1_ASAP7_75t_R", "r1 SDFHx1_ASAP7_75t_SL"))
            return check("slvt", setup, design)

    def test_speed_setup_allows_slvt(self):
        result = self.check_with_slvt_flop("floorplan_case-speed.setup.tcl")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("case slvt_cells 1", result.stdout)
        self.assertIn("case: PASS", result.stdout)

    def test_slvt_where_the_setup_allows_none_fails(self):
        result = self.check_with_slvt_flop("floorplan_case-compact.setup.tcl")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("1 cells are SLVT, which the setup does not allow", result.stdout)

    def test_variant_of_a_missing_setup_fails(self):
        result = check("good", "floorplan_case-lost.setup.tcl")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("could not run: missing tests/cases/floorplan_absent.setup.tcl", result.stdout)

    def test_top_passes(self):
        result = check_top(os.path.join(CASES, "floorplan_top", "case_top-compact", "place.def"))
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("case_top-compact widest_channel_um 6.0", result.stdout)
        self.assertIn("case_top-compact: PASS", result.stdout)

    def test_top_with_turned_partition_wide_channel_and_stray_flop_fails(self):
        result = check_top(os.path.join(CASES, "floorplan_top_bad.def"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("a channel of 14.00 um between partitions", result.stdout)
        self.assertIn("macro u_part1 stands S, not N or FS", result.stdout)
        self.assertIn("chain scan_in[2] holds u_bridge.r1, which matches none of its patterns", result.stdout)

    def test_missing_design_fails(self):
        result = subprocess.run(
            [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "case",
             "--def", os.path.join(CASES, "absent.def")],
            cwd=ROOT, capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("could not run", result.stdout)


if __name__ == "__main__":
    unittest.main()
