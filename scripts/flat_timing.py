# ----------------------------------------------------------------------------
# flat_timing.py    Flat timing across the hierarchy
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist
from gate_netlist import ROOT, CannotRun

# Sign-off pairs the slow corner with maximum RC and the fast one with
# minimum RC, and names each SPEF after its corner
CORNERS = {"SS": "slow", "FF": "fast", "TT": "typical"}
MODES = ("func", "shift")

parser = argparse.ArgumentParser(prog="flat_timing.py")
parser.add_argument("--variant", default="base", help="top revision whose sign-off run wrote the netlist")
parser.add_argument("--slice", help="final netlist of prec_slice")
parser.add_argument("--top", help="final netlist of prec_top")
parser.add_argument("--slice-parasitics", help="folder of the slice's CORNER.spef")
parser.add_argument("--top-parasitics", help="folder of the top's CORNER.spef")
parser.add_argument("--sdc", default=str(ROOT / "constraints" / "prec_top.sdc"))
parser.add_argument("--block", default="prec_slice", help="module of the hardened instances")
parser.add_argument("--modes", nargs="+", default=list(MODES))
parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
parser.add_argument("--reference", help="the top's sign-off timing folder, whose MODE/CORNER/effective.sdc names"
                    " the port budgets' reference registers")
parser.add_argument("--out", help="work folder")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
arguments = parser.parse_args()

name = f"prec_top-{arguments.variant}"
slice_netlist = Path(arguments.slice or ROOT / "build/signoff/prec_slice/layout/final.v").resolve()
top_netlist = Path(arguments.top or ROOT / f"build/signoff/{name}/layout/final.v").resolve()
slice_parasitics = Path(arguments.slice_parasitics or ROOT / "build/signoff/prec_slice/parasitics").resolve()
top_parasitics = Path(arguments.top_parasitics or ROOT / f"build/signoff/{name}/parasitics").resolve()
sdc = Path(arguments.sdc).resolve()
reference = Path(arguments.reference or ROOT / f"build/signoff/{name}/timing").resolve()
folder = Path(arguments.out or ROOT / "build" / "own_checks" / "flat_timing" / name).resolve()
session = Path(__file__).resolve().parent / "flat_timing.tcl"
verdicts = []


def report(state, item, text):
    verdicts.append(state)
    print(f"{state:4}  {item:10} {text}")


# ============================================================================
# Liberty
# ============================================================================

def mended(path, target):
    # Drop the condition of the clock gate's falling-only arc. With scan_en
    # held at 1 in shift mode OpenSTA takes that condition as true and
    # disables the rising arc, which leaves every gated register untimed.
    lines = path.read_text(errors="replace").splitlines(keepends=True)
    cell = ""
    falling = False
    kept = []
    for line in lines:
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
        if found:
            cell = found.group(1)
        if re.match(r"\s*timing_type\s*:\s*combinational_fall\s*;", line):
            falling = True
        elif re.match(r"\s*timing\s*\(", line):
            falling = False
        if cell.startswith("ICG") and falling and re.match(r'\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;', line):
            continue
        kept.append(line)
    target.write_text("".join(kept))
    return target


def corner_liberty(corner, flavours):
    libraries = []
    for path in gate_netlist.kit_liberty(flavours, corner):
        if "_SEQ_" in path.name:
            copy = folder / "liberty" / corner / path.name
            copy.parent.mkdir(parents=True, exist_ok=True)
            path = mended(path, copy)
        libraries.append(path)
    return libraries


# ============================================================================
# Sessions
# ============================================================================

def inputs(mode, corner):
    files = [slice_netlist, top_netlist, sdc, slice_parasitics / f"{corner}.spef", top_parasitics / f"{corner}.spef",
             reference / mode / corner / "effective.sdc"]
    return [path for path in files if not path.is_file()]


# The port budgets count from one register of each clock, which the top's
# sign-off chose nearest the mean arrival of the registers it sees. Flat,
# the mean would take in the slices' registers as well; the flat session
# names the same registers as the top's sign-off instead.
def reference_pins(path):
    pins = {}
    for clock, pin in re.findall(r"-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]",
                                 path.read_text()):
        pins.setdefault(clock, set()).add(pin)
    if sorted(pins) != ["core_clk", "fabric_clk"] or any(len(found) != 1 for found in pins.values()):
        raise ValueError(f"{path} names no single reference register of each clock: "
                         + "; ".join(f"{clock} {sorted(found)}" for clock, found in sorted(pins.items())))
    return " ".join(f"{clock} {{{next(iter(found))}}}" for clock, found in sorted(pins.items()))


