#!/usr/bin/env python3
# ============================================================================
# run.py  Structural check of rst_n in the ring_clk domain
# ============================================================================
"""Hold the ring_clk registers to the core reset rule of the ring client.

Every register clocked by ring_clk through its test-mode multiplexer that
rst_n does not clear asynchronously may read, in the cone of its data and
enable inputs, neither a register that a reset derived from rst_n clears
asynchronously nor the rst_n port itself. The first stage of a synchronizer
is exempt. The cone of an enable includes the enable pins of the clock gates
between the register and the multiplexer.

The exit status is 0 when no register breaks the rule, 1 when one does, and
2 when the check cannot run or a fault cannot be planted.
"""

import argparse
import collections
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT      = Path(__file__).resolve().parents[2]
SCRIPT    = Path(__file__).resolve().parent / "netlist.tcl"
TIMEOUT_S = 300

# ----------------------------------------------------------------------------
# Design names
# ----------------------------------------------------------------------------
#   item                        name
RESET_PORT                    = "rst_n"
RING_CLOCK_ROOT               = "u_ring_clock_mux.u_cell"
CLOCK_GATE                    = "sg13g2_slgcp_1"
CLOCK_GATE_CLOCK              = "CLK"
FIRST_STAGE                   = "stage_first"
REGISTER_PREFIX               = "$driver$"

CLOCK_PORTS = {"CLK"}
ASYNC_PORTS = {"ARST", "ALOAD", "AD", "SET", "CLR"}
BITWISE     = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux"}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Each fault is planted in the netlist that the check reads, so that it does
# not depend on the text of the RTL. core-cleared-pointer clears the settings
# queue's write pointer by rst_n, which its gated rows then read as enable.
# reset-as-enable drives the test enable of the first row's clock gate from
# the rst_n port.
FAULTS = {
    "core-cleared-pointer": ("register", "u_settings_fifo.write_pointer"),
    "reset-as-enable":      ("gate", "u_settings_fifo.g_row[0].u_gate.u_cell"),
}


# ============================================================================
# Netlist
# ============================================================================
def read_netlist(work: Path) -> dict:
    netlist = work / "blc_ring_reset.json"
    files = json.loads((ROOT / "design.json").read_text())["files"]
    environment = dict(os.environ, RTL_FILES=" ".join(files), NETLIST=str(netlist),
                       FLOW_DIR=str(work))
    try:
        result = subprocess.run(["yosys", "-q", "-c", str(SCRIPT)], cwd=ROOT, env=environment,
                                capture_output=True, text=True, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"ring_reset: cannot run yosys: {error}")
        sys.exit(2)
    if result.returncode != 0 or not netlist.is_file():
        print("\n".join((result.stdout + result.stderr).splitlines()[-15:]))
        print("ring_reset: yosys failed")
        sys.exit(2)
    modules = json.loads(netlist.read_text())["modules"]
    top = json.loads((ROOT / "design.json").read_text())["top"]
    return modules[top]


class Design:
    def __init__(self, module: dict):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)
        self.port_of = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.port_of[bit] = name
        self.names = {}
        for name, net in module["netnames"].items():
            hidden = net.get("hide_name", 0)
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                label = f"{name}[{index}]" if width > 1 else name
                key = (hidden, name.count("."), len(name), label)
                if isinstance(bit, int) and (bit not in self.names or key < self.names[bit][0]):
                    self.names[bit] = (key, label)
        self.registers = {name for name, cell in self.cells.items()
                          if cell["type"].startswith("$") and "Q" in cell["connections"]}
        self.derived_memo = {}

    def bit_name(self, bit) -> str:
        if bit in self.driver and self.driver[bit][0] in self.registers:
            name, _, index = self.driver[bit]
            width = len(self.cells[name]["connections"]["Q"])
            label = register_name(name)
            return f"{label}[{index}]" if width > 1 else label
        if bit in self.names and not self.names[bit][0][0]:
            return self.names[bit][1]
        return ""

    def inputs(self, cell_name: str, port: str, index: int) -> list:
        """Input bits of a combinational cell that its output bit depends on."""
        cell = self.cells[cell_name]
        connections = cell["connections"]
        kind = cell["type"]
        width = len(connections.get("Y", []))
        same_width = all(len(connections[name]) == width for name in ("A", "B") if name in connections)
        if kind in BITWISE and same_width:
            found = [connections[name][index] for name in ("A", "B") if name in connections]
            if kind == "$mux":
                found += connections["S"]
            if kind == "$bwmux":
                found.append(connections["S"][index])
            return found
        if kind == "$pmux" and len(connections["A"]) == width:
            cases = len(connections["S"])
            found = [connections["A"][index]] + list(connections["S"])
            found += [connections["B"][case * width + index] for case in range(cases)]
            return found
        return [bit for name, direction in cell.get("port_directions", {}).items()
                if direction == "input" for bit in connections[name]]

    def derived(self, bit) -> bool:
        """True when a reset net follows rst_n, through logic and the
        asynchronous clears of registers."""
        if not isinstance(bit, int):
            return False
        if bit in self.derived_memo:
            return self.derived_memo[bit]
        self.derived_memo[bit] = False
        if self.port_of.get(bit) == RESET_PORT:
            found = True
        elif bit in self.driver:
            name, port, index = self.driver[bit]
            if name in self.registers:
                found = self.cleared_by_reset(name)
            else:
                found = any(self.derived(source) for source in self.inputs(name, port, index))
        else:
            found = False
        self.derived_memo[bit] = found
        return found

    def cleared_by_reset(self, name: str) -> bool:
        connections = self.cells[name]["connections"]
        return any(self.derived(bit) for port in ASYNC_PORTS if port in connections
                   for bit in connections[port])

    def clock_root(self, name: str):
        """The cell at the root of a register's clock, and the enable bits
        of the clock gates on the way."""
        enables = []
        bit = self.cells[name]["connections"]["CLK"][0]
        while bit in self.driver:
            cell_name = self.driver[bit][0]
            cell = self.cells[cell_name]
            if cell["type"] != CLOCK_GATE:
                return cell_name, enables
            enables += [source for port, direction in cell["port_directions"].items()
                        if direction == "input" and port != CLOCK_GATE_CLOCK
                        for source in cell["connections"][port]]
            bit = cell["connections"][CLOCK_GATE_CLOCK][0]
        return self.port_of.get(bit, ""), enables


