# ----------------------------------------------------------------------------
# top_scan_stitch.py    Top chains by clock domain and enable tree
# ----------------------------------------------------------------------------

import argparse
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("input_db")
parser.add_argument("output_db")
parser.add_argument("--chains", nargs="+", required=True, metavar="CLOCK:INDEX,...")
parser.add_argument("--band", type=float, default=5.0)
parser.add_argument("--no-end", default=None)
parser.add_argument("--leaf", nargs=2, metavar=("CELL", "FANOUT"), required=True)
parser.add_argument("--trunk", nargs=2, metavar=("CELL", "FANOUT"), required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input_db)
block = db.getChip().getBlock()
SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_\w+")


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"top_scan_stitch: port {name} is missing")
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


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def pin_location(iterm):
    if iterm.getInst().isBlock():
        found, x, y = iterm.getAvgXY()
        if found:
            return (x, y)
    return centre(iterm.getInst())


def clock_port(net):
    """The port that a clock net comes from, through buffers and inverters."""
    for _ in range(100):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


# ============================================================================
# Flops by clock domain
# ============================================================================

# Only the top's own SDFH flops are stitched. The slices' chains already run
# from their scan_in to their scan_out ports through the RTL. The two flops
# of the core reset synchroniser (u_core_reset, DFFASRHQNx1) have an
# asynchronous reset and no scan twin, so they stay off every chain, and
# scan_mode holds their output released during shift.
_, enable = port_net("scan_en")
enable.setDoNotTouch(False)

domains = {}
for inst in block.getInsts():
    if SCAN_FLOP.fullmatch(inst.getMaster().getName()):
        domains.setdefault(clock_port(inst.findITerm("CLK").getNet()), []).append(inst)
for clock, flops in sorted(domains.items(), key=lambda item: str(item[0])):
    print(f"domain {clock}: {len(flops)} scan flops")

plan = {}
for entry in args.chains:
    clock, _, indices = entry.partition(":")
    plan[clock] = [int(index) for index in indices.split(",")]
stray = set(domains) - set(plan)
if stray:
    raise SystemExit(f"top_scan_stitch: scan flops on clocks with no chain: {sorted(map(str, stray))}")

# ============================================================================
# Chains
# ============================================================================

# The chains of a domain take equal shares of its flops in strips from the
# west, where the scan pins are. Each strip is walked south to north in
# bands, west to east and back, so that every link is short.
band = round(args.band * 1000)
for clock, indices in plan.items():
    flops = sorted(domains.get(clock, []), key=lambda inst: centre(inst)[0])
    if len(flops) < len(indices):
        raise SystemExit(f"top_scan_stitch: {len(flops)} flops on {clock} for {len(indices)} chains")
    for position, chain in enumerate(indices):
        strip = flops[position * len(flops) // len(indices):(position + 1) * len(flops) // len(indices)]
        strip.sort(key=lambda inst: (centre(inst)[1] // band,
                                     centre(inst)[0] * (1 if centre(inst)[1] // band % 2 == 0 else -1)))

        # No chain ends on a synchroniser's first stage, which would put that
        # stage's output on a port without its second stage. The last flop
        # that is not one moves to the end.
        if args.no_end and re.search(args.no_end, strip[-1].getName()):
            for index in range(len(strip) - 1, -1, -1):
                if not re.search(args.no_end, strip[index].getName()):
                    strip.append(strip.pop(index))
                    break
            else:
                raise SystemExit(f"top_scan_stitch: every flop of chain {chain} matches {args.no_end}")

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
        print(f"chain {chain} on {clock}: {len(strip)} flops, {length / 1000:.0f} um from flop to flop, "
              f"first {strip[0].getName()}, last {strip[-1].getName()}")

# ============================================================================
# Scan enable tree
# ============================================================================

# scan_en reaches every top scan flop and each slice's scan_en pin. Leaf
# buffers sit at the centres of clusters found by recursive bisection, and
# trunk buffers over them in the same way up to the port.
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


loads = [(pin_location(iterm), iterm) for iterm in enable.getITerms() if iterm.isInputSignal()]
cell, fanout = args.leaf
level = 0
while level == 0 or len(loads) > int(fanout):
    master = db.findMaster(cell)
    drivers = []
    for index, cluster in enumerate(split(loads, int(fanout))):
        name = f"scan_en_tree_{level}_{index}"
        buffer = odb.dbInst_create(block, master, name)
        # A net named like an instance makes its SPEF nodes read as that
        # instance's pins, so the nets take a suffix of their own
        net = odb.dbNet_create(block, f"{name}_net")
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