print(f"flat_timing: {name}, {arguments.block} from {slice_netlist}, top from {top_netlist}")
try:
    gate_netlist.tool("sta")
    flavours = gate_netlist.used_flavours([path for path in (slice_netlist, top_netlist) if path.is_file()])
except CannotRun as error:
    report("FAIL", "run", str(error))
    flavours = []

for mode in arguments.modes:
    for corner in arguments.corners:
        item = f"{mode} {corner}"
        missing = inputs(mode, corner)
        if missing:
            report("FAIL", item, "missing " + ", ".join(str(path) for path in missing))
            continue
        try:
            port_reference = reference_pins(reference / mode / corner / "effective.sdc")
        except ValueError as error:
            report("FAIL", item, str(error))
            continue
        if not flavours:
            report("FAIL", item, "the netlists use no ASAP7 cell")
            continue

        reports = folder / f"{mode}_{corner}"
        reports.mkdir(parents=True, exist_ok=True)
        environment = {
            "SIGNOFF_MODE": mode,
            "SIGNOFF_CORNER": corner,
            "SIGNOFF_ROLE": CORNERS[corner],
            "FLAT_LIBERTY": " ".join(str(path) for path in corner_liberty(corner, flavours)),
            "FLAT_SLICE_NETLIST": str(slice_netlist),
            "FLAT_TOP_NETLIST": str(top_netlist),
            "FLAT_BLOCK": arguments.block,
            "FLAT_SLICE_SPEF": str(slice_parasitics / f"{corner}.spef"),
            "FLAT_TOP_SPEF": str(top_parasitics / f"{corner}.spef"),
            "FLAT_SDC": str(sdc),
            "FLAT_PORT_REFERENCE": port_reference,
            "FLAT_REPORTS": str(reports),
        }
        os.environ.update(environment)
        log = reports / "sta.log"
        try:
            text = gate_netlist.run([gate_netlist.tool("sta"), "-no_init", "-no_splash", "-threads", arguments.threads,
                                     "-exit", session], log, arguments.timeout, cwd=ROOT)
        except CannotRun as error:
            report("FAIL", item, str(error).splitlines()[0])
            continue

        figures = dict(re.findall(r"^FLAT (\w+) (\S+)$", text, re.M))
        lost = [entry.split()[-1] for entry in re.findall(r"\.spef line \d+, (.*) not found", text)]
        written = {kind: reports / f"{kind}.rpt"
                   for kind in ("annotation", "unconstrained", "setup_violators", "hold_violators")}
        try:
            setup = float(figures["setup"])
            hold = float(figures["hold"])
            slices = int(figures["slices"])
            unannotated = int(figures["loaded_unannotated"])
            endpoints = int(figures["endpoints"])
            unconstrained = re.search(r"There are (\d+) unconstrained endpoints", written["unconstrained"].read_text())
            partial = int(re.search(r"^Found (\d+) partially unannotated", written["annotation"].read_text(),
                                    re.M).group(1))
            failing = {kind: written[f"{kind}_violators"].read_text().count("(VIOLATED)") for kind in ("setup", "hold")}
        except (KeyError, ValueError, OSError, AttributeError):
            report("FAIL", item, f"the session left no slack or report, see {log}")
            continue

        problems = []
        if slices == 0:
            problems.append(f"no {arguments.block} instance")
        if unconstrained:
            problems.append(f"{unconstrained.group(1)} unconstrained endpoints")
        if unannotated:
            problems.append(f"{unannotated} loaded drivers without parasitics")
        if partial:
            problems.append(f"{partial} drivers partly annotated")
        if lost:
            owners = {name.rsplit(":", 1)[0] for name in lost}
            problems.append(f"{len(lost)} SPEF names of {len(owners)} nets or instances not in the netlist"
                            f" (first {lost[0]})")
        if abs(setup) > 1e20 or abs(hold) > 1e20:
            problems.append("no constrained path")
        elif setup < 0 or hold < 0:
            problems.append("negative slack")
        slacks = ", ".join(f"{kind} {slack:+.1f} ps" + (f" at {failing[kind]} endpoints" if failing[kind] else "")
                           for kind, slack in (("setup", setup), ("hold", hold)))
        text = f"{slacks}, {endpoints} endpoints in {slices} slices and the top"
        report("FAIL" if problems else "PASS", item, text + "".join(f", {problem}" for problem in problems))

failed = verdicts.count("FAIL")
print(f"flat_timing: {name}, {len(verdicts)} sessions, {failed} failed, reports in {folder}")
sys.exit(1 if failed or not verdicts else 0)
