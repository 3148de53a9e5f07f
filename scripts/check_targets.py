# ----------------------------------------------------------------------------
# check_targets.py    Specification targets beyond the sign-off checks
# ----------------------------------------------------------------------------

import argparse
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = Path(__file__).resolve().parent
SRAM = "fakeram_256x128"
SLICE = "prec_slice"
SUPPLY = ("POWER", "GROUND")

parser = argparse.ArgumentParser(prog="check_targets.py")
parser.add_argument("--variants", nargs="+", default=["base", "reduced"])
parser.add_argument("--slice-database", help="routed slice, by default the one its sign-off configuration names")
parser.add_argument("--top-database", action="append", default=[], metavar="VARIANT=PATH",
                    help="routed top of a variant, by default the one its sign-off configuration names")
parser.add_argument("--reports", default=str(ROOT / "build" / "signoff"), help="folder of the sign-off runs, one NAME folder each")
parser.add_argument("--bench-log", action="append", default=[], metavar="VARIANT=PATH",
                    help="log of the workload run, by default the one of the variant's sign-off run")
parser.add_argument("--targets", default=str(SCRIPTS / "spec_targets.toml"))
parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                    help="flow setting for the floorplan check, as given on the make command line")
arguments = parser.parse_args()

verdicts = []


def report(state, item, text):
    if state != "INFO":
        verdicts.append(state)
    print(f"{state:4}  {item:24} {text}")


def pairs(entries, what):
    found = {}
    for entry in entries:
        key, separator, value = entry.partition("=")
        if not separator:
            sys.exit(f"check_targets: {what} '{entry}' is not VARIANT=PATH")
        found[key] = str(Path(value).resolve())
    return found


def count(value):
    return f"{value:,}"


# ============================================================================
# Inputs
# ============================================================================

def read_toml(path):
    try:
        with open(path, "rb") as file:
            return tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"check_targets: {path} unreadable ({error})")


targets = read_toml(arguments.targets)
slice_config = read_toml(ROOT / "signoff" / f"{SLICE}.toml")
top_config = read_toml(ROOT / "signoff" / "prec_top.toml")


def configured(config, variant=None):
    path = config.get("files", {}).get("odb", "")
    return str(ROOT / (path.replace("$variant", variant) if variant else path)) if path else ""


slice_path = str(Path(arguments.slice_database).resolve()) if arguments.slice_database else configured(slice_config)
top_paths = {variant: configured(top_config, variant) for variant in arguments.variants}
top_paths.update(pairs(arguments.top_database, "--top-database"))
bench_logs = {variant: f"{arguments.reports}/prec_top-{variant}/bench/run.test=workload.log"
              for variant in arguments.variants}
bench_logs.update(pairs(arguments.bench_log, "--bench-log"))


def load_block(path):
    if not path or not Path(path).is_file():
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    return chip.getBlock() if chip else None


def figure(name, key):
    path = Path(arguments.reports) / name / "report.json"
    try:
        value = json.loads(path.read_text())["figures"][key]
        return float(value["value"] if isinstance(value, dict) else value), None
    except (OSError, ValueError, KeyError, TypeError) as error:
        reason = "no report" if isinstance(error, OSError) else f"no figure {key}"
        return None, f"{reason} in {path}"


def floorplan(path, settings):
    """Items of the floorplan check on a database: {item: (state, text)}, or the reason it did not run."""
    if not path or not Path(path).is_file():
        return None, f"no database {path}"
    openroad = shutil.which("openroad")
    if openroad is None:
        return None, "openroad is not on PATH"
    command = [openroad, "-python", "-no_splash", "-exit", str(SCRIPTS / "check_floorplan.py"), str(path)]
    for setting in [*arguments.set, *settings]:
        command += ["--set", setting]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        return None, f"the floorplan check ran past 1200 s on {path}"
    items = {line[6:24].strip(): (line[:4], line[25:].strip())
             for line in result.stdout.splitlines() if line[:4] in ("PASS", "FAIL", "SKIP")}
    if not items:
        return None, (result.stderr.strip().splitlines() or ["the floorplan check printed nothing"])[-1]
    return items, None


def relay(item, items, reason, key):
    if items is None:
        report("FAIL", item, reason)
    elif key not in items:
        report("FAIL", item, f"the floorplan check has no item '{key}'")
    else:
        state, text = items[key]
        report("PASS" if state == "PASS" else "FAIL", item, text)


# ============================================================================
# Measures on a database
# ============================================================================

def logic_cells(block):
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if all(mterm.getSigType() in SUPPLY for mterm in master.getMTerms()):
            continue
        cells.append(inst)
    return cells


def slvt_share(item, block, path):
    if block is None:
        report("FAIL", item, f"no database {path}")
        return
    cells = logic_cells(block)
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    limit = targets["slvt_max_pct"]
    if not cells:
        report("FAIL", item, f"{path} holds no logic cell")
        return
    share = 100 * slvt / len(cells)
    report("PASS" if share <= limit else "FAIL", item,
           f"{share:.2f}% ({count(slvt)} of {count(len(cells))} cells, at most {limit}%)")


