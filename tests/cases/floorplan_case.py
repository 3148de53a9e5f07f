# ----------------------------------------------------------------------------
# floorplan_case.py    Small placed slice and top with defects
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import flow_settings

CELL = "{}_ASAP7_75t_L"
SRAM = "fakeram_256x128"
OUTPUTS = ("scan_out", "ifft_valid")
# The slice's core is sized so that the SRAMs and the few cells fill 53% of it
DIE = (0, 0, 151200, 91260)
CORE = (1080, 1080, 150120, 90180)
CELL_ROW_Y = 88560
CHAIN_LENGTH = 3

# The top as the plan lays it out, with slices of 150 x 136 um and 12 um
# channels
SLICE_SIZE = (150000, 136000)
SLICE_PITCH = 162000
SLICE_HALO = 1000
WEST_COLUMN = 19980
ROW_2_Y = 166050
TOP_DIE = (817980, 302050)
NOTCH_CORNER = (515970, 147960)

# The SRAM row as the slice floorplan lays it out: pin edges of an MY and an
# R0 macro share a 13 um channel, and the backs of a pair are 2.16 um apart
SRAM_ROW = [("MY", 1080), ("R0", 30780), ("MY", 49680), ("R0", 79380), ("MY", 98280)]
SRAM_ROW_Y = 2160
SRAM_HALO = 1080


def load_views():
    db = odb.dbDatabase.create()
    views = flow_settings.read(["TECH_LEF", "CELL_LEFS", "SRAM_LEF"])
    for path in [views["TECH_LEF"], *views["CELL_LEFS"].split(), views["SRAM_LEF"]]:
        odb.read_lef(db, path)
    return db


def place(inst, x, y, orient="R0", status="PLACED"):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus(status)


def connect(block, net_name, *pins):
    net = block.findNet(net_name) or odb.dbNet_create(block, net_name)
    for pin in pins:
        if isinstance(pin, odb.dbBTerm):
            pin.connect(net)
        else:
            inst_name, terminal = pin
            block.findInst(inst_name).findITerm(terminal).connect(net)
    return net


def pin_box(block, bterm, layer_name, box):
    for pin in bterm.getBPins():
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, block.getDb().getTech().findLayer(layer_name), *box)
    pin.setPlacementStatus("FIRM")


def port(block, name, layer_name, box):
    net = odb.dbNet_create(block, name)
    bterm = odb.dbBTerm_create(net, name)
    bterm.setIoType("OUTPUT" if name.startswith(OUTPUTS) else "INPUT")
    pin_box(block, bterm, layer_name, box)
    return net


def cell(block, master, name, x, y=CELL_ROW_Y):
    inst = odb.dbInst_create(block, block.getDb().findMaster(CELL.format(master)), name)
    place(inst, x, y)
    return inst


def new_block(db, name):
    chip = odb.dbChip_create(db, db.getTech())
    return odb.dbBlock_create(chip, name)


# ============================================================================
# Slice case
# ============================================================================

