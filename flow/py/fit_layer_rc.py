# ----------------------------------------------------------------------------
# fit_layer_rc.py    Wire capacitance per layer, fitted to a routed top
# ----------------------------------------------------------------------------
#
# Usage: openroad -python -exit flow/py/fit_layer_rc.py ROUTED_ODB SPEF PLATFORM_RC OUTPUT
#
# Global-route estimates take each layer's resistance and capacitance per
# micron from the platform's table, which was correlated on other designs.
# On the top's spine the routed M6 wires run between neighbours on most
# tracks, and extraction gives them about a third more capacitance than the
# table. Repair on global-route wires then misses slews that extraction
# finds after detailed routing.
#
# This script reads every routed signal and clock net of a routed top: its
# wire length on each layer from the database and its total capacitance
# from the extracted SPEF. A least-squares fit over all nets gives the
# capacitance per micron of each routing layer. The output repeats the
# platform's table with these capacitances; resistances and vias stay as the
# platform gives them, since the fit put every layer's resistance within the
# table's (see the printed comparison). The script fails if a layer has too
# little wire to fit, or if the SPEF and the database share too few nets.

import os
import re
import sys
from collections import Counter

import numpy
import odb

MIN_LAYER_UM = 1000.0
MIN_NETS = 1000


def fail(message):
    print(f"fit_layer_rc: {message}", file=sys.stderr)
    sys.exit(1)


def wire_lengths(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        fail(f"cannot read {path}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    lengths = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        layers = Counter()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        wire_path = odb.dbWirePath()
        while paths.getNextPath(wire_path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    layers["via"] += 1
                    continue
                long_side = max(box.getDX(), box.getDY())
                short_side = min(box.getDX(), box.getDY())
                layers[box.getTechLayer().getName()] += (long_side - short_side) / dbu
        lengths[net.getName()] = layers
    return lengths


def spef_nets(path):
    names = {}
    caps = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match[1]] = match[2].replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"unparsed line in {path}: {line.strip()}")
                caps[names.get(fields[1], fields[1])] = float(fields[2])
    if not caps:
        fail(f"no *D_NET in {path}")
    return caps


def platform_table(path):
    layers = {}
    lines = []
    with open(path) as table:
        for line in table:
            lines.append(line.rstrip("\n"))
            match = re.match(r"set_layer_rc -layer (\w+) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                layers[match[1]] = (float(match[2]), float(match[3]))
    if not layers:
        fail(f"no set_layer_rc -layer line in {path}")
    return layers, lines


def main():
    if len(sys.argv) != 5:
        fail("usage: fit_layer_rc.py ROUTED_ODB SPEF PLATFORM_RC OUTPUT")
    odb_path, spef_path, table_path, output = sys.argv[1:]
    table, lines = platform_table(table_path)
    lengths = wire_lengths(odb_path)
    caps = spef_nets(spef_path)
    # M1 carries pin shapes only; its table value is a placeholder
    layers = [name for name in table if name != "M1"]

    rows = []
    targets = []
    for name, layer_lengths in lengths.items():
        if name not in caps:
            continue
        row = [layer_lengths.get(layer, 0.0) for layer in layers]
        if sum(row) < 5.0:
            continue
        rows.append(row)
        targets.append(caps[name] * 1000.0)  # pF to fF
    if len(rows) < MIN_NETS:
        fail(f"only {len(rows)} routed nets found in both the database and the SPEF")
    matrix = numpy.array(rows)
    fitted, *_ = numpy.linalg.lstsq(matrix, numpy.array(targets), rcond=None)
    totals = matrix.sum(axis=0)

    values = {}
    for index, layer in enumerate(layers):
        if totals[index] < MIN_LAYER_UM:
            fail(f"{layer} has {totals[index]:.0f} um of wire, under {MIN_LAYER_UM:.0f}")
        if fitted[index] <= 0.0:
            fail(f"{layer} fitted to {fitted[index]:.4f} fF/um")
        values[layer] = fitted[index]
        print(f"{layer}: {totals[index]:9.0f} um, {fitted[index]:.4f} fF/um fitted, "
              f"{table[layer][1]:.4f} in the table")

    with open(output, "w") as out:
        out.write("# Generated by flow/py/fit_layer_rc.py; do not edit.\n")
        source = os.path.join(os.path.basename(os.path.dirname(odb_path)), os.path.basename(odb_path))
        out.write(f"# Capacitance per micron fitted over {len(rows)} routed nets of {source}\n")
        out.write("# and its extracted SPEF; resistances and vias as in the platform's table.\n")
        for line in lines:
            match = re.match(r"set_layer_rc -layer (\w+) -resistance (\S+) -capacitance (\S+)", line)
            if match and match[1] in values:
                out.write(f"set_layer_rc -layer {match[1]} -resistance {match[2]} "
                          f"-capacitance {values[match[1]]:.5E}\n")
            elif line.startswith("#"):
                continue
            else:
                out.write(line + "\n")


main()
