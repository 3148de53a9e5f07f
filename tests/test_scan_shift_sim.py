# ----------------------------------------------------------------------------
# test_scan_shift_sim.py    Scan shift simulation on good and broken chains
# ----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "scan_shift_sim.py"
CASES = ROOT / "tests" / "cases"
SLICE = CASES / "gates_prec_slice.v"
TOP = CASES / "gates_prec_top.v"


def simulate(tmp_path, level, slice_netlist=SLICE, top_netlist=TOP):
    result = subprocess.run([sys.executable, SCRIPT, level, "--slice", slice_netlist, "--top", top_netlist,
                             "--out", tmp_path / "work", "--threads", "2"],
                            cwd=ROOT, capture_output=True, text=True, timeout=900)
    verdicts = {}
    for line in result.stdout.splitlines():
        if line[:4] in ("PASS", "FAIL"):
            verdicts[line[6:16].strip()] = line[:4]
    return result, verdicts


def damaged(tmp_path, old, new):
    text = SLICE.read_text()
    assert text.count(old) == 1, old
    copy = tmp_path / "prec_slice.v"
    copy.write_text(text.replace(old, new))
    return copy


# ============================================================================
# Good netlists
# ============================================================================

def test_slice_chains_shift(tmp_path):
    result, verdicts = simulate(tmp_path, "prec_slice")
    assert result.returncode == 0, result.stdout + result.stderr
    assert verdicts == {"chain 0": "PASS", "chain 1": "PASS", "flops": "PASS"}, result.stdout
    assert "3 flops, true at scan_out" in result.stdout
    assert "3 flops, inverted at scan_out" in result.stdout


def test_top_chains_pass_through_slices(tmp_path):
    result, verdicts = simulate(tmp_path, "prec_top")
    assert result.returncode == 0, result.stdout + result.stderr
    assert [verdicts[f"chain {index}"] for index in range(6)] == ["PASS"] * 6, result.stdout
    assert "through u_slice_1" in result.stdout
    assert "17 of 17 scan flops" in result.stdout


# ============================================================================
# Broken chains
# ============================================================================

def test_cut_scan_input_fails(tmp_path):
    broken = damaged(tmp_path, ".SI(data_0_1_inverted)", ".SI()")
    result, verdicts = simulate(tmp_path, "prec_top", slice_netlist=broken)
    assert result.returncode != 0
    assert verdicts["chain 0"] == "FAIL" and verdicts["chain 2"] == "FAIL", result.stdout
    assert "SI of u_slice_0/data_0_2_reg is not connected" in result.stdout
    assert verdicts["chain 1"] == "PASS", result.stdout


def test_flop_out_of_shift_fails_in_simulation(tmp_path):
    text = SLICE.read_text()
    start = text.index("data_1_1_reg")
    broken = tmp_path / "prec_slice.v"
    broken.write_text(text[:start] + text[start:].replace(".SE(scan_en)", ".SE(1'b0)", 1))
    result, verdicts = simulate(tmp_path, "prec_slice", slice_netlist=broken)
    assert result.returncode != 0
    assert verdicts["chain 1"] == "FAIL", result.stdout
    assert "wrong from shift cycle" in result.stdout
    assert verdicts["chain 0"] == "PASS", result.stdout


def test_missing_netlist_fails(tmp_path):
    result, verdicts = simulate(tmp_path, "prec_top", top_netlist=tmp_path / "missing.v")
    assert result.returncode != 0
    assert verdicts == {"run": "FAIL"}, result.stdout
    assert "no netlist" in result.stdout