def build_slice(output):
    db = load_views()
    block = new_block(db, "prec_slice")
    block.setDieArea(odb.Rect(*DIE))
    block.setCoreArea(odb.Rect(*CORE))
    site = db.findMaster(CELL.format("BUFx2")).getSite()
    for index in range((CORE[3] - CORE[1]) // site.getHeight()):
        odb.dbRow_create(block, f"ROW_{index}", site, CORE[0], CORE[1] + index * site.getHeight(),
                         "R0" if index % 2 == 0 else "MX", "HORIZONTAL",
                         (CORE[2] - CORE[0]) // site.getWidth(), site.getWidth())

    # Ports
    names = ["core_clk", "scan_en", "scan_in[0]", "scan_in[1]", "data_in[0]", "data_in[1]", "data_in[2]",
             "scan_out[0]", "scan_out[1]"]
    for index, name in enumerate(names):
        x = 60000 + index * 576
        port(block, name, "M5", (x - 12, DIE[3] - 192, x + 12, DIE[3]))

    # SRAMs
    for index, (orient, x) in enumerate(SRAM_ROW):
        sram = odb.dbInst_create(block, db.findMaster(SRAM), f"g_ram_{index}.u_ram")
        place(sram, x, SRAM_ROW_Y, orient, "FIRM")
        sram.setHalo(SRAM_HALO, SRAM_HALO, SRAM_HALO, SRAM_HALO, False)

    # Clock tree and gate
    cell(block, "BUFx2", "clock_buffer", 40000)
    cell(block, "ICGx1", "u_gate.u_icg", 42000)
    connect(block, "core_clk", ("clock_buffer", "A"))
    connect(block, "clock", ("clock_buffer", "Y"), ("u_gate.u_icg", "CLK"),
            *[(f"g_ram_{index}.u_ram", "clk") for index in range(len(SRAM_ROW))])
    connect(block, "data_in[0]", ("u_gate.u_icg", "ENA"))
    connect(block, "scan_en", ("u_gate.u_icg", "SE"))

    # Two chains of scan flops, each ending in a buffer at its port
    x = 46000
    for chain in range(2):
        previous = f"scan_in[{chain}]"
        for position in range(CHAIN_LENGTH):
            name = f"data_{chain}_{position}_reg"
            cell(block, "SDFHx1", name, x)
            x += 2000
            connect(block, "gated_clock", (name, "CLK"))
            connect(block, f"data_in[{1 + position % 2}]", (name, "D"))
            connect(block, "scan_en", (name, "SE"))
            connect(block, previous, (name, "SI"))
            previous = f"data_{chain}_{position}"
            connect(block, previous, (name, "QN"))
        cell(block, "BUFx2", f"scan_out_buffer_{chain}", x)
        x += 2000
        connect(block, previous, (f"scan_out_buffer_{chain}", "A"))
        connect(block, f"scan_out[{chain}]", (f"scan_out_buffer_{chain}", "Y"))
    connect(block, "gated_clock", ("u_gate.u_icg", "GCLK"))

    odb.write_db(db, output)


# ============================================================================
# Top case
# ============================================================================

def slice_master(db):
    library = odb.dbLib_create(db, "prec_slice", db.getTech(), "/")
    master = odb.dbMaster_create(library, "prec_slice")
    master.setType("BLOCK")
    master.setWidth(SLICE_SIZE[0])
    master.setHeight(SLICE_SIZE[1])
    layer = db.getTech().findLayer("M5")
    for index, (name, direction) in enumerate([("core_clk", "INPUT"), ("scan_in[0]", "INPUT"), ("scan_in[1]", "INPUT"),
                                               ("scan_out[0]", "OUTPUT"), ("scan_out[1]", "OUTPUT")]):
        mterm = odb.dbMTerm_create(master, name, direction, "SIGNAL")
        x = 70000 + index * 576
        odb.dbBox_create(odb.dbMPin_create(mterm), layer, x - 12, SLICE_SIZE[1] - 192, x + 12, SLICE_SIZE[1])
    master.setFrozen()
    return master


def l_outline(notch_x):
    points = odb.Points()
    for x, y in [(0, 0), (0, TOP_DIE[1]), (notch_x, TOP_DIE[1]), (notch_x, NOTCH_CORNER[1]),
                 (TOP_DIE[0], NOTCH_CORNER[1]), (TOP_DIE[0], 0)]:
        points.append(odb.Point(x, y))
    return odb.Polygon(points)


def build_top(output):
    db = load_views()
    master = slice_master(db)
    block = new_block(db, "prec_top")
    block.setDieArea(l_outline(NOTCH_CORNER[0]))

    # Slices
    for index in range(8):
        row_2 = index >= 5
        inst = odb.dbInst_create(block, master, f"u_slice_{index}")
        x = WEST_COLUMN + (index - 5 * row_2) * SLICE_PITCH
        place(inst, x, ROW_2_Y if row_2 else 0, "MX" if row_2 else "R0", "FIRM")
        inst.setHalo(SLICE_HALO, SLICE_HALO, SLICE_HALO, SLICE_HALO, False)

    # Ports on the west, notch and south edges
    for index, name in enumerate(["in_valid", "core_rst_n", "core_clk"]):
        y = 150000 + index * 480
        port(block, name, "M4", (0, y - 12, 500, y + 12))
    for index, name in enumerate(["ifft_req_valid", "ifft_valid"]):
        y = 220000 + index * 480
        port(block, name, "M4", (NOTCH_CORNER[0] - 500, y - 12, NOTCH_CORNER[0], y + 12))
    south = ["ahb_hsel", "fabric_clk", "scan_en"] + [f"scan_{kind}[{index}]" for kind in ("in", "out")
                                                    for index in range(20)]
    for index, name in enumerate(south):
        x = 1000 + index * 432
        port(block, name, "M3", (x - 9, 0, x + 9, 500))

    # Slice chains
    cell(block, "BUFx2", "core_clock_buffer", 5000, 150120)
    connect(block, "core_clk", ("core_clock_buffer", "A"))
    connect(block, "core_clock", ("core_clock_buffer", "Y"), *[(f"u_slice_{index}", "core_clk") for index in range(8)])
    for index in range(16):
        instance, bit = f"u_slice_{index // 2}", index % 2
        connect(block, f"scan_in[{index}]", (instance, f"scan_in[{bit}]"))
        connect(block, f"scan_out[{index}]", (instance, f"scan_out[{bit}]"))

    # Top chains, the fabric one starting on a synchroniser
    flops = {16: ["u_input.data_16_reg"], 17: ["u_input.data_17_reg"], 18: ["u_read.data_18_reg"],
             19: ["u_regs.u_ack_sync.stage1_reg", "u_regs.ack_reg"]}
    y = 20250
    for chain, names in flops.items():
        clock = "fabric_clk" if chain == 19 else "core_clock"
        previous = f"scan_in[{chain}]"
        for name in names:
            cell(block, "SDFHx1", name, 5000, y)
            y += 2700
            connect(block, clock, (name, "CLK"))
            connect(block, "in_valid", (name, "D"))
            connect(block, "scan_en", (name, "SE"))
            connect(block, previous, (name, "SI"))
            previous = name.replace("_reg", "")
            connect(block, previous, (name, "QN"))
        cell(block, "BUFx2", f"scan_out_buffer_{chain}", 5000, y)
        y += 2700
        connect(block, previous, (f"scan_out_buffer_{chain}", "A"))
        connect(block, f"scan_out[{chain}]", (f"scan_out_buffer_{chain}", "Y"))

    odb.write_db(db, output)


# ============================================================================
# Defects
# ============================================================================

def move_pin_south(block):
    bterm = block.findBTerm("data_in[1]")
    box = bterm.getBPins()[0].getBoxes()[0]
    pin_box(block, bterm, box.getTechLayer().getName(), (box.xMin(), 0, box.xMax(), 192))


def move_pin_north(block):
    bterm = block.findBTerm("ifft_valid")
    pin_box(block, bterm, "M3", (400000 - 9, TOP_DIE[1] - 500, 400000 + 9, TOP_DIE[1]))


def turn(block, name, orient):
    inst = block.findInst(name)
    inst.setPlacementStatus("PLACED")
    inst.setOrient(orient)
    inst.setPlacementStatus("FIRM")


def shift(block, name, dx):
    inst = block.findInst(name)
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + dx, y)
    inst.setPlacementStatus("FIRM")


def reconnect(block, inst_name, terminal, net_name):
    iterm = block.findInst(inst_name).findITerm(terminal)
    iterm.disconnect()
    iterm.connect(block.findNet(net_name))


def route_on_m7(block):
    net = block.findNet("data_in[2]")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(block.getDb().getTech().findLayer("M7"), "ROUTED")
    encoder.addPoint(60000, 89000)
    encoder.addPoint(70000, 89000)
    encoder.end()


def widen_slice(block):
    block.setDieArea(odb.Rect(DIE[0], DIE[1], DIE[2] + 40000, DIE[3]))
    block.setCoreArea(odb.Rect(CORE[0], CORE[1], CORE[2] + 40000, CORE[3]))


def tie_scan_outputs(block):
    tie = cell(block, "TIELOx1", "scan_tie", 30000)
    low = odb.dbNet_create(block, "scan_low")
    tie.findITerm("L").connect(low)
    for chain in range(2):
        reconnect(block, f"scan_out_buffer_{chain}", "A", "scan_low")


def add_stray_flop(block):
    flop = cell(block, "DFFHQNx1", "stray_reg", 30000)
    flop.findITerm("CLK").connect(block.findNet("gated_clock"))
    flop.findITerm("D").connect(block.findNet("data_in[1]"))


DEFECTS = {
    "sram_r90":       lambda block: turn(block, "g_ram_1.u_ram", "R90"),
    "pin_south":      move_pin_south,
    "no_halo":        lambda block: block.findInst("g_ram_2.u_ram").setHalo(0, 0, 0, 0, False),
    "cell_in_halo":   lambda block: place(block.findInst("data_0_0_reg"), 17820, 50220),
    "crowded":        lambda block: block.setCoreArea(odb.Rect(CORE[0], CORE[1], CORE[2], 86400)),
    "sparse":         widen_slice,
    "chain_broken":   lambda block: reconnect(block, "data_0_1_reg", "SI", "scan_en"),
    "clock_domain":   lambda block: reconnect(block, "data_1_1_reg", "CLK", "data_in[1]"),
    "sync_end":       lambda block: block.findInst("data_1_2_reg").rename(r"u_sync.stage1\[0\]_reg"),
    "stray_flop":     add_stray_flop,
    "wire_on_m7":     route_on_m7,
    "unstitched":     tie_scan_outputs,
    "slice_r0":       lambda block: turn(block, "u_slice_6", "R0"),
    "wide_channel":   lambda block: shift(block, "u_slice_2", 1000),
    "ifft_north":     move_pin_north,
    "slice_swapped":  lambda block: reconnect(block, "u_slice_1", "scan_in[0]", "scan_in[3]"),
    "fabric_chain":   lambda block: reconnect(block, "u_input.data_17_reg", "CLK", "fabric_clk"),
    "cell_in_notch":  lambda block: place(block.findInst("u_input.data_16_reg"), 600000, 250020),
    "small_notch":    lambda block: block.setDieArea(l_outline(NOTCH_CORNER[0] + 60000)),
}


def damage(source, output, defect):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    DEFECTS[defect](db.getChip().getBlock())
    odb.write_db(db, output)


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "build" and sys.argv[2] in ("slice", "top"):
        (build_slice if sys.argv[2] == "slice" else build_top)(sys.argv[3])
    elif len(sys.argv) == 5 and sys.argv[1] == "break" and sys.argv[4] in DEFECTS:
        damage(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit(f"usage: floorplan_case.py build slice|top OUTPUT | break INPUT OUTPUT {'|'.join(DEFECTS)}")
