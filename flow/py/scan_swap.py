# ----------------------------------------------------------------------------
# scan_swap.py    Replace plain flip-flops by their scan twins
# ----------------------------------------------------------------------------

import re
import sys

import odb

input_db, output_db = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, input_db)
block = db.getChip().getBlock()

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("scan_swap: port scan_en is missing or unconnected")
enable_net = scan_enable.getNet()

# DFFHQNx1..x3 and SDFHx1..x3 share CLK, D and QN, so only SE and SI are new
plain = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)")
storage = re.compile(r"(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+")
masters = {inst.getMaster().getName() for inst in block.getInsts()}
others = sorted(name for name in masters if storage.fullmatch(name) and not plain.fullmatch(name))
if others:
    sys.exit(f"scan_swap: storage cells other than DFFHQN: {' '.join(others)}")
flops = [inst for inst in block.getInsts() if plain.fullmatch(inst.getMaster().getName())]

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
for master, count in sorted(swapped.items()):
    print(f"  {master:24} {count:6}")

odb.write_db(db, output_db)
