# ----------------------------------------------------------------------------
# gate_netlist.py    Kit cell models and netlist reading
# ----------------------------------------------------------------------------

import gzip
import json
import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM = "fakeram_256x128"
SRAM_MODEL = ROOT / "tb" / "models" / f"{SRAM}.sv"
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CELL_NAME = re.compile(r"\b(\w+_ASAP7_75t_(L|SL|R))\b")


class CannotRun(Exception):
    pass


def platform():
    home = os.environ.get("FLOW_HOME")
    folder = Path(home or "") / "platforms" / "asap7"
    if not home or not (folder / "lib" / "NLDM").is_dir():
        raise CannotRun(f"the ASAP7 platform is not under FLOW_HOME ({home or 'unset'})")
    return folder


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CannotRun(f"{name} is not on PATH")
    return path


def run(command, log, timeout, cwd=None):
    """Runs a tool with its output in log; a failure or time-out raises CannotRun."""
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log, "w") as file:
            result = subprocess.run([str(part) for part in command], stdout=file, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
    if result.returncode:
        tail = "\n".join(log.read_text(errors="replace").splitlines()[-15:])
        raise CannotRun(f"{Path(command[0]).name} failed with {result.returncode}, see {log}\n{tail}")
    return log.read_text(errors="replace")


def existing(paths, what):
    for path in paths:
        if not Path(path).is_file():
            raise CannotRun(f"no {what} {path}")
    return [Path(path) for path in paths]


# ============================================================================
# Liberty
# ============================================================================

def used_flavours(netlists):
    found = set()
    for netlist in netlists:
        found.update(match.group(2) for match in CELL_NAME.finditer(Path(netlist).read_text(errors="replace")))
    return sorted(found)


def kit_liberty(flavours, corner, folder=None):
    """The kit's Liberty files of a corner; with a folder, plain copies there, since Yosys reads no gzip."""
    nldm = platform() / "lib" / "NLDM"
    paths = []
    for flavour in flavours:
        for group in LIBERTY_GROUPS:
            found = sorted(nldm.glob(f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_{corner}_nldm_*.lib*"))
            if not found:
                raise CannotRun(f"no {group} {FLAVOURS[flavour]} Liberty for corner {corner} in {nldm}")
            paths.append(found[-1])
    paths.append(nldm / f"{SRAM}.lib")
    if folder is None:
        return existing(paths, "Liberty file")

    folder.mkdir(parents=True, exist_ok=True)
    plain = []
    for path in existing(paths, "Liberty file"):
        copy = folder / path.name.removesuffix(".gz")
        if not copy.exists() or copy.stat().st_mtime < path.stat().st_mtime:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rb") as source, open(copy, "wb") as target:
                shutil.copyfileobj(source, target)
        plain.append(copy)
    return plain


# ============================================================================
# Cell models
# ============================================================================

# Yosys leaves clock gates out of the models it derives from Liberty. The
# latch is open while CLK is low, as in the kit's cell.
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;
  reg    enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def cell_models(netlists, folder):
    """Verilog models of the kit cells, derived from Liberty, and the cells' kinds for tracing."""
    flavours = used_flavours(netlists)
    if not flavours:
        raise CannotRun("the netlists use no ASAP7 cell")
    libraries = [path for path in kit_liberty(flavours, "TT", folder / "liberty") if path.stem != SRAM]
    models = folder / "cells.v"
    described = folder / "cells.json"
    script = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    script += [f"write_verilog -noattr {models}", f"write_json {described}"]
    run([tool("yosys"), "-q", "-p", "; ".join(script)], folder / "logs" / "cells.log", 600)

    kinds = {name: kind_of(module) for name, module in json.loads(described.read_text())["modules"].items()}
    gates = sorted({match.group(1) for netlist in netlists
                    for match in CELL_NAME.finditer(Path(netlist).read_text(errors="replace"))
                    if match.group(1).startswith("ICG")})
    with open(models, "a") as file:
        for name in gates:
            file.write(CLOCK_GATE_MODEL.format(name=name))
            kinds[name] = "clock gate"
    return models, kinds


def kind_of(module):
    ports = module["ports"]
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    cells = [cell["type"] for cell in module["cells"].values()]
    if {"SE", "SI", "CLK"} <= set(inputs):
        return "scan flop"
    if len(inputs) == 1 and len(outputs) == 1:
        if ports[outputs[0]]["bits"] == ports[inputs[0]]["bits"] and not cells:
            return "buffer"
        if cells == ["$_NOT_"]:
            return "inverter"
    return "logic"


# ============================================================================
# Structure
# ============================================================================

def read_design(netlists, top, folder):
    """The linked netlists as Yosys writes them in JSON, with kit cells as black boxes."""
    libraries = kit_liberty(used_flavours(netlists) or ["L"], "TT", folder / "liberty")
    structure = folder / "design.json"
    script = [f"read_liberty -lib {path}" for path in libraries]
    script += [f"read_verilog {netlist}" for netlist in netlists]
    script += [f"hierarchy -check -top {top}", f"write_json {structure}"]
    run([tool("yosys"), "-q", "-p", "; ".join(script)], folder / "logs" / "design.log", 1200)
    return json.loads(structure.read_text())["modules"]


class Module:
    """One module of the design, with the driver of every bit."""

    def __init__(self, name, body):
        self.name = name
        self.ports = body["ports"]
        self.cells = body["cells"]
        self.drivers = {}
        for port, entry in self.ports.items():
            if entry["direction"] == "input":
                for index, bit in enumerate(entry["bits"]):
                    self.drivers[bit] = ("port", port, index)
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.drivers[bit] = ("cell", cell_name, pin, index)

    def input_pin(self, cell_name):
        directions = self.cells[cell_name].get("port_directions", {})
        inputs = [pin for pin, direction in directions.items() if direction == "input"]
        return inputs[0] if len(inputs) == 1 else None

    def bus(self, port):
        return self.ports.get(port, {}).get("bits", [])


def load_design_json(level):
    path = ROOT / "designs" / f"{level}.json"
    if not path.is_file():
        raise CannotRun(f"no design description {path}")
    return json.loads(path.read_text())


def clocks_and_resets(level):
    """Clock ports, and each reset port with its inactive value, from the level's design description."""
    description = load_design_json(level)
    clocks = [clock["port"] for clock in description.get("clocks") or []]
    resets = {}
    for reset in [description.get("reset")] + list(description.get("more_resets") or []):
        if reset:
            resets[reset["port"]] = 1 if reset["active"] == "low" else 0
    if not clocks:
        raise CannotRun(f"designs/{level}.json names no clock")
    return clocks, resets
