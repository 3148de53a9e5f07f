# ----------------------------------------------------------------------------
# scan_shift_sim.py    Shift simulation of every scan chain
# ----------------------------------------------------------------------------

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist
from gate_netlist import ROOT, CannotRun

SHIFT_PORTS = ("scan_en", "scan_mode")
VERILATOR_FLAGS = ["--binary", "--timing", "--threads", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1"]

parser = argparse.ArgumentParser(prog="scan_shift_sim.py")
parser.add_argument("level", choices=["prec_slice", "prec_top"])
parser.add_argument("--variant", default="base", help="top revision whose sign-off run wrote the netlist")
parser.add_argument("--slice", help="final netlist of prec_slice")
parser.add_argument("--top", help="final netlist of prec_top")
parser.add_argument("--out", help="work folder")
parser.add_argument("--pattern-bits", type=int, default=64, help="bits compared at each scan_out")
parser.add_argument("--period-ns", type=float, default=10.0, help="shift clock period")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of build and run")
arguments = parser.parse_args()

name = arguments.level if arguments.level == "prec_slice" else f"prec_top-{arguments.variant}"
slice_netlist = Path(arguments.slice or ROOT / "build/signoff/prec_slice/layout/final.v")
top_netlist = Path(arguments.top or ROOT / f"build/signoff/prec_top-{arguments.variant}/layout/final.v")
netlists = [slice_netlist] if arguments.level == "prec_slice" else [slice_netlist, top_netlist]
folder = Path(arguments.out or ROOT / "build" / "own_checks" / "scan_shift" / name).resolve()
verdicts = []


def report(state, item, text):
    verdicts.append(state)
    print(f"{state:4}  {item:10} {text}")


def stop(text):
    print(f"FAIL  {'run':10} {text}")
    print(f"scan_shift_sim: {name} could not run")
    sys.exit(1)


# ============================================================================
# Chain trace
# ============================================================================

class Broken(Exception):
    pass


def pin_bit(cell_name, cell, pin, index=0):
    bits = cell["connections"].get(pin or "", [])
    if index >= len(bits):
        raise Broken(f"{pin} of {cell_name} is not connected")
    return bits[index]


def walk_back(modules, kinds, module, bit, prefix):
    """From a bit back to the module's scan_in: (scan_in bit, flops nearest scan_out first, inverted, slices)."""
    flops = []
    inverted = False
    slices = []
    seen = set()
    while True:
        if isinstance(bit, str):
            raise Broken(f"tied to constant {bit} in {module.name}")
        if bit in seen:
            raise Broken(f"loops in {module.name}")
        seen.add(bit)
        driver = module.drivers.get(bit)
        if driver is None:
            raise Broken(f"undriven in {module.name} after {flops[-1] if flops else 'scan_out'}")
        if driver[0] == "port":
            _, port, index = driver
            if port != "scan_in":
                raise Broken(f"reaches input {port}[{index}] of {module.name}")
            return index, flops, inverted, slices

        _, cell_name, pin, index = driver
        cell = module.cells[cell_name]
        kind = kinds.get(cell["type"])
        if cell["type"] in modules:
            if pin != "scan_out":
                raise Broken(f"comes out of {prefix}{cell_name} on {pin}")
            child = modules[cell["type"]]
            entry, inner, flipped, passed = walk_back(modules, kinds, child, child.bus("scan_out")[index],
                                                      f"{prefix}{cell_name}/")
            flops += inner
            inverted ^= flipped
            slices.append(f"{prefix}{cell_name}")
            slices += passed
            bit = pin_bit(f"{prefix}{cell_name}", cell, "scan_in", entry)
        elif kind in ("buffer", "inverter"):
            inverted ^= kind == "inverter"
            bit = pin_bit(f"{prefix}{cell_name}", cell, module.input_pin(cell_name))
        elif kind == "scan flop":
            flops.append(f"{prefix}{cell_name}")
            inverted ^= pin == "QN"
            bit = pin_bit(f"{prefix}{cell_name}", cell, "SI")
        elif not any(direction == "input" for direction in cell.get("port_directions", {}).values()):
            raise Broken(f"tied by {prefix}{cell_name} ({cell['type']})")
        else:
            raise Broken(f"passes {prefix}{cell_name} ({cell['type']}), which is no buffer, inverter or scan flop")


def scan_flops(modules, kinds, module, prefix=""):
    found = []
    for cell_name, cell in module.cells.items():
        if cell["type"] in modules:
            found += scan_flops(modules, kinds, modules[cell["type"]], f"{prefix}{cell_name}/")
        elif kinds.get(cell["type"]) == "scan flop":
            found.append(f"{prefix}{cell_name}")
    return found


# ============================================================================
# Bench
# ============================================================================

def bench_text(top, ports, clocks, resets, chains, cycles):
    lengths = ", ".join(str(len(chain["flops"]) if chain["traced"] else -1) for chain in chains)
    inverted = ", ".join(str(int(chain["inverted"])) for chain in chains)
    width = len(chains)
    generator = random.Random(arguments.seed)
    patterns = [f"{width}'b" + "".join(str(generator.getrandbits(1)) for _ in range(width)) for _ in range(cycles)]

    connections = []
    for port, entry in ports.items():
        if port in clocks:
            value = "clock"
        elif port in resets:
            value = f"1'b{resets[port]}"
        elif port in SHIFT_PORTS:
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif entry["direction"] == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port:<20}({value})")

    quarter = arguments.period_ns / 4
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_bench;",
        f"  localparam int CHAINS       = {width};",
        f"  localparam int CYCLES       = {cycles};",
        f"  localparam int PATTERN_BITS = {arguments.pattern_bits};",
        f"  localparam int LENGTH [CHAINS]  = '{{{lengths}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};",
        "",
        "  logic              clock = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire  [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] pattern [CYCLES];",
        "  int                errors [CHAINS];",
        "  int                compared [CHAINS];",
        "  int                first_error [CHAINS];",
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  initial begin",
        *[f"    pattern[{k}] = {value};" for k, value in enumerate(patterns)],
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      errors[c] = 0;",
        "      compared[c] = 0;",
        "      first_error[c] = -1;",
        "    end",
        "",
        "    // Bit k enters before rising edge k and leaves a chain of n flops before edge k + n",
        "    for (int k = 0; k < CYCLES; k++) begin",
        "      scan_in = pattern[k];",
        f"      #{quarter:g};",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (LENGTH[c] >= 0 && k >= LENGTH[c] && k < LENGTH[c] + PATTERN_BITS) begin",
        "          compared[c]++;",
        "          if (scan_out[c] !== (pattern[k - LENGTH[c]][c] ^ INVERTED[c])) begin",
        "            if (errors[c] == 0)",
        "              first_error[c] = k;",
        "            errors[c]++;",
        "          end",
        "        end",
        "      end",
        f"      #{quarter:g};",
        "      clock = 1'b1;",
        f"      #{2 * quarter:g};",
        "      clock = 1'b0;",
        "    end",
        "",
        "    for (int c = 0; c < CHAINS; c++)",
        '      $display("CHAIN %0d compared %0d errors %0d first %0d", c, compared[c], errors[c], first_error[c]);',
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# ============================================================================
# Run
# ============================================================================

