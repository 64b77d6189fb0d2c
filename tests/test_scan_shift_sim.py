import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBERTY = [
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
]


@pytest.fixture(scope="module")
def models(tmp_path_factory):
    path = tmp_path_factory.mktemp("models") / "cells.v"
    command = [sys.executable, os.path.join(ROOT, "scripts", "liberty_models.py"), "-o", str(path),
               "--netlist", os.path.join(CASES, "scan_chain_good.v"),
               "--netlist", os.path.join(CASES, "scan_chain_top.v")]
    for name in LIBERTY:
        command += ["--lib", os.path.join(LIBRARY, name)]
    subprocess.run(command, check=True, capture_output=True)
    return path


def shift(case, models, out):
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "scan_shift_sim.py"), "scan_case",
         "--netlist", os.path.join(CASES, "scan_chain_%s.v" % case),
         "--chains", os.path.join(CASES, "scan_chain.chains"),
         "--model", str(models), "--reset", "rst_n", "--out", str(out), "--threads", "1"],
        capture_output=True, text=True)


def test_chains_through_clock_gate_and_buffer_pass(models, tmp_path):
    result = shift("good", models, tmp_path)
    assert result.returncode == 0, result.stdout
    assert "scan_out[0]: 3 flops, pattern out after 3 cycles, inverted" in result.stdout
    assert "scan_out[1]: 2 flops, pattern out after 2 cycles" in result.stdout


def test_skipped_flop_fails(models, tmp_path):
    result = shift("skip", models, tmp_path)
    assert result.returncode == 1, result.stdout
    assert "scan_out[0]: the pattern comes out after 2 cycles, not after 3 inverted" in result.stdout


def test_chain_report_with_wrong_total_fails(models, tmp_path):
    chains = tmp_path / "short.chains"
    chains.write_text("clk scan_in[0] scan_out[0] 3\n")
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "scan_shift_sim.py"), "scan_case",
         "--netlist", os.path.join(CASES, "scan_chain_good.v"), "--chains", str(chains),
         "--model", str(models), "--out", str(tmp_path / "run")],
        capture_output=True, text=True)
    assert result.returncode == 1, result.stdout
    assert "the netlist holds 5 scan flops, the chains 3" in result.stdout


def shift_level(case, models, out):
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "scan_shift_sim.py"), "scan_top",
         "--netlist", os.path.join(CASES, "scan_chain_%s.v" % case),
         "--netlist", os.path.join(CASES, "scan_chain_good.v"),
         "--chains", os.path.join(CASES, "scan_chain_top.chains"),
         "--partition", "scan_case=" + os.path.join(CASES, "scan_chain.chains"),
         "--model", str(models), "--reset", "rst_n", "--out", str(out), "--threads", "1"],
        capture_output=True, text=True)


def test_partition_chains_shift_from_the_level_ports(models, tmp_path):
    result = shift_level("top", models, tmp_path)
    assert result.returncode == 0, result.stdout
    assert "scan_out[2]: 2 flops, pattern out after 2 cycles" in result.stdout
    assert "scan_out[0] (u_part scan_out[0]): 3 flops, pattern out after 3 cycles, inverted" in result.stdout
    assert "scan_out[1] (u_part scan_out[1]): 2 flops, pattern out after 2 cycles, inverted" in result.stdout
    assert "scan_top: 3 chains, 7 flops" in result.stdout


def test_cut_level_chain_fails(models, tmp_path):
    result = shift_level("top_cut", models, tmp_path)
    assert result.returncode == 1, result.stdout
    assert "scan_out[2]: the pattern never comes out of the chain of 2 flops" in result.stdout
    assert "scan_out[0] (u_part scan_out[0]): 3 flops, pattern out after 3 cycles, inverted" in result.stdout


def test_partition_without_instance_fails(models, tmp_path):
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "scan_shift_sim.py"), "scan_case",
         "--netlist", os.path.join(CASES, "scan_chain_good.v"),
         "--netlist", os.path.join(CASES, "scan_chain_top.v"),
         "--chains", os.path.join(CASES, "scan_chain.chains"),
         "--partition", "scan_top=" + os.path.join(CASES, "scan_chain_top.chains"),
         "--model", str(models), "--out", str(tmp_path)],
        capture_output=True, text=True)
    assert result.returncode == 1, result.stdout
    assert "the level holds no instance of scan_top" in result.stdout
