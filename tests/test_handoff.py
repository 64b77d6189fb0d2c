import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "handoff")
DEF = os.path.join(CASE, "case_block.def")
SDC = os.path.join(CASE, "case_block.func.sdc")


def run(script, *arguments):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *arguments],
                          capture_output=True, text=True, cwd=ROOT)


def table(path):
    rows = [line.split() for line in open(path) if not line.startswith("#")]
    return rows[1:]


def test_pins_by_edge_from_low_end(tmp_path):
    out = tmp_path / "pins.txt"
    result = run("pin_order.py", DEF, "-o", str(out))
    assert result.returncode == 0, result.stderr
    rows = table(out)
    assert [(row[0], row[2]) for row in rows] == [
        ("data_in[0]", "west"), ("data_in[1]", "west"), ("data_in[2]", "west"),
        ("ready", "north"), ("data_out[0]", "east"),
        ("test_mode", "south"), ("clk", "south"),
        ("VDD", "area"), ("VDD", "area")]


def test_pin_orientation_and_layer(tmp_path):
    out = tmp_path / "pins.txt"
    run("pin_order.py", DEF, "-o", str(out))
    rows = {row[0]: row for row in table(out)}
    assert rows["data_out[0]"][3:] == ["M4", "19.958", "4.000"]
    assert rows["test_mode"][3] == "M5"


def test_pin_off_every_edge_fails(tmp_path):
    moved = tmp_path / "moved.def"
    moved.write_text(open(DEF).read().replace("FIXED ( 5000 9958 ) N", "FIXED ( 5000 5000 ) N"))
    result = run("pin_order.py", str(moved), "-o", str(tmp_path / "pins.txt"))
    assert result.returncode != 0
    assert "ready" in result.stderr


def test_unplaced_pin_fails(tmp_path):
    unplaced = tmp_path / "unplaced.def"
    unplaced.write_text(open(DEF).read().replace("+ FIXED ( 5000 9958 ) N", ""))
    result = run("pin_order.py", str(unplaced), "-o", str(tmp_path / "pins.txt"))
    assert result.returncode != 0
    assert "not placed" in result.stderr


def test_budgets_by_port(tmp_path):
    out = tmp_path / "budgets.txt"
    result = run("port_budgets.py", DEF, "--sdc", SDC, "-o", str(out))
    assert result.returncode == 0, result.stderr
    text = open(out).read()
    rows = {row[1]: row for row in table(out)}
    assert rows["data_in[0]"][2:8] == ["input", "clk", "1000", "600", "0", "370"]
    assert rows["data_in[2]"][5] == "500"
    assert rows["ready"][2:8] == ["output", "clk", "1000", "700", "0", "270"]
    assert "max delay 800; no hold check" in text
    assert "held at 0 by case analysis" in text


def test_budgets_through_a_variant_link(tmp_path):
    folder = tmp_path / "constraints"
    folder.mkdir()
    (folder / "case_block.func.sdc").symlink_to(SDC)
    out = tmp_path / "budgets.txt"
    result = run("port_budgets.py", DEF, "--sdc", str(folder / "case_block.func.sdc"), "-o", str(out))
    assert result.returncode == 0, result.stderr
    assert open(out).readline().startswith("# port budgets of case_block from tests/cases/handoff/case_block.func.sdc,")
    assert table(out)[1][2:8] == ["input", "clk", "1000", "600", "0", "370"]


def test_budget_bits_grouped(tmp_path):
    sdc = tmp_path / "case_block.func.sdc"
    sdc.write_text(open(SDC).read().replace("set_input_delay {*}$core -max 500 [get_ports {data_in[2]}]\n", "")
                   .replace("set_max_delay 800 -ignore_clock_latency -from [get_ports {data_in[1]}]\n", "")
                   .replace("set_false_path -hold -from [get_ports {data_in[1]}]\n", ""))
    out = tmp_path / "budgets.txt"
    result = run("port_budgets.py", DEF, "--sdc", str(sdc), "-o", str(out))
    assert result.returncode == 0, result.stderr
    assert "data_in[2:0]" in [row[1] for row in table(out)]


def test_budget_pattern_matching_nothing_fails(tmp_path):
    sdc = tmp_path / "case_block.func.sdc"
    sdc.write_text(open(SDC).read().replace("{data_out* ready}", "{data_out* ready valid}"))
    result = run("port_budgets.py", DEF, "--sdc", str(sdc), "-o", str(tmp_path / "budgets.txt"))
    assert result.returncode != 0
    assert "valid" in result.stderr


# read-back of the hand-off views

LEF = os.path.join(CASE, "case_block.lef")
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)
TECHNOLOGY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyt")
PIN_LAYERS = {"M4": 40, "M5": 50, "M6": 60}