try:
    gate_netlist.existing(netlists, "netlist")
    gate_netlist.existing([gate_netlist.SRAM_MODEL], "SRAM model")
    clocks, resets = gate_netlist.clocks_and_resets(arguments.level)
    print(f"scan_shift_sim: {name} from {', '.join(str(path) for path in netlists)}")

    models, kinds = gate_netlist.cell_models(netlists, folder)
    design = gate_netlist.read_design(netlists, arguments.level, folder)
    modules = {module: gate_netlist.Module(module, body) for module, body in design.items()
               if body.get("cells") or not body.get("attributes", {}).get("blackbox")}
    top = modules[arguments.level]
    for port in ("scan_in", "scan_out", *clocks):
        if not top.bus(port):
            raise CannotRun(f"{arguments.level} has no port {port}")
    if len(top.bus("scan_in")) != len(top.bus("scan_out")):
        raise CannotRun(f"{arguments.level} has {len(top.bus('scan_in'))} scan_in and {len(top.bus('scan_out'))} scan_out bits")
except CannotRun as error:
    stop(str(error))

# Chains from each scan_out back to its scan_in
chains = []
for index, bit in enumerate(top.bus("scan_out")):
    chain = {"index": index, "traced": False, "flops": [], "inverted": False, "slices": []}
    try:
        entry, flops, inverted, slices = walk_back(modules, kinds, top, bit, "")
        if entry != index:
            raise Broken(f"starts at scan_in[{entry}]")
        if not flops:
            raise Broken("holds no flop")
        chain.update(traced=True, flops=flops, inverted=inverted, slices=slices)
    except Broken as fault:
        chain["fault"] = str(fault)
    chains.append(chain)

