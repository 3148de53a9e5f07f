# ----------------------------------------------------------------------------
# derate_model.py    Derated flat port timing into the top's model
# ----------------------------------------------------------------------------

import argparse
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("nominal", help="model from write_timing_model")
parser.add_argument("ports", help="figures from port_timing.tcl")
parser.add_argument("sdc", help="hand-off SDC of the mode, for the output loads")
parser.add_argument("output")
parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries of the corner")
args = parser.parse_args()


def fail(text):
    sys.exit(f"derate_model: {text}")


# ============================================================================
# Figures
# ============================================================================

checks = {}
arcs = {}
drives = {}
with open(args.ports) as stream:
    for line in stream:
        fields = line.split()
        if fields and fields[0] == "drive":
            drives[(fields[1], fields[2], fields[3])] = float(fields[4])
        elif fields and fields[0] == "check":
            port, clock, transition, kind, value = fields[1:]
            checks[(port, clock, transition, kind)] = float(value)
        elif fields and fields[0] == "arc":
            port, clock, transition, side, value = fields[1:]
            arcs[(port, clock, transition, side)] = float(value)
if not checks or not arcs:
    fail(f"{args.ports} holds no check or no arc")

sdc = open(args.sdc).read()
loads = {}
for found in re.finditer(r"^set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]", sdc, re.M):
    loads[found.group(2)] = float(found.group(1))
drivers = {}
for found in re.finditer(r"^set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}?.* \[get_ports \{([^}]+)\}\]", sdc, re.M):
    drivers[found.group(3)] = (found.group(1), found.group(2))
derates = {}
for side, name in (("max", "late"), ("min", "early")):
    found = re.search(rf"^set_timing_derate -{name} (\S+)$", sdc, re.M)
    if not found:
        fail(f"{args.sdc} gives no {name} derate")
    derates[side] = float(found.group(1))


def interpolate(axis, values, load):
    # OpenSTA interpolates a one-axis table linearly and extends its end
    # segments the same way
    index = 0
    while index < len(axis) - 2 and load > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (load - low) / (high - low)


def numbers(line):
    found = re.search(r'\("([^"]*)"\)', line)
    return [float(value) for value in found.group(1).split(",")]


# ============================================================================
# Input capacitance
# ============================================================================

# A driver in the chip sees a model pin as one lumped capacitance, while
# flat timing puts it in front of the port's RC network, whose far end it
# sees only in part. Each input therefore takes the capacitance that gives
# the SDC's driving cell, at zero input transition as the SDC has it, the
# delay that flat timing found. OpenSTA counts a driving cell's delay from
# its delay at no load.
def delay_tables(library_files, cell):
    for path in library_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        start = text.find(f"cell ({cell})")
        if start < 0:
            continue
        body = text[start:text.find("\n  cell (", start + 1)]
        tables = {}
        for transition in ("rise", "fall"):
            found = re.search(rf"cell_{transition} \(\w+\) \{{\s*index_1 \(\"([^\"]+)\"\);\s*"
                              rf"index_2 \(\"([^\"]+)\"\);\s*values \(([^;]+)\);", body)
            if not found:
                fail(f"no cell_{transition} table of {cell} in {path}")
            slews = [float(value) for value in found.group(1).split(",")]
            caps = [float(value) for value in found.group(2).split(",")]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', found.group(3))]
            # The SDC's driver takes no input transition, below the first
            # row, where OpenSTA extends the first two rows linearly
            share = (0.0 - slews[0]) / (slews[1] - slews[0])
            tables[transition] = (caps, [low + (high - low) * share for low, high in zip(rows[0], rows[1])])
        return tables
    fail(f"no library of {args.liberty} holds {cell}")


def load_for(caps, delays, delay):
    # Delay above no load, as OpenSTA counts it, then the load that gives it
    base = delays[0] - caps[0] * (delays[1] - delays[0]) / (caps[1] - caps[0])
    points = [(0.0, base)] + list(zip(caps, delays))
    for (low_cap, low_delay), (high_cap, high_delay) in zip(points, points[1:]):
        if delay <= high_delay - base or high_cap == caps[-1]:
            return low_cap + (high_cap - low_cap) * (delay - (low_delay - base)) / (high_delay - low_delay)


tables = {}
capacitances = {}
for (port, side, transition), delay in drives.items():
    if port not in drivers:
        continue
    if drivers[port] not in tables:
        tables[drivers[port]] = delay_tables(args.liberty, drivers[port][0])
    caps, delays = tables[drivers[port]][transition]
    capacitances[(port, transition, side)] = max(0.0, load_for(caps, delays, delay / derates[side]))