def hand_off(folder, width=20.0, unlabelled=(), sdc=None):
    """A one-level hand-off folder of case_block, with a GDS drawn from its LEF."""
    import klayout.db as db

    level = folder / "case_block"
    level.mkdir(parents=True)
    for name in ["case_block.lef", "case_block.v", "case_block_SS.lib", "case_block_TT.lib", "case_block_FF.lib"]:
        (level / name).write_text(open(os.path.join(CASE, name)).read())
    for corner in ["SS", "TT", "FF"]:
        (level / ("case_block_%s.func.sdc" % corner)).write_text(
            sdc or open(os.path.join(CASE, "case_block.handoff.sdc")).read())

    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("case_block")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, width, 10))
    pin = None
    for line in open(LEF):
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["LAYER"] and pin:
            layer = PIN_LAYERS[words[1]]
        elif words[:1] == ["RECT"] and pin:
            box = db.DBox(*[float(value) for value in words[1:5]])
            top.shapes(layout.layer(layer, 251)).insert(box)
            if pin not in unlabelled:
                top.shapes(layout.layer(layer, 2)).insert(db.DText(pin, box.center().x, box.center().y))
        elif words[:1] == ["OBS"]:
            pin = None
    layout.write(str(level / "case_block.gds"))
    return folder


def signed_run(folder, pin="r_ready/CLK"):
    """A sign-off run folder with the constraints as its sessions read them, a corner each."""
    for corner in ["SS", "TT", "FF"]:
        session = folder / "timing" / "func" / corner
        session.mkdir(parents=True)
        (session / "effective.sdc").write_text(
            "set_input_delay 600 -clock [get_clocks {clk}] -max -reference_pin [get_pins {%s}] [get_ports {data_in[0]}]\n"
            % pin)
    return folder


def read_back(folder, out, signed=None):
    signed = signed or signed_run(folder.parent / "run")
    return subprocess.run([PYTHON, os.path.join(ROOT, "scripts", "handoff_readback.py"), "level",
                           "--level", "case_block", "--folder", str(folder), "--def", DEF, "--signed", str(signed),
                           "--technology", TECHNOLOGY, "--signal-top", "6", "--obstruction-top", "6",
                           "--supply-layer", "M6", "--mode", "func", "-o", str(out)],
                          capture_output=True, text=True, cwd=ROOT)


def test_readback_passes(tmp_path):
    result = read_back(hand_off(tmp_path / "handoff"), tmp_path / "result.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  gds pins: all 7 LEF pins" in result.stdout


def test_readback_gds_size_differs_from_lef(tmp_path):
    result = read_back(hand_off(tmp_path / "handoff", width=20.5), tmp_path / "result.txt")
    assert result.returncode != 0
    assert "FAIL  gds size" in open(tmp_path / "result.txt").read()


def test_readback_pin_without_label(tmp_path):
    result = read_back(hand_off(tmp_path / "handoff", unlabelled=("ready",)), tmp_path / "result.txt")
    assert result.returncode != 0
    assert "FAIL  gds pins: 1 of 7" in result.stdout and "ready" in result.stdout


def test_readback_unresolved_helper(tmp_path):
    sdc = open(os.path.join(CASE, "case_block.func.sdc")).read()
    result = read_back(hand_off(tmp_path / "handoff", sdc=sdc), tmp_path / "result.txt")
    assert result.returncode != 0
    assert "FAIL  sdc func SS: unresolved: source /opt/signoff/sdc.tcl | set core [at_mean_arrival clk]" in result.stdout


def test_readback_reference_pin_not_signoffs(tmp_path):
    signed = signed_run(tmp_path / "other_run", pin="r_data/CLK")
    result = read_back(hand_off(tmp_path / "handoff"), tmp_path / "result.txt", signed=signed)
    assert result.returncode != 0
    assert "FAIL  sdc func SS: reference pins clk r_ready/CLK, sign-off's clk r_data/CLK" in result.stdout


def test_readback_fast_view_with_slow_launch(tmp_path):
    folder = hand_off(tmp_path / "handoff")
    fast = folder / "case_block" / "case_block_FF.lib"
    fast.write_text(fast.read_text().replace('values("30")', 'values("60")'))
    result = read_back(folder, tmp_path / "result.txt")
    assert result.returncode != 0
    assert "FAIL  liberty corners" in result.stdout


def test_signoff_run_on_other_layout(tmp_path):
    run = tmp_path / "run"
    run.mkdir()
    (run / "report.json").write_text('{"name": "case_block", "verdict": "PASS", "inputs": {"build/case_block/eco.def": "%s"}}'
                                     % ("0" * 64))
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "handoff_readback.py"), "signed",
                             "--run", str(run), "--input", "build/case_block/eco.def=" + DEF, "-o", str(tmp_path / "out.txt")],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode != 0
    assert "differs from the file that the run read" in result.stdout
    assert "layout/final.v is missing" in result.stdout


