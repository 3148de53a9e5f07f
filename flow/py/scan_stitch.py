# ----------------------------------------------------------------------------
# scan_stitch.py    Scan chains and enable tree by location
# ----------------------------------------------------------------------------

import argparse
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("input_db")
parser.add_argument("output_db")
parser.add_argument("--band", type=float, default=10.0)
parser.add_argument("--no-end", default=None)
parser.add_argument("--leaf", nargs=2, metavar=("CELL", "FANOUT"), required=True)
parser.add_argument("--trunk", nargs=2, metavar=("CELL", "FANOUT"), required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input_db)
block = db.getChip().getBlock()


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"scan_stitch: port {name} is missing")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return bterm, net


def output_net(inst):
    iterm = inst.findITerm("QN")
    if iterm.getNet() is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_scan")
        iterm.connect(net)
    return iterm.getNet()


def remove_tie_off(net):
    """Remove the buffers and tie cell that held a scan output low."""
    while net is not None:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if loads or net.getBTerms():
            return
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        odb.dbNet.destroy(net)
        if len(drivers) != 1:
            return
        driver = drivers[0]
        inputs = [iterm.getNet() for iterm in driver.getITerms() if iterm.isInputSignal()]
        print(f"  removed {driver.getMaster().getName()} {driver.getName()}")
        odb.dbInst.destroy(driver)
        net = inputs[0] if inputs else None


# ============================================================================
# Chains
# ============================================================================

# Global placement held scan_en untouched, and its SI loads move off it here
_, enable = port_net("scan_en")
enable.setDoNotTouch(False)

chains = sorted(int(m.group(1)) for bterm in block.getBTerms()
                if (m := re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())))
flops = [inst for inst in block.getInsts() if re.fullmatch(r"SDFHx\d_ASAP7_75t_\w+", inst.getMaster().getName())]
if not chains or not flops:
    raise SystemExit("scan_stitch: no scan ports or no scan flops")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Chain k takes the k-th strip of the slice from the west. Each strip is
# walked north to south in bands, west to east and back, so that every link
# is short and the chain starts next to the pins.
flops.sort(key=lambda inst: centre(inst)[0])
band = round(args.band * 1000)
top = block.getDieArea().yMax()
for chain in chains:
    strip = flops[chain * len(flops) // len(chains):(chain + 1) * len(flops) // len(chains)]
    strip.sort(key=lambda inst: ((top - centre(inst)[1]) // band,
                                 centre(inst)[0] * (1 if (top - centre(inst)[1]) // band % 2 == 0 else -1)))

    # No chain ends on a synchroniser's first stage, which would put that
    # stage's output on a port without its second stage
    if args.no_end:
        for _ in strip:
            if not re.search(args.no_end, strip[-1].getName()):
                break
            strip.insert(0, strip.pop())
        else:
            raise SystemExit(f"scan_stitch: every flop of chain {chain} matches {args.no_end}")

    _, scan_in = port_net(f"scan_in[{chain}]")
    scan_out, old_out = port_net(f"scan_out[{chain}]")
    previous = scan_in
    length = 0
    for index, flop in enumerate(strip):
        si = flop.findITerm("SI")
        si.disconnect()
        si.connect(previous)
        previous = output_net(flop)
        if index:
            (x0, y0), (x1, y1) = centre(strip[index - 1]), centre(flop)
            length += abs(x1 - x0) + abs(y1 - y0)

    # scan_out is tied low in the RTL until the chain takes it over
    scan_out.disconnect()
    remove_tie_off(old_out)
    scan_out.connect(previous)
    print(f"chain {chain}: {len(strip)} flops, {length / 1000:.0f} um from flop to flop, "
          f"first {strip[0].getName()}, last {strip[-1].getName()}")

# ============================================================================
# Scan enable tree
# ============================================================================

# scan_en reaches every scan flop and clock gate. Global placement left it
# alone, and it gets a tree here from the placed loads: clusters of leaf
# loads by recursive bisection, a leaf buffer at each cluster's centre, and
# trunk buffers over the leaf buffers in the same way up to the port.
def split(items, size):
    groups = -(-len(items) // size)
    if groups <= 1:
        return [items]
    locations = [location for location, _ in items]
    spread_x = max(x for x, _ in locations) - min(x for x, _ in locations)
    spread_y = max(y for _, y in locations) - min(y for _, y in locations)
    axis = 0 if spread_x >= spread_y else 1
    items = sorted(items, key=lambda item: item[0][axis])
    cut = len(items) * (groups // 2) // groups
    return split(items[:cut], size) + split(items[cut:], size)


# The tree ends in one root buffer. With the trunk buffers on the port's own
# net, the 53% slice drove the farthest of them at 334 ps against the
# 320 ps limit, and a port has no driver that the ECO could resize.
loads = [(centre(iterm.getInst()), iterm) for iterm in enable.getITerms() if iterm.isInputSignal()]
cell, fanout = args.leaf
level = 0
while level == 0 or len(loads) > 1:
    master = db.findMaster(cell)
    drivers = []
    for index, cluster in enumerate(split(loads, int(fanout))):
        name = f"scan_en_tree_{level}_{index}"
        buffer = odb.dbInst_create(block, master, name)
        net = odb.dbNet_create(block, name)
        for _, iterm in cluster:
            iterm.disconnect()
            iterm.connect(net)
        buffer.findITerm("Y").connect(net)
        x = sum(location[0] for location, _ in cluster) // len(cluster)
        y = sum(location[1] for location, _ in cluster) // len(cluster)
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        drivers.append(((x, y), buffer.findITerm("A")))
    print(f"scan_en tree level {level}: {len(drivers)} {cell} over {len(loads)} loads")
    loads = drivers
    cell, fanout = args.trunk
    level += 1
for _, iterm in loads:
    iterm.connect(enable)

odb.write_db(db, args.output_db)
