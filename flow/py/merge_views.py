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
while row < len(skeleton):
    line = skeleton[row]
    found = re.fullmatch(r"(\s*)(rise|fall)_constraint\(scalar\) \{", line)
    if found:
        values = []
        for text in lines:
            value = re.fullmatch(r'\s*values\("([-+0-9.eE]+)"\);', text[row + 1])
            if text[row] != line or not value:
                sys.exit(f"merge_views: line {row + 1} is no scalar constraint in every model")
            values.append(value.group(1))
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
print(f"merge_views: {tables} constraints over transitions of {index} ps, {inputs} input pins limited to "
      f"{args.max_transition:.0f} ps, in {args.output}")
