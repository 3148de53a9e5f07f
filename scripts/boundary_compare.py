# ----------------------------------------------------------------------------
# boundary_compare.py    Slice-pin slack on the views against flat timing
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist
from gate_netlist import ROOT, CannotRun

parser = argparse.ArgumentParser(prog="boundary_compare.py")
parser.add_argument("--variant", default="base")
parser.add_argument("--corner", default="SS", choices=["SS", "TT", "FF"])
parser.add_argument("--views", help="folder of the slice's timing views")
parser.add_argument("--signoff", help="folder of the sign-off outputs (build/signoff)")
parser.add_argument("--count", type=int, default=20, help="worst slice pins compared")
parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
parser.add_argument("--out", help="work folder")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--no-derate", action="store_true",
                    help="diagnosis: take every timing derate off in both sessions")
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()

name = f"prec_top-{arguments.variant}"
corner = arguments.corner
roles = {"SS": "slow", "FF": "fast", "TT": "typical"}
views = Path(arguments.views or ROOT / "build/slice/views").resolve()
signoff = Path(arguments.signoff or ROOT / "build/signoff").resolve()
slice_netlist = signoff / "prec_slice/layout/final.v"
top_netlist = signoff / f"{name}/layout/final.v"
slice_spef = signoff / f"prec_slice/parasitics/{corner}.spef"
top_spef = signoff / f"{name}/parasitics/{corner}.spef"
view = views / f"prec_slice_{corner.lower()}.lib"
folder = Path(arguments.out or ROOT / "build/own_checks/boundary" / name).resolve()
folder.mkdir(parents=True, exist_ok=True)

missing = [str(path) for path in (slice_netlist, top_netlist, slice_spef, top_spef, view) if not path.is_file()]
if missing:
    sys.exit("boundary_compare: FAIL, missing " + ", ".join(missing))

# ============================================================================
# Sessions
# ============================================================================

try:
    flavours = gate_netlist.used_flavours([slice_netlist, top_netlist])
    kit = [str(path) for path in gate_netlist.kit_liberty(flavours, corner)]
    sta = gate_netlist.tool("sta")
except CannotRun as error:
    sys.exit(f"boundary_compare: FAIL, {error}")

slacks = {}
for mode in ("views", "flat"):
    os.environ.update({
        "SIGNOFF_MODE": "func",
        "SIGNOFF_CORNER": corner,
        "SIGNOFF_ROLE": roles[corner],
        "BOUNDARY_MODE": mode,
        "BOUNDARY_NO_DERATE": "1" if arguments.no_derate else "0",
        "FLAT_LIBERTY": " ".join(kit + ([str(view)] if mode == "views" else [])),
        "FLAT_SLICE_NETLIST": str(slice_netlist),
        "FLAT_TOP_NETLIST": str(top_netlist),
        "FLAT_SLICE_SPEF": str(slice_spef),
        "FLAT_TOP_SPEF": str(top_spef),
        "FLAT_SDC": str(ROOT / "constraints" / "prec_top.sdc"),
    })
    try:
        text = gate_netlist.run([sta, "-no_init", "-no_splash", "-threads", arguments.threads, "-exit",
                                 Path(__file__).resolve().parent / "boundary.tcl"],
                                folder / f"{mode}.log", arguments.timeout, cwd=ROOT)
    except CannotRun as error:
        sys.exit(f"boundary_compare: FAIL, {mode} session: {str(error).splitlines()[0]}")
    if arguments.no_derate and not re.search(r"^BOUNDARY derates reset$", text, re.M):
        sys.exit(f"boundary_compare: FAIL, the {mode} session did not take the derates off")
    for side, label in (("in", "pin"), ("out", "out")):
        found = re.findall(rf"^BOUNDARY {label} (\S+) (\S+) (\S+)$", text, re.M)
        if not found or not re.search(r"^BOUNDARY slices 8$", text, re.M):
            sys.exit(f"boundary_compare: FAIL, the {mode} session gave no slice {side}puts, see {folder / (mode + '.log')}")
        # Slack comes in the Liberty's unit (ps); unconstrained pins read Inf
        for check, column in (("setup", 1), ("hold", 2)):
            slacks[(mode, side, check)] = {row[0]: float(row[column]) for row in found
                                           if re.fullmatch(r"-?[0-9.]+(e[-+]?[0-9]+)?", row[column])
                                           and abs(float(row[column])) < 1e6}
    if mode == "views":
        clocks = re.findall(r"^BOUNDARY clock (\S+) ([-0-9.e]+) ([-0-9.e]+)$", text, re.M)
        if len(clocks) != 8:
            sys.exit(f"boundary_compare: FAIL, the views session gave the clock slew at {len(clocks)} slices")

# ============================================================================
# Comparison
# ============================================================================

print(f"boundary_compare: {name}, func {corner}, {arguments.count} worst slice inputs and outputs on the views "
      f"against flat timing")
failed = 0
compared = 0
for side in ("in", "out"):
    for check in ("setup", "hold"):
        views_slack = slacks[("views", side, check)]
        flat_slack = slacks[("flat", side, check)]
        worst = sorted(views_slack, key=views_slack.get)[:arguments.count]
        label = f"{check} {side}"
        print(f"{label:10} {'pin':40} {'views (ps)':>11} {'flat (ps)':>10} {'difference':>11}")
        gaps = []
        for pin in worst:
            flat = flat_slack.get(pin)
            if flat is None:
                print(f"{label:10} {pin:40} {views_slack[pin]:11.1f} {'none':>10}")
                failed += 1
                continue
            difference = flat - views_slack[pin]
            gaps.append(difference)
            mark = "" if abs(difference) <= arguments.tolerance else "  over"
            failed += bool(mark)
            print(f"{label:10} {pin:40} {views_slack[pin]:11.1f} {flat:10.1f} {difference:+11.1f}{mark}")
        compared += len(worst)
        if gaps:
            print(f"{label:10} difference from {min(gaps):+.1f} to {max(gaps):+.1f} ps")
for pin, late, early in clocks:
    print(f"clock  {pin:40} slew {float(late):.1f} ps late, {float(early):.1f} ps early")
verdict = "PASS" if not failed and compared == 4 * arguments.count else "FAIL"
print(f"boundary_compare: {verdict}, {failed} of {compared} pins beyond {arguments.tolerance:.0f} ps")
sys.exit(0 if verdict == "PASS" else 1)
