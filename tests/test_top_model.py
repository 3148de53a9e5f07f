# ----------------------------------------------------------------------------
# test_top_model.py    Derated top model and its port comparison
# ----------------------------------------------------------------------------

import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
DERATE = ROOT / "flow" / "py" / "derate_model.py"
COMPARE = ROOT / "flow" / "py" / "compare_ports.py"

sys.path.insert(0, str(ROOT / "scripts"))
import gate_netlist

SDC = """set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_load -pin_load 5.0000 [get_ports {Q}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {D}]
"""

FIGURES = """check D CK rise setup 52.5
check D CK fall setup 51.5
check D CK rise hold 12.5
check D CK fall hold 11.5
arc Q CK rise max 120.0
arc Q CK fall max 118.0
arc Q CK rise min 80.0
arc Q CK fall min 78.0
drive D max rise 6.0
drive D max fall 5.0
drive D min rise 4.0
drive D min fall 3.5
"""


def derate(tmp_path, figures=FIGURES):
    (tmp_path / "block.ports").write_text(figures)
    (tmp_path / "block.sdc").write_text(SDC)
    liberty = [str(path) for path in gate_netlist.kit_liberty(["L"], "SS")]
    return subprocess.run([sys.executable, DERATE, CASES / "model_block.lib", tmp_path / "block.ports",
                           tmp_path / "block.sdc", tmp_path / "block.lib", "--liberty", *liberty],
                          capture_output=True, text=True, timeout=300)