def signed_check(tmp_path, verdict):
    """The sign-off input check on a run that read case_block.def and left its netlist and extraction."""
    import hashlib
    import json

    run = tmp_path / "run"
    (run / "layout").mkdir(parents=True)
    (run / "parasitics").mkdir()
    (run / "layout" / "final.v").write_text("module case_block ();\nendmodule\n")
    for corner in ["SS", "TT", "FF"]:
        (run / "parasitics" / ("%s.spef" % corner)).write_text("*SPEF\n")
    report = {"name": "case_block", "inputs": {"build/case_block/eco.def": hashlib.sha256(open(DEF, "rb").read()).hexdigest()}}
    if verdict is not None:
        report["verdict"] = verdict
    (run / "report.json").write_text(json.dumps(report))
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "handoff_readback.py"), "signed",
                           "--run", str(run), "--input", "build/case_block/eco.def=" + DEF, "-o", str(tmp_path / "out.txt")],
                          capture_output=True, text=True, cwd=ROOT)


def test_signoff_run_that_passed(tmp_path):
    result = signed_check(tmp_path, "PASS")
    assert result.returncode == 0, result.stdout
    assert "PASS  sign-off verdict: case_block PASS" in result.stdout


def test_signoff_run_that_failed(tmp_path):
    result = signed_check(tmp_path, "FAIL")
    assert result.returncode != 0, result.stdout
    assert "FAIL  sign-off verdict: case_block FAIL" in open(tmp_path / "out.txt").read()


def manifest_after(tmp_path, verdict):
    """The manifest of a one-level hand-off whose read-backs pass but for the sign-off input check."""
    work = tmp_path / "work"
    work.mkdir()
    signed_check(tmp_path, verdict)
    (work / "case_block.signed.txt").write_text((tmp_path / "out.txt").read_text())
    (work / "case_block.views.txt").write_text("PASS  lef: 7 signal pins\n")
    (work / "case_block.timer.views.txt").write_text("PASS lef_pins=9\n")
    folder = tmp_path / "handoff"
    (folder / "case_block").mkdir(parents=True)
    (folder / "case_block" / "case_block.lef").write_text(open(LEF).read())
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "handoff_readback.py"), "manifest",
                           "--folder", str(folder), "--work", str(work), "--signoff", str(tmp_path / "run"),
                           "--level", "case_block", "--expect", "case_block/case_block.lef"],
                          capture_output=True, text=True, cwd=ROOT)


def test_handoff_of_a_passed_level_passes(tmp_path):
    result = manifest_after(tmp_path, "PASS")
    assert result.returncode == 0, result.stdout
    assert "hand-off PASS: 1 files" in result.stdout


def test_handoff_of_a_failed_level_fails(tmp_path):
    result = manifest_after(tmp_path, "FAIL")
    assert result.returncode != 0, result.stdout
    assert "case_block     FAIL  sign-off verdict: case_block FAIL" in result.stdout
    assert "hand-off FAIL: 1 files" in result.stdout


def test_signoff_run_that_is_open_or_has_no_verdict(tmp_path):
    for verdict, shown in [("OPEN", "OPEN"), (None, "no verdict")]:
        folder = tmp_path / shown.replace(" ", "_")
        folder.mkdir()
        result = signed_check(folder, verdict)
        assert result.returncode != 0, result.stdout
        assert "FAIL  sign-off verdict: case_block %s" % shown in result.stdout


def timer(folder, out):
    for corner in ["SS", "TT", "FF"]:
        (folder / "case_block" / ("case_block_%s.spef" % corner)).write_text(
            '*SPEF "ieee 1481-1999"\n*DESIGN "case_block"\n*DATE "0"\n*VENDOR "none"\n*PROGRAM "none"\n'
            '*VERSION "0"\n*DESIGN_FLOW "NAME_SCOPE LOCAL"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n'
            '*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n'
            '*D_NET ready 0.001\n*CONN\n*P ready O\n*I r_ready:QN O\n*CAP\n1 ready 0.001\n*END\n')
    environment = dict(os.environ, HANDOFF_LEVEL="case_block", HANDOFF_FOLDER=str(folder), HANDOFF_PARTITIONS="",
                       HANDOFF_READ="func.SS", HANDOFF_RESULT=str(out))
    return subprocess.run(["openroad", "-threads", "4", "-no_init", "-no_splash", "-exit",
                           os.path.join(ROOT, "scripts", "handoff_timing.tcl")],
                          capture_output=True, text=True, cwd=ROOT, env=environment)


def test_timer_reads_resolved_sdc(tmp_path):
    result = timer(hand_off(tmp_path / "handoff"), tmp_path / "timer.txt")
    assert result.returncode == 0, result.stdout[-2000:]
    assert open(tmp_path / "timer.txt").read().startswith("PASS setup_SS=")


def test_timer_fails_on_helper_call(tmp_path):
    sdc = open(os.path.join(CASE, "case_block.handoff.sdc")).read().replace(
        "[list -clock clk -reference_pin [get_pins {r_ready/CLK}]]", "[at_mean_arrival clk]")
    result = timer(hand_off(tmp_path / "handoff", sdc=sdc), tmp_path / "timer.txt")
    assert result.returncode != 0
    assert 'invalid command name "at_mean_arrival"' in open(tmp_path / "timer.txt").read()
