# ----------------------------------------------------------------------------
# scan_swap.py    Replace plain flip-flops by their scan twins
# ----------------------------------------------------------------------------

import argparse
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("input_db")
parser.add_argument("output_db")
parser.add_argument("--keep", default=None, metavar="REGEX",
                    help="flip-flops, by instance name, that stay as they are and off the chains")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input_db)
block = db.getChip().getBlock()

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    raise SystemExit("scan_swap: port scan_en is missing or unconnected")
enable_net = scan_enable.getNet()

# DFFHQNx1..x3 and SDFHx1..x3 share CLK, D and QN, so only SE and SI are new
plain = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)")
storage = re.compile(r"(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+")
kept = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()
        if args.keep and storage.fullmatch(inst.getMaster().getName()) and re.search(args.keep, inst.getName())}
masters = {inst.getMaster().getName() for inst in block.getInsts() if inst.getName() not in kept}
others = sorted(name for name in masters if storage.fullmatch(name) and not plain.fullmatch(name))
if others:
    raise SystemExit(f"scan_swap: storage cells other than DFFHQN: {' '.join(others)}")
if args.keep and not kept:
    raise SystemExit(f"scan_swap: no flip-flop matches --keep {args.keep}")
flops = [inst for inst in block.getInsts() if plain.fullmatch(inst.getMaster().getName()) and inst.getName() not in kept]

swapped = {}
for flop in flops:
    drive, vt = plain.fullmatch(flop.getMaster().getName()).groups()
    twin = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{vt}")
    name = flop.getName()
    nets = {pin: flop.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    odb.dbInst.destroy(flop)

    scan = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        if net is not None:
            scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(enable_net)

    # SI waits on scan_en until the chains are stitched after global
    # placement, so that no input floats in the meantime
    scan.findITerm("SI").connect(enable_net)
    swapped[twin.getName()] = swapped.get(twin.getName(), 0) + 1

print(f"scan_swap: {len(flops)} flip-flops swapped")
for name, master in sorted(kept.items()):
    print(f"  kept {master} {name}")
for master, count in sorted(swapped.items()):
    print(f"  {master:24} {count:6}")

odb.write_db(db, args.output_db)