# ============================================================================
# Model
# ============================================================================

lines = open(args.nominal).read().splitlines()
written = []
used_checks = set()
used_arcs = set()
pin = None
output = False
used_drives = 0
row = 0
while row < len(lines):
    line = lines[row]
    found = re.match(r'\s*pin\("([^"]+)"\)', line)
    if found:
        pin = found.group(1)
        output = lines[row + 1].strip() == "direction : output;"
    # write_timing_model gives an output the capacitance of its net inside
    # the block, which OpenSTA adds to the chip's load although the delay
    # tables already count it. The outputs take none.
    if output and re.match(r"\s*capacitance : ", line) and written[-1].strip() == "direction : output;":
        line = re.sub(r"capacitance : \S+;", "capacitance : 0.0000;", line)
    if pin and not output and re.match(r"\s*capacitance : ", line) \
            and written[-1].strip() in ("direction : input;", "clock : true;") \
            and all((pin, transition, side) in capacitances for transition in ("rise", "fall") for side in ("max", "min")):
        indent = line[:len(line) - len(line.lstrip())]
        largest = max(capacitances[(pin, transition, "max")] for transition in ("rise", "fall"))
        written.append(f"{indent}capacitance : {largest:.4f};")
        for transition in ("rise", "fall"):
            written.append(f"{indent}{transition}_capacitance_range ({capacitances[(pin, transition, 'min')]:.4f}, "
                           f"{capacitances[(pin, transition, 'max')]:.4f});")
        used_drives += 1
        row += 1
        continue
    if not re.match(r"\s*timing\(\) \{$", line):
        written.append(line)
        row += 1
        continue

    # One timing group, up to its closing brace
    indent = line[:len(line) - len(line.lstrip())]
    end = row + 1
    while lines[end] != indent + "}":
        end += 1
    group = lines[row:end + 1]
    row = end + 1
    text = "\n".join(group)
    related = re.search(r'related_pin : "(\w+)";', text)
    kind = re.search(r"timing_type : (\w+);", text).group(1)

    # Setup and hold: the derated check for each input transition
    if kind in ("setup_rising", "hold_rising"):
        check = "setup" if kind == "setup_rising" else "hold"
        for index, item in enumerate(group):
            found = re.match(r"\s*(rise|fall)_constraint\(scalar\) \{", item)
            if found:
                key = (pin, related.group(1), found.group(1), check)
                if key not in checks:
                    fail(f"no flat figure for the {check} check of {pin} ({found.group(1)}) on {key[1]}")
                used_checks.add(key)
                group[index + 1] = re.sub(r'values\("[^"]*"\)', f'values("{checks[key]:.5f}")', group[index + 1])
        written += group
        continue

    if kind != "rising_edge":
        written += group
        continue

    # Clock to output: the table moves so that it gives the derated arrival
    # at the SDC's load, once for the latest path and once, in a second
    # group, for the earliest
    if pin not in loads:
        fail(f"the SDC gives output {pin} no load")
    for side in ("max", "min"):
        copy = list(group)
        for index, item in enumerate(copy):
            found = re.match(r"\s*cell_(rise|fall)\(\w+\) \{", item)
            if not found:
                continue
            key = (pin, related.group(1), found.group(1), side)
            if key not in arcs:
                fail(f"no flat {side} arrival at {pin} ({found.group(1)}) from {key[1]}")
            used_arcs.add(key)
            axis = numbers(copy[index + 1])
            values = numbers(copy[index + 2])
            shift = arcs[key] - interpolate(axis, values, loads[pin])
            shifted = ",".join(f"{value + shift:.5f}" for value in values)
            copy[index + 2] = re.sub(r'values\("[^"]*"\)', f'values("{shifted}")', copy[index + 2])
        # OpenSTA 3.1 maps a timing group that repeats the pins, type and
        # condition of an earlier one onto that earlier group, so the early
        # group is told apart by its sdf_cond
        if side == "min":
            at = next(index for index, item in enumerate(copy) if "timing_type" in item)
            copy.insert(at + 1, copy[at].replace("timing_type : rising_edge", 'sdf_cond : "early"'))
        written += copy

# Every flat figure must have found its place in the model
left = sorted(set(checks) - used_checks) + sorted(set(arcs) - used_arcs)
if left:
    fail(f"{len(left)} flat figures have no arc in the model, first {' '.join(left[0])}")

with open(args.output, "w") as stream:
    stream.write("\n".join(written) + "\n")
print(f"derate_model: {len(used_checks)} checks, {len(used_arcs)} output delays and {used_drives} input"
      f" capacitances from {args.ports}")
