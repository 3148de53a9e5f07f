# ----------------------------------------------------------------------------
# test_flat_timing.py    Flat timing on a small hierarchy
# ----------------------------------------------------------------------------

import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "flat_timing.py"
CASES = ROOT / "tests" / "cases"
CORNERS = ["SS", "FF", "TT"]


@pytest.fixture
def parasitics(tmp_path):
    folders = {}
    for level in ("prec_slice", "prec_top"):
        folder = tmp_path / level
        folder.mkdir()
        for corner in CORNERS:
            shutil.copy(CASES / f"gates_{level}.spef", folder / f"{corner}.spef")
        folders[level] = folder
    return folders


REFERENCE_LINES = (
    "set_input_delay 0.0 -clock [get_clocks {core_clk}] -min -add_delay "
    "-reference_pin [get_pins {in_ready_reg/CLK}] [get_ports {in_valid}]\n"
    "set_input_delay 0.0 -clock [get_clocks {fabric_clk}] -min -add_delay "
    "-reference_pin [get_pins {ahb_hreadyout_reg/CLK}] [get_ports {ahb_hsel}]\n")


def reference_folder(folder, text=REFERENCE_LINES):
    for mode in ("func", "shift"):
        for corner in CORNERS:
            (folder / mode / corner).mkdir(parents=True, exist_ok=True)
            (folder / mode / corner / "effective.sdc").write_text(text)
    return folder


def flat(tmp_path, parasitics, sdc=CASES / "gates_prec_top.sdc", *options):
    if "--reference" not in options:
        options = ("--reference", reference_folder(tmp_path / "reference"), *options)
    result = subprocess.run([sys.executable, SCRIPT, "--slice", CASES / "gates_prec_slice.v",
                             "--top", CASES / "gates_prec_top.v",
                             "--slice-parasitics", parasitics["prec_slice"], "--top-parasitics", parasitics["prec_top"],
                             "--sdc", sdc, "--out", tmp_path / "work", "--threads", "1", *options],
                            cwd=ROOT, capture_output=True, text=True, timeout=900)
    verdicts = {}
    for line in result.stdout.splitlines():
        if line[:4] in ("PASS", "FAIL"):
            verdicts[line[6:16].strip()] = line[:4]
    return result, verdicts


def test_every_mode_and_corner_passes(tmp_path, parasitics):
    result, verdicts = flat(tmp_path, parasitics)
    assert result.returncode == 0, result.stdout + result.stderr
    assert verdicts == {f"{mode} {corner}": "PASS" for mode in ("func", "shift") for corner in CORNERS}, result.stdout
    assert "2 slices" in result.stdout


def test_gated_registers_stay_timed_in_shift(tmp_path, parasitics):
    result, _ = flat(tmp_path, parasitics, CASES / "gates_prec_top.sdc", "--modes", "shift", "--corners", "SS")
    assert result.returncode == 0, result.stdout
    unconstrained = (tmp_path / "work" / "shift_SS" / "unconstrained.rpt").read_text()
    assert "data_1_1_reg" not in unconstrained, unconstrained


def test_negative_setup_slack_fails(tmp_path, parasitics):
    sdc = tmp_path / "tight.sdc"
    sdc.write_text((CASES / "gates_prec_top.sdc").read_text().replace("set core_period   1000", "set core_period   60"))
    result, verdicts = flat(tmp_path, parasitics, sdc, "--modes", "func", "--corners", "SS")
    assert result.returncode != 0
    assert verdicts == {"func SS": "FAIL"}, result.stdout
    assert "negative slack" in result.stdout
    assert re.search(r"setup -\d+\.\d ps at \d+ endpoints", result.stdout), result.stdout


def test_missing_parasitics_fail(tmp_path, parasitics):
    (parasitics["prec_slice"] / "FF.spef").unlink()
    result, verdicts = flat(tmp_path, parasitics)
    assert result.returncode != 0
    assert verdicts["func FF"] == "FAIL" and verdicts["shift FF"] == "FAIL", result.stdout
    assert verdicts["func SS"] == "PASS", result.stdout


def test_parasitics_of_another_design_fail(tmp_path, parasitics):
    for corner in CORNERS:
        shutil.copy(CASES / "gates_prec_slice.spef", parasitics["prec_top"] / f"{corner}.spef")
    result, verdicts = flat(tmp_path, parasitics, CASES / "gates_prec_top.sdc", "--modes", "func", "--corners", "TT")
    assert result.returncode != 0
    assert verdicts == {"func TT": "FAIL"}, result.stdout
    assert "without parasitics" in result.stdout or "not in the netlist" in result.stdout


def test_slice_side_of_a_crossing_net_missing_fails(tmp_path, parasitics):
    text = (CASES / "gates_prec_slice.spef").read_text()
    start = text.index("*D_NET core_rst_n")
    end = text.index("*END", start) + len("*END")
    for corner in CORNERS:
        (parasitics["prec_slice"] / f"{corner}.spef").write_text(text[:start] + text[end:])
    result, verdicts = flat(tmp_path, parasitics, CASES / "gates_prec_top.sdc", "--modes", "func", "--corners", "SS")
    assert result.returncode != 0
    assert verdicts == {"func SS": "FAIL"}, result.stdout
    assert "drivers partly annotated" in result.stdout


def test_missing_reference_of_the_tops_signoff_fails(tmp_path, parasitics):
    result, verdicts = flat(tmp_path, parasitics, CASES / "gates_prec_top.sdc", "--reference", tmp_path / "none",
                            "--modes", "func", "--corners", "SS")
    assert result.returncode == 1, result.stdout
    assert verdicts == {"func SS": "FAIL"}, result.stdout
    assert "effective.sdc" in result.stdout


def test_two_reference_registers_of_one_clock_fail(tmp_path, parasitics):
    text = REFERENCE_LINES + REFERENCE_LINES.replace("in_ready_reg", "ifft_valid_reg")
    folder = reference_folder(tmp_path / "two", text)
    result, verdicts = flat(tmp_path, parasitics, CASES / "gates_prec_top.sdc", "--reference", folder,
                            "--modes", "func", "--corners", "SS")
    assert result.returncode == 1, result.stdout
    assert verdicts == {"func SS": "FAIL"}, result.stdout
    assert "no single reference register" in result.stdout
