# ----------------------------------------------------------------------------
# check_floorplan.py    Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flow_settings

STORAGE = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_\w+")
SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_\w+")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+")
SUPPLY = ("POWER", "GROUND")
DETAIL_LINES = 12

# prec_sync and prec_reset_sync both name their first register stage1
SYNC_FIRST_STAGE = re.compile(r"(.*\.)?stage1(\\?\[\d+\\?\])?_reg(\\?\[\d+\\?\])?")

parser = argparse.ArgumentParser(prog="check_floorplan.py")
parser.add_argument("database")
parser.add_argument("--targets", default=str(Path(__file__).resolve().parent / "floorplan_targets.toml"))
parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                    help="flow setting as given on the make command line, for example TOP_REVISION=reduced")
parser.add_argument("--unstitched", action="store_true",
                    help="the database is from before scan stitching, so unstitched chains are expected")
arguments = parser.parse_args()


def stop(text):
    sys.exit(f"check_floorplan: {text}")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def polygon_points(polygon):
    points = [(point.getX(), point.getY()) for point in polygon.getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    return points


def polygon_area(points):
    twice = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    return abs(twice) / 2


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# ============================================================================
# Inputs
# ============================================================================

if not Path(arguments.database).is_file():
    stop(f"no database {arguments.database}")
try:
    with open(arguments.targets, "rb") as file:
        all_targets = tomllib.load(file)
except (OSError, tomllib.TOMLDecodeError) as error:
    stop(f"targets {arguments.targets} unreadable ({error})")

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    stop(f"{arguments.database} holds no design")
block = chip.getBlock()
tech = db.getTech()
level = block.getName()
if level not in all_targets:
    stop(f"{arguments.targets} has no section [{level}]")
targets = all_targets[level]
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


insts = list(block.getInsts())
macros = [inst for inst in insts if inst.isBlock()]
cells = [inst for inst in insts if not inst.isBlock()]
die_points = polygon_points(block.getDieAreaPolygon())
die_box = (min(x for x, _ in die_points), min(y for _, y in die_points),
           max(x for x, _ in die_points), max(y for _, y in die_points))
verdicts = []


def report(state, item, text, details=()):
    verdicts.append(state)
    print(f"{state:4}  {item:18} {text}")
    for line in details[:DETAIL_LINES]:
        print(f"      {'':18} {line}")
    if len(details) > DETAIL_LINES:
        print(f"      {'':18} and {len(details) - DETAIL_LINES} more")


def target(key):
    if key not in targets:
        stop(f"{arguments.targets} [{level}] has no {key}")
    return targets[key]


print(f"check_floorplan: {level} from {arguments.database}")

# ============================================================================
# Outline
# ============================================================================

# The die is a rectangle or an L. Edges are named by compass side, and the
# two edges inside the bounding rectangle belong to the notch.
notch = None
if len(die_points) == 6:
    inner = [(x, y) for x, y in die_points if x not in (die_box[0], die_box[2]) and y not in (die_box[1], die_box[3])]
    outer = [(x, y) for x in (die_box[0], die_box[2]) for y in (die_box[1], die_box[3]) if (x, y) not in die_points]
    if len(inner) != 1 or len(outer) != 1:
        stop("the die outline is not an L")
    (inner_x, inner_y), (outer_x, outer_y) = inner[0], outer[0]
    notch = (min(inner_x, outer_x), min(inner_y, outer_y), max(inner_x, outer_x), max(inner_y, outer_y))
elif len(die_points) != 4:
    stop(f"the die outline has {len(die_points)} corners")

edges = []
for (x0, y0), (x1, y1) in zip(die_points, die_points[1:] + die_points[:1]):
    if x0 == x1:
        name = {die_box[0]: "west", die_box[2]: "east"}.get(x0, "notch_vertical")
        edges.append((name, "vertical", x0, min(y0, y1), max(y0, y1)))
    else:
        name = {die_box[1]: "south", die_box[3]: "north"}.get(y0, "notch_horizontal")
        edges.append((name, "horizontal", y0, min(x0, x1), max(x0, x1)))


def edges_touched(box):
    touched = set()
    for name, direction, line, low, high in edges:
        if direction == "vertical":
            if line in (box[0], box[2]) and low <= box[1] and box[3] <= high:
                touched.add(name)
        elif line in (box[1], box[3]) and low <= box[0] and box[2] <= high:
            touched.add(name)
    return touched


# ============================================================================
# Utilization
# ============================================================================

def routed(block):
    return any(net.getWire() is not None for net in block.getNets() if net.getSigType() not in SUPPLY)


# The band holds for the routed block. A placed block still grows by repair,
# the clock tree and hold buffers, so its cells are counted with that growth.
if "utilization_pct" in targets:
    core_area = polygon_area(polygon_points(block.getCoreAreaPolygon()))
    areas = Counter()
    for inst in insts:
        master = inst.getMaster()
        if master.isFiller():
            continue
        if inst.isBlock():
            kind = "macros"
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.isEndCap():
            kind = "taps"
        else:
            kind = "cells"
        areas[kind] += master.getWidth() * master.getHeight()
    goal = target("utilization_pct")
    tolerance = target("utilization_tolerance_pct")
    stage = "routed" if routed(block) else "placed"
    growth = 0.0 if stage == "routed" else target("place_to_route_growth_pct")
    if core_area == 0:
        report("FAIL", "utilization", "the block has no core area")
    else:
        expected = areas["cells"] * (1 + growth / 100) + areas["taps"] + areas["macros"]
        percent = 100 * expected / core_area
        parts = ", ".join(f"{kind} {um(um(areas[kind])):.0f}" for kind in ("cells", "taps", "macros"))
        grown = f" with {growth}% growth of the cells to routing" if growth else ""
        report("PASS" if abs(percent - goal) <= tolerance else "FAIL", "utilization",
               f"{percent:.2f}% {stage}{grown} (band {goal} +/- {tolerance}%), "
               f"{parts} um2 over a core of {um(um(core_area)):.0f} um2")

# ============================================================================
# Keep-outs
# ============================================================================


def pin_side(inst):
    box = corners(inst.getBBox())
    votes = Counter()
    for iterm in inst.getITerms():
        if iterm.getSigType() in SUPPLY:
            continue
        pin = corners(iterm.getBBox())
        distances = {"west": pin[0] - box[0], "south": pin[1] - box[1],
                     "east": box[2] - pin[2], "north": box[3] - pin[3]}
        votes[min(distances, key=distances.get)] += 1
    if not votes:
        return None, None
    side = votes.most_common(1)[0][0]
    spans = [corners(iterm.getBBox()) for iterm in inst.getITerms() if iterm.getSigType() not in SUPPLY]
    if side in ("west", "east"):
        return side, (min(span[1] for span in spans), max(span[3] for span in spans))
    return side, (min(span[0] for span in spans), max(span[2] for span in spans))


def halo_sides(inst):
    if inst.getHalo() is None:
        return {"west": 0, "south": 0, "east": 0, "north": 0}
    halo = inst.getTransformedHalo()
    return {"west": halo.xMin(), "south": halo.yMin(), "east": halo.xMax(), "north": halo.yMax()}


def blockage_width(box, side, span):
    widest = 0
    for blockage in block.getBlockages():
        area = corners(blockage.getBBox())
        if side == "west" and area[0] < box[0] <= area[2] and area[1] <= span[0] and span[1] <= area[3]:
            widest = max(widest, box[0] - area[0])
        if side == "east" and area[0] <= box[2] < area[2] and area[1] <= span[0] and span[1] <= area[3]:
            widest = max(widest, area[2] - box[2])
        if side == "south" and area[1] < box[1] <= area[3] and area[0] <= span[0] and span[1] <= area[2]:
            widest = max(widest, box[1] - area[1])
        if side == "north" and area[1] <= box[3] < area[3] and area[0] <= span[0] and span[1] <= area[2]:
            widest = max(widest, area[3] - box[3])
    return widest


details = []
guarded = []
if "sram_master" in targets:
    srams = [inst for inst in macros if inst.getMaster().getName() == target("sram_master")]
    if not srams:
        details.append(f"no {target('sram_master')} instance found")
    for sram in srams:
        box = corners(sram.getBBox())
        side, span = pin_side(sram)
        if side is None:
            details.append(f"{sram.getName()} has no signal pins")
            continue
        halo = halo_sides(sram)[side]
        blocked = blockage_width(box, side, span)
        if max(halo, blocked) <= 0:
            details.append(f"{sram.getName()} has no halo or placement blockage on its {side} pin edge")
        else:
            guarded.append(max(halo, blocked))

# Halos, hard blockages and the notch keep cells out
keepouts = [("the notch", notch)] if notch else []
for macro in macros:
    box = corners(macro.getBBox())
    halo = halo_sides(macro)
    keepouts.append((f"{macro.getName()} or its halo",
                     (box[0] - halo["west"], box[1] - halo["south"], box[2] + halo["east"], box[3] + halo["north"])))
for blockage in block.getBlockages():
    if not blockage.isSoft():
        keepouts.append(("a placement blockage", corners(blockage.getBBox())))

unplaced = [cell for cell in cells if not cell.isPlaced()]
intruders = []
for cell in cells:
    if not cell.isPlaced():
        continue
    box = corners(cell.getBBox())
    for what, area in keepouts:
        if overlap(box, area):
            intruders.append(f"{cell.getName()} ({cell.getMaster().getName()}) overlaps {what}")
            break
if unplaced:
    details.append(f"{len(unplaced)} standard cells are not placed, first {unplaced[0].getName()}")
details.extend(intruders)

text = f"{len(intruders)} of {len(cells) - len(unplaced)} placed cells inside a keep-out"
if "sram_master" in targets:
    narrowest = f", the narrowest {um(min(guarded)):.3f} um" if guarded else ""
    text = f"{len(guarded)} of {len(srams)} SRAMs guarded on their pin edge{narrowest}, " + text
report("FAIL" if details else "PASS", "keep-outs", text, details)

# ============================================================================
# Macro orientation
# ============================================================================

details = []
if "sram_master" in targets:
    allowed = target("sram_orientations")
    for macro in macros:
        if macro.getMaster().getName() != target("sram_master"):
            details.append(f"{macro.getName()} is a {macro.getMaster().getName()}, not an SRAM")
        elif macro.getOrient() not in allowed:
            details.append(f"{macro.getName()} stands in {macro.getOrient()}, not {' or '.join(allowed)}")
    counts = Counter(macro.getOrient() for macro in macros)
    text = f"{len(macros)} SRAMs" + "".join(f", {orient} {count}" for orient, count in sorted(counts.items()))
else:
    slices = {macro.getName().replace("\\", ""): macro for macro in macros
              if macro.getMaster().getName() == target("slice_master")}
    rows = {"row 1": (target("row_1"), target("row_1_orientations")),
            "row 2": (target("row_2"), target("row_2_orientations"))}
    for macro in macros:
        if macro.getMaster().getName() != target("slice_master"):
            details.append(f"{macro.getName()} is a {macro.getMaster().getName()}, not a slice")
    for row, (names, allowed) in rows.items():
        for name in names:
            if name not in slices:
                details.append(f"{name} of {row} is missing")
            elif slices[name].getOrient() not in allowed:
                details.append(f"{name} of {row} stands in {slices[name].getOrient()}, not {' or '.join(allowed)}")
    for name in sorted(set(slices) - set(target("row_1")) - set(target("row_2"))):
        details.append(f"{name} belongs to no row")
    south = [corners(slices[name].getBBox()) for name in target("row_1") if name in slices]
    north = [corners(slices[name].getBBox()) for name in target("row_2") if name in slices]
    if south and north and max(box[3] for box in south) > min(box[1] for box in north):
        details.append("row 1 does not lie south of row 2")
    text = f"{len(slices)} slices, " + ", ".join(
        f"{row} " + "/".join(sorted({slices[name].getOrient() for name in names if name in slices}))
        for row, (names, _) in rows.items())
report("FAIL" if details else "PASS", "macro orientation", text, details)

# ============================================================================
# Pin sides
# ============================================================================

details = []
placed = Counter()
groups = target("pin_edges")
for bterm in block.getBTerms():
    if bterm.getSigType() in SUPPLY:
        continue
    name = bterm.getName()
    edge = next((edge for edge, patterns in groups.items() if matches(name, patterns)), None)
    if edge is None:
        details.append(f"{name} belongs to no edge")
        continue
    boxes = [corners(box) for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        details.append(f"{name} has no pin")
        continue
    for box in boxes:
        touched = edges_touched(box)
        if edge not in touched:
            where = " and ".join(sorted(touched)) or "no edge"
            details.append(f"{name} lies on {where} at ({um(box[0]):.3f}, {um(box[1]):.3f}), not on {edge}")
            break
    else:
        placed[edge] += 1
text = f"{sum(placed.values())} signal ports, " + ", ".join(f"{edge} {placed[edge]}" for edge in groups)
report("FAIL" if details else "PASS", "pin sides", text, details)

# ============================================================================
# Scan chains
# ============================================================================

pass_through = {}


def through_pin(master):
    """The single input of a buffer or inverter, or None for any other cell."""
    name = master.getName()
    if name not in pass_through:
        inputs = [mterm.getName() for mterm in master.getMTerms()
                  if mterm.getIoType() == "INPUT" and mterm.getSigType() not in SUPPLY]
        outputs = [mterm for mterm in master.getMTerms()
                   if mterm.getIoType() == "OUTPUT" and mterm.getSigType() not in SUPPLY]
        pass_through[name] = inputs[0] if len(inputs) == 1 and len(outputs) == 1 and not master.isBlock() else None
    return pass_through[name]


def driver(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    return None


clock_of_net = {}


def clock_source(net):
    walked = []
    source = "no clock net"
    while net is not None and len(walked) < 1000:
        if net.getId() in clock_of_net:
            source = clock_of_net[net.getId()]
            break
        walked.append(net.getId())
        origin = driver(net)
        if origin is None:
            source = f"undriven net {net.getName()}"
            break
        if isinstance(origin, odb.dbBTerm):
            source = origin.getName()
            break
        inst = origin.getInst()
        pin = "CLK" if CLOCK_GATE.fullmatch(inst.getMaster().getName()) else through_pin(inst.getMaster())
        if pin is None:
            source = f"{inst.getName()}/{origin.getMTerm().getName()}"
            break
        net = inst.findITerm(pin).getNet()
        if net is None:
            source = f"unconnected {inst.getName()}/{pin}"
    for net_id in walked:
        clock_of_net[net_id] = source
    return source


def trace_chain(index):
    """Walks from scan_out back to a port, collecting flops and slice passages."""
    chain = {"flops": [], "slices": [], "state": "stitched", "fault": None}
    port = block.findBTerm(f"scan_out[{index}]")
    if port is None or port.getNet() is None:
        chain.update(state="broken", fault=f"scan_out[{index}] is missing or unconnected")
        return chain
    net = port.getNet()
    visited = set()
    while True:
        if net.getId() in visited:
            chain.update(state="broken", fault=f"loops at net {net.getName()}")
            return chain
        visited.add(net.getId())
        origin = driver(net)
        if origin is None:
            state = "broken" if chain["flops"] or chain["slices"] else "unstitched"
            chain.update(state=state, fault=f"net {net.getName()} has no driver")
            return chain
        if isinstance(origin, odb.dbBTerm):
            if origin.getName() != f"scan_in[{index}]":
                chain.update(state="broken", fault=f"starts at port {origin.getName()}")
            return chain
        inst = origin.getInst()
        master = inst.getMaster()
        pin = origin.getMTerm().getName()
        bit = re.fullmatch(r"scan_out\[(\d+)\]", pin)
        if master.getType().startswith("CORE_TIE"):
            state = "broken" if chain["flops"] or chain["slices"] else "unstitched"
            chain.update(state=state, fault=f"tied by {inst.getName()}")
            return chain
        if SCAN_FLOP.fullmatch(master.getName()) and pin == "QN":
            chain["flops"].append(inst)
            upstream = inst.findITerm("SI")
        elif inst.isBlock() and master.getName() == targets.get("slice_master") and bit:
            chain["slices"].append((inst.getName().replace("\\", ""), int(bit.group(1))))
            upstream = inst.findITerm(f"scan_in[{bit.group(1)}]")
        elif through_pin(master):
            upstream = inst.findITerm(through_pin(master))
        else:
            chain.update(state="broken", fault=f"passes through {inst.getName()}/{pin} ({master.getName()})")
            return chain
        if upstream is None or upstream.getNet() is None:
            chain.update(state="broken", fault=f"{inst.getName()} has an unconnected chain input")
            return chain
        net = upstream.getNet()


scan = target("scan")
chain_count = scan["chains"]
clock_chains = {chain: clock for clock, chains in scan.get("clock_chains", {}).items() for chain in chains}
per_slice = scan.get("chains_per_slice")
ports = [bterm.getName() for bterm in block.getBTerms()]
in_ports = [name for name in ports if re.fullmatch(r"scan_in\[\d+\]", name)]
out_ports = [name for name in ports if re.fullmatch(r"scan_out\[\d+\]", name)]

details = []
if len(in_ports) != chain_count or len(out_ports) != chain_count:
    details.append(f"{len(in_ports)} scan_in and {len(out_ports)} scan_out ports, {chain_count} chains expected")
chains = {index: trace_chain(index) for index in range(chain_count)}
unstitched = [index for index, chain in chains.items() if chain["state"] == "unstitched"]
storage = [cell for cell in cells if STORAGE.fullmatch(cell.getMaster().getName())]

on_chain = Counter()
for index, chain in chains.items():
    name = f"chain {index}"
    if chain["state"] == "unstitched":
        if not arguments.unstitched:
            details.append(f"{name} is not stitched ({chain['fault']})")
        continue
    if chain["state"] == "broken":
        details.append(f"{name} is broken: {chain['fault']}")
        continue
    on_chain.update(chain["flops"])

    # Domains and slice passages
    sources = Counter(clock_source(flop.findITerm("CLK").getNet()) for flop in chain["flops"])
    expected = clock_chains.get(index)
    if expected is not None:
        if chain["slices"]:
            details.append(f"{name} crosses into {chain['slices'][0][0]}")
        if not chain["flops"]:
            details.append(f"{name} holds no flop")
        wrong = {source: count for source, count in sources.items() if source != expected}
        if wrong:
            details.append(f"{name} should stay on {expected} but has "
                           + ", ".join(f"{count} flops on {source}" for source, count in wrong.items()))
    elif per_slice:
        passage = (f"u_slice_{index // per_slice}", index % per_slice)
        if chain["slices"] != [passage]:
            seen = " then ".join(f"{inst} scan_out[{bit}]" for inst, bit in chain["slices"]) or "no slice"
            details.append(f"{name} should pass {passage[0]} scan_in[{passage[1]}] alone but passes {seen}")
        if chain["flops"]:
            details.append(f"{name} crosses a slice boundary through {len(chain['flops'])} top flops")
    else:
        details.append(f"{name} has no clock in the targets")

    # The last flop before scan_out comes first in the walk
    if chain["flops"] and SYNC_FIRST_STAGE.fullmatch(chain["flops"][0].getName()):
        details.append(f"{name} ends on the synchroniser first stage {chain['flops'][0].getName()}")

# Every flop of the level
clocks = Counter()
strange = []
for cell in storage:
    clock_pin = cell.findITerm("CLK")
    source = clock_source(clock_pin.getNet()) if clock_pin else "no CLK pin"
    clocks[source] += 1
    if source not in clock_chains.values():
        strange.append(f"{cell.getName()} on {source}")
if strange:
    details.append(f"{len(strange)} flops are clocked from neither " + " nor ".join(sorted(set(clock_chains.values())))
                   + ": " + ", ".join(strange[:3]))
twice = [flop.getName() for flop, count in on_chain.items() if count > 1]
if twice:
    details.append(f"{len(twice)} flops are on more than one chain, first {twice[0]}")
if unstitched and arguments.unstitched:
    missing = [cell for cell in storage if not SCAN_FLOP.fullmatch(cell.getMaster().getName())]
    problem = "have no scan twin"
else:
    missing = [cell for cell in storage if cell not in on_chain]
    problem = "are on no chain"
if missing:
    first = ", ".join(f"{cell.getName()} ({cell.getMaster().getName()})" for cell in missing[:3])
    details.append(f"{len(missing)} of {len(storage)} flops {problem}: {first}")

lengths = " ".join(str(len(chains[index]["flops"])) for index in range(chain_count))
text = f"{chain_count} chains"
if unstitched:
    text += f" ({len(unstitched)} not stitched yet)"
text += f", {len(on_chain)} of {len(storage)} flops on them, lengths {lengths}, clocks " + ", ".join(
    f"{clock} {count}" for clock, count in sorted(clocks.items()))
if per_slice:
    text += f", {sum(1 for chain in chains.values() if chain['slices'])} chains through slices"
state = "FAIL" if details else "SKIP" if unstitched else "PASS"
report(state, "chains", text, details)

# ============================================================================
# Routing layers
# ============================================================================

details = []
top_layer = tech.findLayer(target("top_routing_layer"))
setting = target("routing_setting")
try:
    value = flow_settings.read([setting], arguments.set)[setting]
except SystemExit as error:
    value = None
    details.append(str(error))
range_match = re.fullmatch(r"\s*(\w+)\s*-\s*(\w+)\s*", value or "")
if value is None and not details:
    details.append(f"the flow does not set {setting}")
elif value is not None and not (range_match and all(tech.findLayer(name) for name in range_match.groups())):
    details.append(f"{setting} = '{value}' is not a layer range such as M2-M6")
elif value is not None and range_match.group(2) != top_layer.getName():
    details.append(f"{setting} = {value} tops at {range_match.group(2)}, not {top_layer.getName()}")


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if operation == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            layers.add(via.getTopLayer())
        elif decoder.getLayer() is not None:
            layers.add(decoder.getLayer())
        operation = decoder.next()
    return layers


highest = {}
for net in block.getNets():
    if net.getSigType() in SUPPLY:
        continue
    layers = set()
    if net.getWire() is not None:
        layers |= wire_layers(net.getWire())
    layers |= {guide.getLayer() for guide in net.getGuides()}
    for layer in layers:
        if layer.getRoutingLevel() > highest.get("wires", (0, None, None))[0]:
            highest["wires"] = (layer.getRoutingLevel(), layer.getName(), net.getName())
for bterm in block.getBTerms():
    if bterm.getSigType() in SUPPLY:
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer()
            if layer.getRoutingLevel() > highest.get("pins", (0, None, None))[0]:
                highest["pins"] = (layer.getRoutingLevel(), layer.getName(), bterm.getName())

limit = top_layer.getRoutingLevel()
for kind, (level_number, layer_name, owner) in highest.items():
    if level_number > limit:
        details.append(f"signal {kind} reach {layer_name} (first {owner}), above {top_layer.getName()}")
if block.getMaxRoutingLayer() > limit:
    details.append(f"the database sets routing level {block.getMaxRoutingLayer()} as its top")
found = ", ".join(f"{kind} up to {layer_name}" for kind, (_, layer_name, _) in sorted(highest.items()))
text = f"{setting} = {value or 'unset'}, {found or 'no signal shapes'}" + ("" if "wires" in highest else ", no signal wires yet")
report("FAIL" if details else "PASS", "routing layers", text, details)

# ============================================================================
# Channels and notch
# ============================================================================

if "channel_max_um" in targets:
    details = []
    limit = target("channel_max_um")
    rows = {}
    for macro in macros:
        if macro.getMaster().getName() == target("slice_master"):
            box = corners(macro.getBBox())
            rows.setdefault(box[1], []).append((box, macro.getName()))
    widths = []
    for members in rows.values():
        members.sort()
        for (left, left_name), (right, right_name) in zip(members, members[1:]):
            width = um(right[0] - left[2])
            widths.append(width)
            if not 0 <= width <= limit:
                details.append(f"{left_name} to {right_name} is {width:.3f} um")
    text = (f"{len(widths)} channels, {min(widths):.3f} to {max(widths):.3f} um (at most {limit} um)"
            if widths else "no channels")
    report("FAIL" if details or not widths else "PASS", "channels", text, details)

if "notch_share_min_pct" in targets:
    low, high = target("notch_share_min_pct"), target("notch_share_max_pct")
    bounding = (die_box[2] - die_box[0]) * (die_box[3] - die_box[1])
    share = 100 * (bounding - polygon_area(die_points)) / bounding
    size = f"{um(notch[2] - notch[0]):.3f} x {um(notch[3] - notch[1]):.3f} um" if notch else "no notch"
    report("PASS" if low <= share <= high else "FAIL", "notch",
           f"{share:.2f}% of {um(die_box[2]):.3f} x {um(die_box[3]):.3f} um ({low} to {high}%), {size}")

# ============================================================================
# Verdict
# ============================================================================

failed = verdicts.count("FAIL")
print(f"check_floorplan: {level}, {len(verdicts)} items, {failed} failed")
if failed:
    sys.exit(1)
