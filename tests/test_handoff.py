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
