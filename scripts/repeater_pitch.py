# ----------------------------------------------------------------------------
# repeater_pitch.py    Spine repeater pitch against the slew limit
# ----------------------------------------------------------------------------

import argparse
import gzip
import math
import os
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, default=320.0, help="slew limit (ps)")
parser.add_argument("--margin", type=float, default=25.0, help="margin under the limit (percent)")
parser.add_argument("--input-slew", type=float, default=80.0, help="slew at the repeater's input (ps)")
parser.add_argument("--layers", nargs="+", default=["M4", "M6"])
parser.add_argument("--cells", nargs="+", default=["BUFx4_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L"])
args = parser.parse_args()

platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7"
rc_file = platform / "setRC.tcl"
liberty = platform / "lib" / "NLDM" / "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
for path in (rc_file, liberty):
    if not path.is_file():
        sys.exit(f"repeater_pitch: {path} is missing")

# Layer resistance (kohm/um) and capacitance (fF/um) as the flow estimates them
layers = {}
for line in rc_file.read_text().splitlines():
    found = re.match(r"set_layer_rc -layer (\w+) -resistance (\S+) -capacitance (\S+)", line)
    if found:
        layers[found.group(1)] = (float(found.group(2)), float(found.group(3)))
text = gzip.open(liberty, "rt").read()


def cell_text(name):
    start = text.index(f"cell ({name})")
    end = text.find("cell (", start + 10)
    return text[start:end if end > 0 else None]


def table(cell, kind):
    start = cell.index(kind)
    segment = cell[start:start + 3000]
    slews = [float(x) for x in re.search(r'index_1 \("([^"]+)"', segment).group(1).split(",")]
    loads = [float(x) for x in re.search(r'index_2 \("([^"]+)"', segment).group(1).split(",")]
    rows = [[float(x) for x in row.split(",")]
            for row in re.findall(r'"([^"]+)"', re.search(r"values \((.*?)\);", segment, re.S).group(1))]
    return slews, loads, rows


def interpolate(xs, ys, x):
    for index in range(len(xs) - 1):
        if x <= xs[index + 1] or index == len(xs) - 2:
            share = (x - xs[index]) / (xs[index + 1] - xs[index])
            return ys[index] + share * (ys[index + 1] - ys[index])


# ============================================================================
# Pitch
# ============================================================================

# The far-end slew combines the driver's output slew at the whole load with
# the wire's own step response, 2.2 times its Elmore delay, as a root sum of
# squares. The next repeater's input is the load at the far end.
target = args.limit * (1 - args.margin / 100)
print(f"repeater_pitch: SS, far-end slew at most {target:.0f} ps ({args.margin:.0f}% under {args.limit:.0f} ps)")
print(f"{'cell':22} {'layer':6} {'pitch (um)':>10}")
for name in args.cells:
    cell = cell_text(name)
    pin_cap = float(re.search(r"pin \(A\).*?capacitance : ([0-9.]+)", cell, re.S).group(1))
    slews, loads, rows = table(cell, "rise_transition")
    row = min(range(len(slews)), key=lambda index: abs(slews[index] - args.input_slew))
    for layer in args.layers:
        resistance, capacitance = layers[layer]
        pitch = None
        for length in range(5, 2000, 5):
            wire_cap = capacitance * length
            wire_res = resistance * length
            driver = interpolate(loads, rows[row], wire_cap + pin_cap)
            wire = 2.2 * wire_res * (wire_cap / 2 + pin_cap)
            if math.hypot(driver, wire) > target:
                break
            pitch = length
        print(f"{name:22} {layer:6} {pitch:>10}")
