# ----------------------------------------------------------------------------
# test_check_floorplan.py    Floorplan check on good and broken cases
# ----------------------------------------------------------------------------

import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_floorplan.py"
CASE = ROOT / "tests" / "cases" / "floorplan_case.py"

# The layer settings are given here, so that the cases test the check and
# not the flow's current settings
SETTINGS = {
    "prec_slice": ["--set", "SLICE_PLACE_LAYERS=M2-M6"],
    "prec_top":   ["--set", "TOP_PLACE_LAYERS=M2-M7"],
}

DEFECTS = [
    ("prec_slice", "sram_r90",      "macro orientation"),
    ("prec_slice", "pin_south",     "pin sides"),
    ("prec_slice", "no_halo",       "keep-outs"),
    ("prec_slice", "cell_in_halo",  "keep-outs"),
    ("prec_slice", "crowded",       "utilization"),
    ("prec_slice", "sparse",        "utilization"),
    ("prec_slice", "chain_broken",  "chains"),
    ("prec_slice", "clock_domain",  "chains"),
    ("prec_slice", "sync_end",      "chains"),
    ("prec_slice", "stray_flop",    "chains"),
    ("prec_slice", "wire_on_m7",    "routing layers"),
    ("prec_top",   "slice_r0",      "macro orientation"),
    ("prec_top",   "wide_channel",  "channels"),
    ("prec_top",   "ifft_north",    "pin sides"),
    ("prec_top",   "slice_swapped", "chains"),
    ("prec_top",   "fabric_chain",  "chains"),
    ("prec_top",   "cell_in_notch", "keep-outs"),
    ("prec_top",   "small_notch",   "notch"),
]


def openroad(*arguments):
    executable = shutil.which("openroad")
    assert executable, "openroad is not on PATH, so the floorplan check cannot be tested"
    return subprocess.run([executable, "-python", "-no_splash", "-exit", *map(str, arguments)],
                          cwd=ROOT, capture_output=True, text=True, timeout=600)


def check(database, *options):
    result = openroad(CHECK, database, *options)
    verdicts = {}
    for line in result.stdout.splitlines():
        if line[:4] in ("PASS", "FAIL", "SKIP"):
            verdicts[line[6:24].strip()] = line[:4]
    return result, verdicts


def damage(source, folder, defect):
    broken = folder / f"{defect}.odb"
    result = openroad(CASE, "break", source, broken, defect)
    assert result.returncode == 0, result.stdout + result.stderr
    return broken


@pytest.fixture(scope="module")
def cases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("floorplan")
    built = {}
    for level in SETTINGS:
        path = folder / f"{level}.odb"
        result = openroad(CASE, "build", level.removeprefix("prec_"), path)
        assert result.returncode == 0, result.stdout + result.stderr
        built[level] = path
    return built


# ============================================================================
# Good cases
# ============================================================================

@pytest.mark.parametrize("level", list(SETTINGS))
def test_good_case_passes(cases, level):
    result, verdicts = check(cases[level], *SETTINGS[level])
    assert result.returncode == 0, result.stdout + result.stderr
    assert len(verdicts) >= 6
    assert set(verdicts.values()) == {"PASS"}, result.stdout


# ============================================================================
# Defects
# ============================================================================

@pytest.mark.parametrize("level, defect, item", DEFECTS)
def test_defect_fails(cases, tmp_path, level, defect, item):
    broken = damage(cases[level], tmp_path, defect)
    result, verdicts = check(broken, *SETTINGS[level])
    assert result.returncode != 0, result.stdout
    assert verdicts.get(item) == "FAIL", result.stdout


def test_unstitched_chains_pass_only_when_stated(cases, tmp_path):
    broken = damage(cases["prec_slice"], tmp_path, "unstitched")
    result, verdicts = check(broken, *SETTINGS["prec_slice"])
    assert result.returncode != 0
    assert verdicts["chains"] == "FAIL", result.stdout

    result, verdicts = check(broken, *SETTINGS["prec_slice"], "--unstitched")
    assert result.returncode == 0, result.stdout
    assert verdicts["chains"] == "SKIP", result.stdout


@pytest.mark.parametrize("value", ["M2-M7", "M2-M5", "M6", ""])
def test_layer_setting_other_than_the_target_fails(cases, value):
    result, verdicts = check(cases["prec_slice"], "--set", f"SLICE_PLACE_LAYERS={value}")
    assert result.returncode != 0
    assert verdicts["routing layers"] == "FAIL", result.stdout


# ============================================================================
# Inputs the check cannot use
# ============================================================================

def test_missing_database_fails(tmp_path):
    result = openroad(CHECK, tmp_path / "missing.odb")
    assert result.returncode != 0
    assert "no database" in result.stderr


def test_level_without_targets_fails(cases, tmp_path):
    targets = tmp_path / "targets.toml"
    targets.write_text('[prec_top]\nchannel_max_um = 12.0\n')
    result = openroad(CHECK, cases["prec_slice"], "--targets", targets)
    assert result.returncode != 0
    assert "no section [prec_slice]" in result.stderr
