# ----------------------------------------------------------------------------
# test_check_targets.py    Specification targets on good and failing cases
# ----------------------------------------------------------------------------

import json
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_targets.py"
CASES = ROOT / "tests" / "cases"

# The layer settings are given here, so that the cases test the check and
# not the flow's current settings
SETTINGS = ["--set", "SLICE_PLACE_LAYERS=M2-M6", "--set", "TOP_PLACE_LAYERS=M2-M7"]
GOOD = {"prec_slice": {"logic_cells": 21600, "placed_cells": 24500, "ir_drop_pct": 1.2},
        "prec_top-base": {"logic_cells": 29900, "placed_cells": 38700, "ir_drop_pct": 1.4}}


def openroad(*arguments):
    executable = shutil.which("openroad")
    assert executable, "openroad is not on PATH, so the target check cannot be tested"
    return subprocess.run([executable, "-python", "-no_splash", "-exit", *map(str, arguments)],
                          cwd=ROOT, capture_output=True, text=True, timeout=600)


@pytest.fixture(scope="module")
def databases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("targets")
    built = {}
    for level in ("slice", "top"):
        path = folder / f"{level}.odb"
        result = openroad(CASES / "floorplan_case.py", "build", level, path)
        assert result.returncode == 0, result.stdout + result.stderr
        built[level] = path
    return built


def write_reports(folder, figures=GOOD, latency="9"):
    for name, values in figures.items():
        (folder / name).mkdir(parents=True, exist_ok=True)
        (folder / name / "report.json").write_text(json.dumps({"verdict": "PASS", "figures": values}))
    bench = folder / "prec_top-base" / "bench"
    bench.mkdir(parents=True, exist_ok=True)
    lines = ["FIGURE cycles_per_symbol 2066"] + ([f"FIGURE read_latency_cycles {latency}"] if latency else [])
    (bench / "run.test=workload.log").write_text("\n".join(lines + ["BENCH PASS", ""]))
    return folder


def check(databases, reports, slice_database=None, top_database=None):
    result = openroad(CHECK, "--variants", "base", "--slice-database", slice_database or databases["slice"],
                      "--top-database", f"base={top_database or databases['top']}", "--reports", reports, *SETTINGS)
    verdicts = {}
    for line in result.stdout.splitlines():
        if line[:4] in ("PASS", "FAIL", "INFO"):
            verdicts[line[6:30].strip()] = line[:4]
    return result, verdicts


# ============================================================================
# Good case
# ============================================================================

def test_good_case_passes(databases, tmp_path):
    result, verdicts = check(databases, write_reports(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert len(verdicts) == 13, result.stdout
    assert [item for item, state in verdicts.items() if state != "PASS"] == \
        ["slice cells", "base top cells", "base block cells"], result.stdout
    assert "2.60% (slice 1.20% and top 1.40%" in result.stdout
    assert "202,700 logic cells (0.97 of the 208,000 estimated), 234,700 placed (1.13)" in result.stdout
    assert "40 (8 of 8 slices placed, 5 each" in result.stdout


# ============================================================================
# Misses
# ============================================================================

def test_drop_of_both_levels_over_the_limit_fails(databases, tmp_path):
    figures = {"prec_slice": {**GOOD["prec_slice"], "ir_drop_pct": 1.5},
               "prec_top-base": {**GOOD["prec_top-base"], "ir_drop_pct": 1.6}}
    result, verdicts = check(databases, write_reports(tmp_path, figures))
    assert result.returncode != 0
    assert verdicts["base IR drop"] == "FAIL", result.stdout
    assert verdicts["slice cells"] == "INFO", result.stdout


def test_late_first_bin_fails(databases, tmp_path):
    result, verdicts = check(databases, write_reports(tmp_path, latency="11"))
    assert result.returncode != 0
    assert verdicts["base read latency"] == "FAIL", result.stdout


# Cell counts are estimates, so a top at twice its estimate is reported and passes
def test_top_over_its_estimate_is_only_reported(databases, tmp_path):
    figures = {**GOOD, "prec_top-base": {"logic_cells": 60000, "placed_cells": 70000, "ir_drop_pct": 1.4}}
    result, verdicts = check(databases, write_reports(tmp_path, figures))
    assert result.returncode == 0, result.stdout + result.stderr
    assert verdicts["base top cells"] == "INFO", result.stdout
    assert "60,000 logic cells (2.00 of the 30,000 estimated), 70,000 placed (2.33)" in result.stdout


def test_slvt_over_the_share_fails(databases, tmp_path):
    slvt = tmp_path / "slice_slvt.odb"
    result = openroad(CASES / "targets_case.py", "slvt", databases["slice"], slvt, 3)
    assert result.returncode == 0, result.stdout + result.stderr
    result, verdicts = check(databases, write_reports(tmp_path), slice_database=slvt)
    assert result.returncode != 0
    assert verdicts["slice SLVT share"] == "FAIL", result.stdout
    assert "30.00% (3 of 10 cells" in result.stdout


def test_unplaced_slice_fails_the_sram_count(databases, tmp_path):
    unplaced = tmp_path / "top_unplaced.odb"
    result = openroad(CASES / "targets_case.py", "unplace", databases["top"], unplaced, "u_slice_6")
    assert result.returncode == 0, result.stdout + result.stderr
    result, verdicts = check(databases, write_reports(tmp_path), top_database=unplaced)
    assert result.returncode != 0
    assert verdicts["base SRAMs placed"] == "FAIL", result.stdout
    assert "35 (7 of 8 slices placed" in result.stdout


# ============================================================================
# Inputs the check cannot use
# ============================================================================

def test_missing_figure_fails(databases, tmp_path):
    result, verdicts = check(databases, write_reports(tmp_path, latency=None))
    assert result.returncode != 0
    assert verdicts["base read latency"] == "FAIL", result.stdout
    assert "no FIGURE read_latency_cycles" in result.stdout


def test_missing_cell_figure_fails(databases, tmp_path):
    figures = {**GOOD, "prec_top-base": {"placed_cells": 38700, "ir_drop_pct": 1.4}}
    result, verdicts = check(databases, write_reports(tmp_path, figures))
    assert result.returncode != 0
    assert verdicts["base top cells"] == "FAIL", result.stdout
    assert verdicts["base block cells"] == "FAIL", result.stdout
    assert "no figure logic_cells" in result.stdout


def test_missing_report_and_database_fail(databases, tmp_path):
    reports = write_reports(tmp_path)
    (reports / "prec_slice" / "report.json").unlink()
    result, verdicts = check(databases, reports, top_database=tmp_path / "missing.odb")
    assert result.returncode != 0
    for item in ("slice cells", "base IR drop", "base block cells", "base channels", "base notch",
                 "base top SLVT share", "base SRAMs placed"):
        assert verdicts[item] == "FAIL", item + "\n" + result.stdout
    assert verdicts["slice utilisation"] == "PASS", result.stdout