def timing(tmp_path, library, commands):
    script = tmp_path / "chip.tcl"
    script.write_text(f"read_liberty {library}\nread_verilog {CASES / 'model_chip.v'}\nlink_design chip\n"
                      "create_clock -name clk -period 1000 [get_ports clk]\n"
                      "set_input_delay 0 -clock clk [get_ports d]\nset_output_delay 0 -clock clk [get_ports q]\n"
                      "set_load 5 [get_ports q]\n" + commands)
    result = subprocess.run([shutil.which("sta"), "-no_init", "-no_splash", "-exit", script],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    return dict(re.findall(r"^FIGURE (\S+) (\S+)$", result.stdout, re.M))


ARRIVALS = """report_checks -to [get_ports q] -path_delay max
foreach side {max min} {
  set end [lindex [find_timing_paths -to [get_ports q] -path_delay $side] 0]
  puts "FIGURE arrival_$side [expr {[$end data_arrival_time] * 1e12}]"
}
"""


# ============================================================================
# OpenSTA and two clock-to-output groups
# ============================================================================

@pytest.mark.skipif(shutil.which("sta") is None, reason="needs OpenSTA")
def test_repeated_group_is_ignored_without_its_own_condition(tmp_path):
    text = (CASES / "model_block.lib").read_text()
    group = re.search(r"      timing\(\) \{\n        related_pin : \"CK\";\n        timing_type : rising_edge;.*?\n      \}\n",
                      text, re.S).group(0)
    early = group.replace("100.00000,110.00000", "60.00000,70.00000")
    plain = tmp_path / "plain.lib"
    plain.write_text(text.replace(group, group + early))
    # OpenSTA adds the output's own 3 fF to the 5 fF of the SDC
    figures = timing(tmp_path, plain, ARRIVALS)
    assert float(figures["arrival_min"]) == pytest.approx(107.778, abs=0.01)

    labelled = tmp_path / "labelled.lib"
    labelled.write_text(text.replace(group, group + early.replace(
        "timing_type : rising_edge;", 'timing_type : rising_edge;\n        sdf_cond : "early";')))
    figures = timing(tmp_path, labelled, ARRIVALS)
    assert float(figures["arrival_max"]) == pytest.approx(107.778, abs=0.01)
    assert float(figures["arrival_min"]) == pytest.approx(67.778, abs=0.01)


# ============================================================================
# Derated model
# ============================================================================

@pytest.mark.skipif(shutil.which("sta") is None, reason="needs OpenSTA")
def test_model_gives_the_figures_at_the_sdc_load(tmp_path):
    result = derate(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    text = (tmp_path / "block.lib").read_text()
    assert text.count("timing_type : rising_edge;") == 2
    assert 'sdf_cond : "early";' in text
    assert re.search(r'pin\("Q"\) \{\n\s*direction : output;\n\s*capacitance : 0.0000;', text)
    assert re.search(r"rise_capacitance_range \(\S+, \S+\);", text)

    # The chip's derates stop at the model, which carries the block's own
    figures = timing(tmp_path, tmp_path / "block.lib", ARRIVALS + """
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
set_timing_derate -late -cell_delay 1.0 [get_cells u_block]
set end [lindex [find_timing_paths -to [get_ports q] -path_delay max] 0]
puts "FIGURE derated_max [expr {[$end data_arrival_time] * 1e12}]"
set end [lindex [find_timing_paths -from [get_ports d] -path_delay max -rise_from [get_ports d]] 0]
puts "FIGURE setup [expr {[$end margin] * 1e12}]"
""")
    assert float(figures["arrival_max"]) == pytest.approx(120.0, abs=0.01)
    assert float(figures["arrival_min"]) == pytest.approx(78.0, abs=0.01)
    assert float(figures["derated_max"]) == pytest.approx(120.0, abs=0.01)
    assert float(figures["setup"]) == pytest.approx(52.5, abs=0.01)


@pytest.mark.skipif(shutil.which("sta") is None, reason="needs OpenSTA")
def test_model_stops_on_a_figure_without_an_arc(tmp_path):
    result = derate(tmp_path, FIGURES + "check E CK rise setup 10.0\n")
    assert result.returncode != 0
    assert "have no arc in the model" in result.stdout + result.stderr


def test_model_stops_on_an_arc_without_a_figure(tmp_path):
    result = derate(tmp_path, "\n".join(line for line in FIGURES.splitlines() if "hold" not in line) + "\n")
    assert result.returncode != 0
    assert "no flat figure for the hold check of D" in result.stdout + result.stderr


# ============================================================================
# Port comparison
# ============================================================================

def compare(tmp_path, flat, model):
    (tmp_path / "flat.ports").write_text(flat)
    (tmp_path / "model.txt").write_text(model)
    return subprocess.run([sys.executable, COMPARE, "--flat", f"func_ss={tmp_path / 'flat.ports'}",
                           "--model", f"func_ss={tmp_path / 'model.txt'}"],
                          capture_output=True, text=True, timeout=60)


FLAT = "reference core_clk max 800.0\nslack d setup 100.0\nslack d hold 50.0\nslack q setup 200.0\n"


def test_comparison_passes_within_the_limit(tmp_path):
    result = compare(tmp_path, FLAT, "slack d setup 104.9\nslack d hold 45.1\nslack q setup 200.0\n")
    assert result.returncode == 0, result.stdout
    assert "compare_ports: PASS" in result.stdout


def test_comparison_fails_beyond_the_limit(tmp_path):
    result = compare(tmp_path, FLAT, "slack d setup 100.0\nslack d hold 55.1\nslack q setup 200.0\n")
    assert result.returncode == 1
    assert "1 ports differ by more than 5.0 ps in hold, worst d by +5.1 ps" in result.stdout


def test_comparison_fails_on_a_port_timed_on_one_side(tmp_path):
    result = compare(tmp_path, FLAT, "slack d setup 100.0\nslack d hold 50.0\n")
    assert result.returncode == 1
    assert "q setup is timed only in the flat session" in result.stdout


def test_comparison_fails_without_its_files(tmp_path):
    (tmp_path / "flat.ports").write_text(FLAT)
    result = subprocess.run([sys.executable, COMPARE, "--flat", f"func_ss={tmp_path / 'flat.ports'}",
                             "--model", f"func_ss={tmp_path / 'missing.txt'}"],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "FAIL" in result.stdout