def placed(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return [inst for inst in found if inst.isPlaced()], len(found)


# Cell counts are estimates and are only reported. The size bar is the
# sign-off command's own check on the synthesised netlist.
def level_cells(name):
    logic, logic_reason = figure(name, "logic_cells")
    in_rows, rows_reason = figure(name, "placed_cells")
    reason = logic_reason or rows_reason
    return (None, reason) if reason else ((logic, in_rows), None)


def cells_against(item, cells, reason, estimate):
    if cells is None:
        report("FAIL", item, reason)
        return
    logic, in_rows = cells
    report("INFO", item, f"{count(int(logic))} logic cells ({logic / estimate:.2f} of the {count(estimate)} estimated), "
                         f"{count(int(in_rows))} placed ({in_rows / estimate:.2f})")


# ============================================================================
# Slice
# ============================================================================

print(f"check_targets: {SLICE} from {slice_path}, prec_top " +
      ", ".join(f"{variant} from {path}" for variant, path in top_paths.items()))

slice_block = load_block(slice_path)
items, reason = floorplan(slice_path, [])
relay("slice utilisation", items, reason, "utilization")
relay("slice pin edges", items, reason, "pin sides")
slvt_share("slice SLVT share", slice_block, slice_path)
slice_cells, slice_reason = level_cells(SLICE)
cells_against("slice cells", slice_cells, slice_reason, targets["estimated_cells"][SLICE])

srams_per_slice = None
if slice_block is not None:
    srams, _ = placed(slice_block, SRAM)
    srams_per_slice = len(srams)
slice_drop, slice_drop_reason = figure(SLICE, "ir_drop_pct")

# ============================================================================
# Top, each variant
# ============================================================================

for variant in arguments.variants:
    name = f"prec_top-{variant}"
    path = top_paths.get(variant)
    print(f"      {name}")
    top_block = load_block(path)

    items, reason = floorplan(path, [f"TOP_REVISION={variant}"])
    relay(f"{variant} pin edges", items, reason, "pin sides")
    relay(f"{variant} channels", items, reason, "channels")
    relay(f"{variant} notch", items, reason, "notch")
    slvt_share(f"{variant} top SLVT share", top_block, path)

    # Cell counts
    top_cells, top_reason = level_cells(name)
    cells_against(f"{variant} top cells", top_cells, top_reason, targets["estimated_cells"]["prec_top"])
    if slice_cells is None or top_cells is None or top_block is None:
        report("FAIL", f"{variant} block cells", slice_reason or top_reason or f"no database {path}")
    else:
        slices = len(placed(top_block, SLICE)[0])
        total = tuple(slices * slice_count + top_count for slice_count, top_count in zip(slice_cells, top_cells))
        cells_against(f"{variant} block cells", total, None, targets["estimated_cells"]["block"])

    # SRAMs
    if top_block is None or srams_per_slice is None:
        report("FAIL", f"{variant} SRAMs placed", f"no database {path if top_block is None else slice_path}")
    else:
        placed_slices, all_slices = placed(top_block, SLICE)
        total = len(placed_slices) * srams_per_slice
        expected = targets["srams"]
        state = "PASS" if total == expected and len(placed_slices) == targets["slices"] == all_slices else "FAIL"
        report(state, f"{variant} SRAMs placed",
               f"{total} ({len(placed_slices)} of {all_slices} slices placed, {srams_per_slice} each, {expected} required)")

    # Static drop, shared between the levels
    top_drop, top_drop_reason = figure(name, "ir_drop_pct")
    if slice_drop is None or top_drop is None:
        report("FAIL", f"{variant} IR drop", slice_drop_reason or top_drop_reason)
    else:
        total = slice_drop + top_drop
        limit = targets["ir_drop_total_max_pct"]
        report("PASS" if total <= limit else "FAIL", f"{variant} IR drop",
               f"{total:.2f}% (slice {slice_drop:.2f}% and top {top_drop:.2f}%, at most {limit}%)")

    # Read latency
    log = Path(bench_logs[variant])
    key = targets["read_latency_figure"]
    limit = targets["read_latency_max_cycles"]
    text = log.read_text(errors="replace") if log.is_file() else None
    values = re.findall(rf"^FIGURE {key} (\d+)\s*$", text or "", re.M)
    if text is None:
        report("FAIL", f"{variant} read latency", f"no bench log {log}")
    elif not values:
        report("FAIL", f"{variant} read latency", f"no FIGURE {key} in {log}")
    else:
        latency = max(int(value) for value in values)
        report("PASS" if latency <= limit else "FAIL", f"{variant} read latency",
               f"{latency} cycles from request to first bin (at most {limit})")

# ============================================================================
# Verdict
# ============================================================================

failed = verdicts.count("FAIL")
print(f"check_targets: {len(verdicts)} targets, {failed} failed; cell counts reported against their estimates")
sys.exit(1 if failed else 0)