longest = max((len(chain["flops"]) for chain in chains), default=0)
cycles = longest + arguments.pattern_bits
bench = folder / "scan_shift_bench.sv"
bench.write_text(bench_text(arguments.level, top.ports, clocks, resets, chains, cycles))

try:
    sources = [bench, models, gate_netlist.SRAM_MODEL, *[path.resolve() for path in netlists]]
    gate_netlist.run([gate_netlist.tool("verilator"), *VERILATOR_FLAGS, "-j", arguments.threads,
                      "--top-module", "scan_shift_bench", "-Mdir", folder / "obj", *sources],
                     folder / "logs" / "build.log", arguments.timeout)
    output = gate_netlist.run([folder / "obj" / "Vscan_shift_bench", f"+verilator+seed+{arguments.seed}",
                               "+verilator+rand+reset+2"], folder / "logs" / "run.log", arguments.timeout)
except CannotRun as error:
    stop(str(error))

if "SHIFT DONE" not in output:
    stop(f"the bench ended early, see {folder / 'logs' / 'run.log'}")
results = {int(index): (int(compared), int(errors), int(first))
           for index, compared, errors, first in
           re.findall(r"^CHAIN (\d+) compared (\d+) errors (\d+) first (-?\d+)$", output, re.M)}

# ============================================================================
# Verdict
# ============================================================================

for chain in chains:
    item = f"chain {chain['index']}"
    if not chain["traced"]:
        report("FAIL", item, f"not traced: {chain['fault']}")
        continue
    compared, errors, first = results.get(chain["index"], (0, 0, -1))
    polarity = "inverted" if chain["inverted"] else "true"
    through = f", through {' and '.join(chain['slices'])}" if chain["slices"] else ""
    text = f"{len(chain['flops'])} flops, {polarity} at scan_out{through}, {compared} bits compared"
    if compared != arguments.pattern_bits:
        report("FAIL", item, text + f", not {arguments.pattern_bits}")
    elif errors:
        report("FAIL", item, text + f", {errors} wrong from shift cycle {first}")
    else:
        report("PASS", item, text)

on_chains = [flop for chain in chains for flop in chain["flops"]]
every = scan_flops(modules, kinds, top)
missing = sorted(set(every) - set(on_chains))
twice = len(on_chains) - len(set(on_chains))
text = f"{len(set(on_chains))} of {len(every)} scan flops on the chains"
if missing:
    text += f", first missing {missing[0]}"
if twice:
    text += f", {twice} on more than one chain"
report("FAIL" if missing or twice else "PASS", "flops", text)

failed = verdicts.count("FAIL")
print(f"scan_shift_sim: {name}, {len(chains)} chains at {arguments.period_ns:g} ns, {failed} items failed")
sys.exit(1 if failed else 0)
