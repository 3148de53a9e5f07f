# ----------------------------------------------------------------------------
# compare_ports.py    Port slack of the model against flat timing
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--flat", nargs="+", required=True, metavar="MODE_CORNER=FILE",
                    help="figures of port_timing.tcl, one file a mode and corner")
parser.add_argument("--model", nargs="+", required=True, metavar="MODE_CORNER=FILE",
                    help="port slacks of the model read back in the chip")
parser.add_argument("--limit", type=float, default=5.0, help="largest difference (ps)")
parser.add_argument("--report", help="file for every port's figures")
args = parser.parse_args()


def sessions(items):
    found = {}
    for item in items:
        session, _, path = item.partition("=")
        found[session] = Path(path)
    return found


def slacks(path):
    values = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "slack":
            values[(fields[1], fields[2])] = float(fields[3])
    return values


flat = sessions(args.flat)
model = sessions(args.model)
failed = []
rows = []
print(f"{'session':12} {'check':6} {'ports':>5} {'worst gap':>10}  port             flat      model")
for session in sorted(set(flat) | set(model)):
    if session not in flat or session not in model:
        failed.append(f"{session}: only one of flat and model was given")
        continue
    try:
        reference = slacks(flat[session])
        measured = slacks(model[session])
    except OSError as error:
        failed.append(f"{session}: {error}")
        continue
    if not reference or not measured:
        failed.append(f"{session}: no port slack in {flat[session] if not reference else model[session]}")
        continue

    # A port that one side times and the other does not is a failure
    for key in sorted(set(reference) ^ set(measured)):
        side = "flat" if key in reference else "model"
        failed.append(f"{session}: {key[0]} {key[1]} is timed only in the {side} session")

    for check in ("setup", "hold"):
        keys = [key for key in reference if key[1] == check and key in measured]
        if not keys:
            failed.append(f"{session}: no port with a {check} slack on both sides")
            continue
        gaps = {key: measured[key] - reference[key] for key in keys}
        for key in keys:
            rows.append(f"{session} {key[0]} {check} {reference[key]:.2f} {measured[key]:.2f} {gaps[key]:+.2f}")
        worst = max(keys, key=lambda key: abs(gaps[key]))
        print(f"{session:12} {check:6} {len(keys):5} {gaps[worst]:+9.2f}  {worst[0]:16} {reference[worst]:8.1f}"
              f" {measured[worst]:8.1f}")
        over = [key for key in keys if abs(gaps[key]) > args.limit]
        if over:
            failed.append(f"{session}: {len(over)} ports differ by more than {args.limit} ps in {check},"
                          f" worst {worst[0]} by {gaps[worst]:+.1f} ps")

if args.report:
    Path(args.report).write_text("session port check flat model gap\n" + "\n".join(rows) + "\n")
for text in failed:
    print(f"FAIL  {text}")
print(f"compare_ports: {'FAIL' if failed else 'PASS'}, {len(flat)} sessions, limit {args.limit} ps")
sys.exit(1 if failed else 0)
