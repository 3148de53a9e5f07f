# ----------------------------------------------------------------------------
# merge_views.py    Slew-indexed constraints from scalar timing models
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--models", nargs="+", required=True, metavar="SLEW=FILE",
                    help="one model for each input transition (ps), written alike otherwise")
parser.add_argument("--max-transition", type=float, required=True,
                    help="slew limit (ps) given to every input pin")
parser.add_argument("--ocv", required=True,
                    help="derate offsets of the checks and derated arrivals of the arcs, from views.tcl")
args = parser.parse_args()

models = []
for item in args.models:
    slew, _, path = item.partition("=")
    with open(path) as stream:
        models.append((float(slew), stream.read().splitlines()))
models.sort(key=lambda model: model[0])
slews = [slew for slew, _ in models]
if len(models) < 2 or len(set(slews)) != len(slews):
    sys.exit("merge_views: give two or more models at different slews")
lines = [text for _, text in models]
if len({len(text) for text in lines}) != 1:
    sys.exit("merge_views: the models differ in length")

# ============================================================================
# Block OCV
# ============================================================================

# check SLEW PIN EDGE SETUP HOLD: what the derates add to each check (ps)
# arc PIN EDGE LATE EARLY PLAIN: derated latest and earliest arrivals and
# the plain latest one (ps)
offsets = {}
arrivals = {}
with open(args.ocv) as stream:
    for number, text in enumerate(stream, 1):
        fields = text.split()
        try:
            if fields[0] == "check" and len(fields) == 6:
                offsets[(float(fields[1]), fields[2], fields[3])] = (float(fields[4]), float(fields[5]))
            elif fields[0] == "arc" and len(fields) == 6:
                arrivals[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]), float(fields[5]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            sys.exit(f"merge_views: {args.ocv} line {number} unparsed (unconstrained edges read none): {text.strip()}")

# ============================================================================
# Merge
# ============================================================================

# write_timing_model gives every setup and hold check one scalar value, taken
# at the input transition of its session. The checks here take a table over
# the models' transitions, and every other line must match in all of them.
index = ", ".join(f"{slew:.5f}" for slew in slews)
template = ["  lu_table_template(constraint_slew) {",
            "    variable_1 : constrained_pin_transition;",
            f'    index_1("{index}");',
            "  }"]
merged = []
tables = 0
skeleton = lines[0]
row = 0
pin = check = None
while row < len(skeleton):
    line = skeleton[row]
    found = re.fullmatch(r'\s*pin\("(.+)"\) \{', line)
    if found:
        pin = found.group(1)
    found = re.fullmatch(r"\s*timing_type : (\w+);", line)
    if found:
        check = found.group(1)
    found = re.fullmatch(r"(\s*)(rise|fall)_constraint\(scalar\) \{", line)
    if found:
        if check not in ("setup_rising", "hold_rising"):
            sys.exit(f"merge_views: line {row + 1}, {check} on {pin} takes no derate offset here")
        values = []
        for slew, text in models:
            value = re.fullmatch(r'\s*values\("([-+0-9.eE]+)"\);', text[row + 1])
            if text[row] != line or not value:
                sys.exit(f"merge_views: line {row + 1} is no scalar constraint in every model")
            offset = offsets.get((slew, pin, found.group(2)))
            if offset is None:
                sys.exit(f"merge_views: no derate offset for {check} {found.group(2)} on {pin} at {slew:g} ps")
            values.append(f"{float(value.group(1)) + offset[check == 'hold_rising']:.5f}")
        indent = found.group(1)
        merged += [f"{indent}{found.group(2)}_constraint(constraint_slew) {{",
                   f'{indent}  index_1("{index}");',
                   f'{indent}  values("{", ".join(values)}");']
        tables += 1
        row += 2
        continue
    for text in lines[1:]:
        if text[row] != line:
            sys.exit(f"merge_views: line {row + 1} differs between models:\n  {line.strip()}\n  {text[row].strip()}")
    merged.append(line)
    if re.match(r"\s*lu_table_template\(", line) and template:
        depth = 0
        while True:
            depth += merged[-1].count("{") - merged[-1].count("}")
            if depth == 0:
                break
            row += 1
            merged.append(skeleton[row])
        merged += template
        template = []
    row += 1

if template or tables == 0:
    sys.exit("merge_views: no table template or no constraint found")

# write_timing_model gives each output one arc, from the latest path and
# without derate. That arc is scaled by the derated latest arrival over the
# plain one, and a copy of it by the derated earliest arrival over the
# plain latest one. OpenSTA keeps only the first of two arcs alike in
# related pin, type and condition, so the two take different sdf_cond
# labels. With both, max paths take the latest arc and min paths the
# earliest.
def scaled(group, ratios):
    result = []
    for line in group:
        found = re.fullmatch(r'(\s*)values\("([^"]+)"\);', line)
        if found and result[-2].strip().startswith(("cell_rise", "cell_fall")):
            edge = "rise" if "cell_rise" in result[-2] else "fall"
            values = ",".join(f"{float(item) * ratios[edge]:.5f}" for item in found.group(2).split(","))
            line = f'{found.group(1)}values("{values}");'
        result.append(line)
    return result


with_arcs = []
arcs = 0
pin = None
row = 0
while row < len(merged):
    line = merged[row]
    found = re.fullmatch(r'\s*pin\("(.+)"\) \{', line)
    if found:
        pin = found.group(1)
    if re.fullmatch(r"\s*timing\(\) \{", line) and "timing_type : rising_edge;" in merged[row + 2]:
        end = row
        depth = 0
        while True:
            depth += merged[end].count("{") - merged[end].count("}")
            if depth == 0:
                break
            end += 1
        group = merged[row:end + 1]
        edges = [found.group(1) for found in (re.fullmatch(r"\s*cell_(rise|fall)\(\w+\) \{", text) for text in group)
                 if found]
        if sorted(edges) != ["fall", "rise"] or any((pin, edge) not in arrivals for edge in edges):
            sys.exit(f"merge_views: the arc of {pin} lacks a table or a derated arrival")
        for side, label in ((0, "late"), (1, "early")):
            ratios = {edge: arrivals[(pin, edge)][side] / arrivals[(pin, edge)][2] for edge in edges}
            copy = scaled(group, ratios)
            copy.insert(3, f'{copy[2][:len(copy[2]) - len(copy[2].lstrip())]}sdf_cond : "{label}";')
            with_arcs += copy
        arcs += 1
        row = end + 1
        continue
    with_arcs.append(line)
    row += 1
outputs = sum(1 for number, line in enumerate(merged[:-1])
              if re.fullmatch(r'\s*pin\(".+"\) \{', line) and "direction : output;" in merged[number + 1])
if arcs == 0 or arcs != outputs:
    sys.exit(f"merge_views: {arcs} output arcs for {outputs} output pins")
merged = with_arcs

# write_timing_model gives the pins no slew limit, so the top neither
# repaired nor checked the slew at a slice pin: signoff-full-1 drove
# u_slice_5/tbl_data[7] at 870 ps, beyond every table here, and flat timing
# read the pin 31 ps worse than the views. Each input pin takes the limit of
# the cells behind it, which also keeps the top's slews inside the tables.
limited = []
inputs = 0
for line in merged:
    limited.append(line)
    found = re.fullmatch(r"(\s*)direction : input;", line)
    if found:
        limited.append(f"{found.group(1)}max_transition : {args.max_transition:.5f};")
        inputs += 1
if inputs == 0:
    sys.exit("merge_views: no input pin found")
if args.max_transition > slews[-1]:
    sys.exit(f"merge_views: the limit {args.max_transition} ps lies beyond the tables' last transition")
merged = limited
with open(args.output, "w") as stream:
    stream.write("\n".join(merged) + "\n")
print(f"merge_views: {tables} constraints over transitions of {index} ps with derate offsets, {arcs} output arcs "
      f"split late and early, {inputs} input pins limited to {args.max_transition:.0f} ps, in {args.output}")
