# ----------------------------------------------------------------------------
# test_four_state_sim.py    Four-state reset check on good and cut resets
# ----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "four_state_sim.py"
CASES = ROOT / "tests" / "cases"
SLICE = CASES / "gates_prec_slice.v"
TOP = CASES / "gates_prec_top.v"
OUTPUTS = ["in_ready", "ifft_req_ready", "ifft_valid", "ahb_hreadyout", "ahb_hresp"]


def simulate(tmp_path, top_netlist=TOP):
    result = subprocess.run([sys.executable, SCRIPT, "--slice", SLICE, "--top", top_netlist,
                             "--out", tmp_path / "work", "--cycles", "50"],
                            cwd=ROOT, capture_output=True, text=True, timeout=900)
    verdicts = {}
    for line in result.stdout.splitlines():
        if line[:4] in ("PASS", "FAIL"):
            verdicts[line[6:22].strip()] = line[:4]
    return result, verdicts


def test_control_outputs_known_after_reset(tmp_path):
    result, verdicts = simulate(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert verdicts == {output: "PASS" for output in OUTPUTS}, result.stdout


def test_cut_reset_leaves_output_unknown(tmp_path):
    text = TOP.read_text()
    old = "ifft_valid_and (.A(core_rst_n)"
    assert text.count(old) == 1
    broken = tmp_path / "prec_top.v"
    broken.write_text(text.replace(old, "ifft_valid_and (.A(1'b1)"))
    result, verdicts = simulate(tmp_path, broken)
    assert result.returncode != 0
    assert verdicts["ifft_valid"] == "FAIL", result.stdout
    assert "unknown in 50 of 50 cycles" in result.stdout
    assert verdicts["in_ready"] == "PASS", result.stdout


def test_fabric_reset_cut_fails(tmp_path):
    text = TOP.read_text()
    old = "ahb_hresp_and (.A(ahb_hresetn)"
    broken = tmp_path / "prec_top.v"
    broken.write_text(text.replace(old, "ahb_hresp_and (.A(1'b1)"))
    result, verdicts = simulate(tmp_path, broken)
    assert result.returncode != 0
    assert verdicts["ahb_hresp"] == "FAIL", result.stdout


def test_missing_output_port_fails(tmp_path):
    broken = tmp_path / "prec_top.v"
    broken.write_text(TOP.read_text().replace("    ahb_hresp);", "    ahb_hresp_renamed);")
                      .replace(" output ahb_hresp;", " output ahb_hresp_renamed;")
                      .replace(".Y(ahb_hresp));", ".Y(ahb_hresp_renamed));"))
    result, verdicts = simulate(tmp_path, broken)
    assert result.returncode != 0
    assert verdicts == {"run": "FAIL"}, result.stdout
    assert "no port ahb_hresp" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result, verdicts = simulate(tmp_path, tmp_path / "missing.v")
    assert result.returncode != 0
    assert "no netlist" in result.stdout