def register_name(cell_name: str) -> str:
    return cell_name[len(REGISTER_PREFIX):] if cell_name.startswith(REGISTER_PREFIX) else cell_name


# ============================================================================
# Faults
# ============================================================================
def plant(design: Design, fault: str):
    kind, target = FAULTS[fault]
    reset_bit = design.ports[RESET_PORT]["bits"][0]
    if kind == "register":
        name = REGISTER_PREFIX + target
        connections = design.cells.get(name, {}).get("connections", {})
        ports = [port for port in ("ARST", "ALOAD", "CLR") if port in connections]
        if not ports:
            print(f"ring_reset: fault {fault}, no register {target} with an asynchronous clear")
            sys.exit(2)
        connections[ports[0]] = [reset_bit] * len(connections[ports[0]])
    else:
        cell = design.cells.get(target)
        if cell is None or cell["type"] != CLOCK_GATE:
            print(f"ring_reset: fault {fault}, no clock gate {target}")
            sys.exit(2)
        cell["connections"]["SCE"] = [reset_bit]
    design.derived_memo.clear()


# ============================================================================
# Check
# ============================================================================
def cone_sources(design: Design, roots: list):
    """Registers cleared by rst_n and the rst_n port in the cone of the
    roots, each with the first path found to it."""
    parent = {}
    queue = collections.deque()
    for bit in roots:
        if isinstance(bit, int) and bit not in parent:
            parent[bit] = None
            queue.append(bit)
    found = {}
    while queue:
        bit = queue.popleft()
        source = None
        if design.port_of.get(bit) == RESET_PORT:
            source = f"port {RESET_PORT}"
        elif bit in design.driver:
            name, port, index = design.driver[bit]
            if name in design.registers:
                if design.cleared_by_reset(name):
                    source = f"register {register_name(name)}"
            else:
                for input_bit in design.inputs(name, port, index):
                    if isinstance(input_bit, int) and input_bit not in parent:
                        parent[input_bit] = bit
                        queue.append(input_bit)
        if source and source not in found:
            path = []
            step = bit
            while step is not None:
                label = design.bit_name(step)
                if label and (not path or path[-1] != label):
                    path.append(label)
                step = parent[step]
            found[source] = path
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--fault", choices=sorted(FAULTS),
                        help="plant this fault in the netlist; the check must then fail")
    options = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        module = read_netlist(Path(work))
    design = Design(module)
    if RESET_PORT not in design.ports or RING_CLOCK_ROOT not in design.cells:
        print(f"ring_reset: no port {RESET_PORT} or no cell {RING_CLOCK_ROOT} in the netlist")
        sys.exit(2)
    if options.fault:
        plant(design, options.fault)

    # Registers of the ring_clk domain
    ring, cleared, first, checked = [], [], [], []
    for name in sorted(design.registers):
        if "CLK" not in design.cells[name]["connections"]:
            continue
        root, enables = design.clock_root(name)
        if root != RING_CLOCK_ROOT:
            continue
        ring.append(name)
        if design.cleared_by_reset(name):
            cleared.append(name)
        elif register_name(name).split(".")[-1] == FIRST_STAGE:
            first.append(name)
        else:
            checked.append((name, enables))
    if not checked:
        print(f"ring_reset: no register clocked through {RING_CLOCK_ROOT} to check")
        sys.exit(2)

    # Data and enable cones
    failures = 0
    for name, enables in checked:
        connections = design.cells[name]["connections"]
        roots = [bit for port, bits in connections.items()
                 if port not in CLOCK_PORTS | ASYNC_PORTS | {"Q"} for bit in bits] + enables
        sources = cone_sources(design, roots)
        if sources:
            failures += 1
        for source, path in sources.items():
            print(f"FAIL {register_name(name)} reads {source}")
            print(f"     {' > '.join(path)} > {register_name(name)}")

    label = f"fault {options.fault}" if options.fault else "RTL"
    print(f"ring_reset: {label}, {len(ring)} ring_clk registers, {len(cleared)} cleared by rst_n, "
          f"{len(first)} first synchronizer stages, {len(checked)} checked, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
