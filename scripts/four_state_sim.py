# ----------------------------------------------------------------------------
# four_state_sim.py    Control outputs known after reset
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist
from gate_netlist import ROOT, CannotRun

CONTROL_OUTPUTS = ["in_ready", "ifft_req_ready", "ifft_valid", "ahb_hreadyout", "ahb_hresp"]

# Minimum lengths of the Interface Specification, section 7.3, each counted
# in cycles of the clock named with it
RESET_LENGTHS = {"core_rst_n": ("core_clk", 32), "ahb_hresetn": ("fabric_clk", 4)}

# An idle AHB-Lite bus keeps HREADY high
IDLE_HIGH = ("ahb_hready",)

parser = argparse.ArgumentParser(prog="four_state_sim.py")
parser.add_argument("--variant", default="base", help="top revision whose sign-off run wrote the netlist")
parser.add_argument("--slice", help="final netlist of prec_slice")
parser.add_argument("--top", help="final netlist of prec_top")
parser.add_argument("--out", help="work folder")
parser.add_argument("--cycles", type=int, default=200, help="core cycles checked after both resets end")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of build and run")
arguments = parser.parse_args()

name = f"prec_top-{arguments.variant}"
slice_netlist = Path(arguments.slice or ROOT / "build/signoff/prec_slice/layout/final.v")
top_netlist = Path(arguments.top or ROOT / f"build/signoff/{name}/layout/final.v")
netlists = [slice_netlist, top_netlist]
folder = Path(arguments.out or ROOT / "build" / "own_checks" / "four_state" / name).resolve()
verdicts = []


def report(state, item, text):
    verdicts.append(state)
    print(f"{state:4}  {item:16} {text}")


def stop(text):
    print(f"FAIL  {'run':16} {text}")
    print(f"four_state_sim: {name} could not run")
    sys.exit(1)


# ============================================================================
# Bench
# ============================================================================

def bench_text(ports, periods, released):
    connections = []
    for port, entry in ports.items():
        if port in periods or port in RESET_LENGTHS:
            value = port
        elif port in IDLE_HIGH:
            value = "1'b1"
        elif entry["direction"] == "input":
            value = "'0"
        else:
            value = port if port in CONTROL_OUTPUTS else ""
        connections.append(f"    .{port:<20}({value})")

    lines = [
        "`timescale 1ns/1ps",
        "module four_state_bench;",
        f"  localparam int CYCLES = {arguments.cycles};",
        "",
        *[f"  logic {clock} = 1'b0;" for clock in periods],
        *[f"  logic {reset} = 1'b0;" for reset in RESET_LENGTHS],
        *[f"  wire  {output};" for output in CONTROL_OUTPUTS],
        "",
        *[f"  always #{period / 2:g} {clock} = ~{clock};" for clock, period in periods.items()],
        "",
        "  prec_top dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Both resets are low from the start and each rises after its minimum length",
        *[line for reset, (clock, cycles) in RESET_LENGTHS.items() for line in (
            "  initial begin",
            f"    repeat ({cycles}) @(posedge {clock});",
            f"    {reset} <= 1'b1;",
            "  end",
        )],
        "",
        "  initial begin",
        f"    #{released:g};",
        "    for (int k = 0; k < CYCLES; k++) begin",
        "      @(negedge core_clk);",
        *[line for output in CONTROL_OUTPUTS for line in (
            f"      if ($isunknown({output}))",
            f'        $display("UNKNOWN {output} %b at cycle %0d", {output}, k);',
        )],
        "    end",
        '    $display("CHECK DONE");',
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
    description = gate_netlist.load_design_json("prec_top")
    periods = {clock["port"]: float(clock["period_ns"]) for clock in description.get("clocks") or []}
    for clock, _ in RESET_LENGTHS.values():
        if clock not in periods:
            raise CannotRun(f"designs/prec_top.json gives no period for {clock}")
    print(f"four_state_sim: {name} from {', '.join(str(path) for path in netlists)}")

    models, _ = gate_netlist.cell_models(netlists, folder)
    design = gate_netlist.read_design(netlists, "prec_top", folder)
    ports = design["prec_top"]["ports"]
    for port in [*CONTROL_OUTPUTS, *RESET_LENGTHS, *periods]:
        if port not in ports:
            raise CannotRun(f"prec_top has no port {port}")
except CannotRun as error:
    stop(str(error))

released = max(cycles * periods[clock] for clock, cycles in RESET_LENGTHS.values())
bench = folder / "four_state_bench.sv"
bench.write_text(bench_text(ports, periods, released))

try:
    sources = [bench, models, gate_netlist.SRAM_MODEL, *[path.resolve() for path in netlists]]
    gate_netlist.run([gate_netlist.tool("iverilog"), "-g2012", "-s", "four_state_bench", "-o",
                      folder / "four_state_bench.vvp", *sources], folder / "logs" / "build.log", arguments.timeout)
    log_text = gate_netlist.run([gate_netlist.tool("vvp"), "-n", folder / "four_state_bench.vvp"],
                                folder / "logs" / "run.log", arguments.timeout)
except CannotRun as error:
    stop(str(error))

if "CHECK DONE" not in log_text:
    stop(f"the bench ended early, see {folder / 'logs' / 'run.log'}")

# ============================================================================
# Verdict
# ============================================================================

resets = ", ".join(f"{reset} {cycles} {clock} cycles" for reset, (clock, cycles) in RESET_LENGTHS.items())
print(f"      {'resets':16} {resets}, checked for {arguments.cycles} core cycles from {released:g} ns")
for output in CONTROL_OUTPUTS:
    unknown = re.findall(rf"^UNKNOWN {output} (\S+) at cycle (\d+)$", log_text, re.M)
    if unknown:
        value, cycle = unknown[0]
        report("FAIL", output, f"unknown in {len(unknown)} of {arguments.cycles} cycles, first {value} in cycle {cycle}")
    else:
        report("PASS", output, f"known in all {arguments.cycles} cycles")

failed = verdicts.count("FAIL")
print(f"four_state_sim: {name}, {len(CONTROL_OUTPUTS)} control outputs, {failed} failed")
sys.exit(1 if failed else 0)
