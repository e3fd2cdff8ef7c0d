#!/usr/bin/env python3
# ============================================================================
# power_activity.py  Gate-level workload run giving the SAIF for power
# ============================================================================
"""Run the locked bench on a gate netlist and write its SAIF activity.

The database (.odb, written out here as Verilog) or netlist (.v) replaces
the RTL under the bench of design.json, with cell models made from the
kit's Liberty, and Verilator runs the power workload over its whole length.
The run also counts, for each clock gate and each ungated register group,
the clock cycles in which any of its flops changes.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict, deque
from pathlib import Path

ROOT      = Path(__file__).resolve().parents[1]
KIT       = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY   = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_DIR  = KIT / "sg13g2_sram/verilog"
SRAMS     = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
             "RM_IHPSG13_1P_512x16_c2_bm_bist"]
SRAM_CORE = "RM_IHPSG13_1P_core_behavioral_bm_bist"
OWN_CELLS = ROOT / "tb/models/sg13g2_cells.v"

WORKLOAD    = "+test=workload_a +seed=1"
TOP         = "blc_power_top"
BENCH_SCOPE = f"{TOP}.blc_tb.dut"
SAIF_SCOPE  = f"{TOP}/blc_tb/dut"
COMPILE_S   = 1800
RUN_S       = 1800

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# Cells that pass a clock, with the input pins followed and the output. Scan
# muxes are followed from A0 only, the functional input, as the SDC's
# set_disable_timing does for A1.
#   cell pattern                               inputs          output
CLOCK_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate)\w*$"),   ("A",),         "X"),
    (re.compile(r"sg13g2_inv_\d+$"),            ("A",),         "Y"),
    (re.compile(r"sg13g2_s?lgcp_\d+$"),         ("CLK",),       "GCLK"),
    (re.compile(r"sg13g2_mux2_\d+$"),           ("A0",),        "X"),
    (re.compile(r"sg13g2_or2_\d+$"),            ("A", "B"),     "X"),
]
GATE_CELL  = re.compile(r"sg13g2_slgcp_\d+$")
FLOP_CELL  = re.compile(r"sg13g2_s?df\w+$")
SRAM_CELL  = re.compile(r"RM_IHPSG13_")
CORE_ROOT  = "u_clock_switch.u_core_mux.u_cell"
CLOCK_PORTS = ("ref_a", "ref_b", "bin_clk", "ring_clk")


class RunError(Exception):
    pass


# ============================================================================
# Tools
# ============================================================================

def run_tool(command, log, timeout, check=True):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                timeout=timeout)
    except FileNotFoundError:
        raise RunError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise RunError(f"{Path(command[0]).name} gave no result within {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if check and result.returncode != 0:
        raise RunError(f"{Path(command[0]).name} failed (exit {result.returncode}), see {log}")
    return result.stdout


# The bench stops with an error after BENCH FAIL, so its own lines are read
# before the exit status.
def run_bench(command, log):
    output = run_tool(command, log, RUN_S, check=False)
    lines = output.splitlines()
    if "BENCH PASS" not in lines:
        failed = [line for line in lines if line.startswith("ERROR")]
        raise RunError("the bench did not print BENCH PASS" + (f"; first: {failed[0]}" if failed else "")
                       + f", see {log}")
    return output


def netlist_from(path, folder):
    if not path.is_file():
        raise RunError(f"{path} does not exist")
    netlist = folder / "netlist.v"
    if path.suffix == ".v":
        shutil.copyfile(path, netlist)
        return netlist
    if path.suffix != ".odb":
        raise RunError(f"{path} is neither a database (.odb) nor a netlist (.v)")
    script = folder / "write_netlist.tcl"
    # Fill and decap cells have no logic and no model.
    script.write_text(
        f"read_db {path}\n"
        "set physical {}\n"
        "foreach library [[ord::get_db] getLibs] {\n"
        "    foreach master [$library getMasters] {\n"
        "        if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {\n"
        "            lappend physical [$master getName]\n"
        "        }\n"
        "    }\n"
        "}\n"
        f"write_verilog -remove_cells $physical {netlist}\n")
    run_tool(["openroad", "-no_init", "-threads", "1", "-exit", str(script)],
             folder / "write_netlist.log", 600)
    return netlist


def cell_models(folder):
    own = set(re.findall(r"^module\s+(\w+)", OWN_CELLS.read_text(), re.M))
    generated = folder / "liberty_cells.v"
    run_tool(["yosys", "-q", "-p",
              f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {generated}"],
             folder / "liberty_cells.log", 600)

    # Modules that tb/models/sg13g2_cells.v defines are dropped here.
    kept = []
    for block in re.split(r"(?=^module )", generated.read_text(), flags=re.M):
        name = re.match(r"module\s+(\w+)", block)
        if name is None or name.group(1) not in own:
            kept.append(block)
    models = folder / "cells.v"
    models.write_text("".join(kept))
    srams = [SRAM_DIR / f"{name}.v" for name in SRAMS] + [SRAM_DIR / f"{SRAM_CORE}.v"]
    return [models, OWN_CELLS], srams


def port_directions(files):
    outputs = defaultdict(set)
    ports = defaultdict(set)
    for path in files:
        for block in re.split(r"(?=^\s*module\s)", path.read_text(), flags=re.M):
            name = re.match(r"\s*module\s+(\w+)", block)
            if name is None:
                continue
            for direction, pin in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)", block, re.M):
                ports[name.group(1)].add(pin)
                if direction == "output":
                    outputs[name.group(1)].add(pin)
    return outputs, ports


# ============================================================================
# Netlist and clock network
# ============================================================================

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;\s*$", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN   = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+?)\s*;", re.M)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Instances, pins and nets of one flat netlist, with names unescaped."""

    def __init__(self, path, model_files):
        outputs, ports = port_directions(model_files)
        text = path.read_text()
        self.cells = {}
        self.pins = {}
        self.tokens = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "assign"):
                continue
            if cell not in ports:
                raise RunError(f"no model of cell {cell} (instance {plain(name)})")
            name = plain(name)
            connections = {}
            for pin, token in PIN.findall(body):
                if not token:
                    continue
                net = plain(token)
                self.tokens[net] = token
                connections[pin] = net
                if pin in outputs[cell]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.cells[name] = cell
            self.pins[name] = connections
        if ASSIGN.search(text):
            raise RunError(f"{path} joins nets with assign statements, which the clock tracing does not follow")

    def flops(self):
        return [name for name, cell in self.cells.items() if FLOP_CELL.match(cell)]

    def reference(self, net):
        token = self.tokens[net]
        return f"{BENCH_SCOPE}.{token} " if token.startswith("\\") else f"{BENCH_SCOPE}.{token}"


class ClockNetwork:
    """The clock cells and nets reached from the clock ports.

    Each domain starts at a port, except core_clk, which starts at the core
    mux's output; the clock switch cells above it are counted as the
    domain's switch levels from ref_a and ref_b.
    """

    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = {}
        self.nets = {}
        self.sinks = {}
        self.other_loads = []
        self.switch_levels = {}
        core_root = netlist.cells.get(CORE_ROOT)
        if core_root is None:
            raise RunError(f"no core clock mux {CORE_ROOT} in the netlist")
        core_net = netlist.pins[CORE_ROOT]["X"]

        for port in CLOCK_PORTS:
            if port not in netlist.loads:
                raise RunError(f"clock port {port} drives nothing in the netlist")
            self.walk(port, port, port, stop=CORE_ROOT)
        self.walk(core_net, "core_clk", core_net, stop=None)
        self.core_net = core_net
        for port in ("ref_a", "ref_b"):
            self.switch_levels[port] = self.levels_to(port, CORE_ROOT)

    # Cells from a port to a cell's input, through clock cells only
    def levels_to(self, port, target):
        queue = deque([(port, 0)])
        seen = {port}
        while queue:
            net, level = queue.popleft()
            for name, pin in self.netlist.loads.get(net, []):
                if name == target and pin != "A1":
                    return level + 1
                output = self.clock_rule(self.netlist.cells[name], pin)
                out_net = self.netlist.pins[name].get(output) if output else None
                if out_net and out_net not in seen:
                    seen.add(out_net)
                    queue.append((out_net, level + 1))
        raise RunError(f"{port} does not reach {target} through clock cells")

    def clock_rule(self, cell, pin):
        for pattern, inputs, output in CLOCK_CELLS:
            if pattern.match(cell):
                return output if pin in inputs else None
        return None

    # Breadth first from a root net; each net keeps its first parent.
    def walk(self, root_net, domain, sample_net, stop):
        self.nets.setdefault(root_net, {"domain": domain, "level": 0, "driver": None,
                                        "gate": None, "sample": sample_net})
        queue = deque([root_net])
        while queue:
            net = queue.popleft()
            record = self.nets[net]
            for name, pin in self.netlist.loads.get(net, []):
                cell = self.netlist.cells[name]
                if name == stop:
                    continue
                output = self.clock_rule(cell, pin)
                if output is not None:
                    if name in self.cells:
                        continue
                    out_net = self.netlist.pins[name].get(output)
                    gate = name if GATE_CELL.match(cell) else record["gate"]
                    self.cells[name] = {"input": net, "output": out_net, "domain": domain,
                                        "level": record["level"] + 1}
                    if out_net and out_net not in self.nets:
                        self.nets[out_net] = {"domain": domain, "level": record["level"] + 1,
                                              "driver": name, "gate": gate, "sample": sample_net}
                        queue.append(out_net)
                elif (FLOP_CELL.match(cell) and pin == "CLK") or (SRAM_CELL.match(cell) and pin == "A_CLK"):
                    if name not in self.sinks:
                        self.sinks[name] = {"net": net, "domain": domain, "level": record["level"],
                                            "gate": record["gate"], "sample": sample_net}
                elif not any(pattern.match(cell) for pattern, _, _ in CLOCK_CELLS):
                    self.other_loads.append((name, pin, net))

    def gates(self):
        return sorted(name for name in self.cells if GATE_CELL.match(self.netlist.cells[name]))

    def cells_above(self, net):
        found = []
        driver = self.nets[net]["driver"]
        while driver is not None:
            found.append(driver)
            driver = self.nets[self.cells[driver]["input"]]["driver"]
        return found

    # Every sink below the gate, through nested gates too. The clock
    # switch's gates pass every core_clk sink.
    def gated_sinks(self, gate):
        if self.cells[gate]["domain"] in ("ref_a", "ref_b"):
            return [name for name, sink in self.sinks.items() if sink["domain"] == "core_clk"]
        return [name for name, sink in self.sinks.items() if gate in self.cells_above(sink["net"])]


# ============================================================================
# Register groups
# ============================================================================

def base_name(instance):
    name = instance[:-4] if instance.endswith("_reg") else instance
    while True:
        stripped = re.sub(r"\[\d+\]$", "", name)
        if stripped == name:
            return name
        name = stripped


def register_groups(netlist, clocks):
    """Flops behind each clock gate, and ungated flops by register name.

    The clock switch's own gates sit above the core clock's root, so a
    core flop without a gate of its own counts as ungated.
    """
    groups = []
    for gate in clocks.gates():
        flops = [name for name in clocks.gated_sinks(gate) if FLOP_CELL.match(netlist.cells[name])]
        sample = netlist.pins[gate]["CLK"]
        groups.append({"kind": "gate", "name": gate, "domain": clocks.cells[gate]["domain"],
                       "flops": sorted(flops), "sample": sample})

    ungated = defaultdict(list)
    for name, sink in clocks.sinks.items():
        if FLOP_CELL.match(netlist.cells[name]) and sink["gate"] is None:
            ungated[(base_name(name), sink["domain"], sink["sample"])].append(name)
    for (base, domain, sample), flops in sorted(ungated.items()):
        groups.append({"kind": "registers", "name": base, "domain": domain,
                       "flops": sorted(flops), "sample": sample})
    return groups


def output_net(netlist, flop):
    pins = netlist.pins[flop]
    return pins.get("Q") or pins.get("Q_N")


# ============================================================================
# Bench wrapper
# ============================================================================

def write_wrapper(folder, saif, groups, netlist):
    wrapper = folder / f"{TOP}.sv"
    wrapper.write_text(
        "// Generated by scripts/power_activity.py for one netlist; do not edit\n"
        "`timescale 1ns/1ps\n"
        f"module {TOP};\n"
        "  blc_tb blc_tb ();\n"
        "  blc_power_monitor u_monitor ();\n"
        "\n"
        "  initial begin\n"
        f"    $dumpfile(\"{saif}\");\n"
        "    $dumpvars(0, blc_tb.dut);\n"
        "  end\n"
        "endmodule\n")

    # Each group is sampled at the falling edge of its clock's root, once
    # the flops behind it have settled, and a cycle counts when any output
    # differs from the sample before.
    lines = ["// Generated by scripts/power_activity.py for one netlist; do not edit",
             "`timescale 1ns/1ps", "module blc_power_monitor;"]
    for index, group in enumerate(groups):
        outputs = [output_net(netlist, flop) for flop in group["flops"]]
        outputs = [net for net in outputs if net]
        group["bits"] = len(outputs)
        if not outputs:
            continue
        width = len(outputs)
        references = ",\n      ".join(netlist.reference(net) for net in outputs)
        sample = netlist.reference(group["sample"])
        lines += [
            f"  wire [{width - 1}:0] group_{index} = {{",
            f"      {references}}};",
            f"  logic [{width - 1}:0] group_{index}_last;",
            f"  longint group_{index}_cycles = 0;",
            f"  longint group_{index}_changes = 0;",
            f"  always @(negedge {sample}) begin",
            f"    if (group_{index}_cycles != 0 && group_{index} !== group_{index}_last)",
            f"      group_{index}_changes++;",
            f"    group_{index}_last = group_{index};",
            f"    group_{index}_cycles++;",
            "  end",
            f"  final $display(\"REGISTERS {index} %0d %0d\", group_{index}_cycles, group_{index}_changes);",
            ""]
    lines.append("endmodule")
    monitor = folder / "blc_power_monitor.sv"
    monitor.write_text("\n".join(lines) + "\n")
    return wrapper, monitor


def write_trace_config(folder, bench_files, monitor):
    # Packages would be a second top scope in the SAIF, which read_saif
    # rejects; the monitor's wide vectors are not wanted either.
    lines = ["`verilator_config"]
    for path in bench_files + [monitor]:
        if path == monitor or re.search(r"^\s*package\s", path.read_text(), re.M):
            lines.append(f"tracing_off -file \"{path}\"")
    config = folder / "trace.vlt"
    config.write_text("\n".join(lines) + "\n")
    return config


def check_saif(saif):
    if not saif.is_file() or saif.stat().st_size == 0:
        raise RunError(f"the simulation wrote no SAIF ({saif} missing or empty)")
    with saif.open() as handle:
        head = handle.read(1 << 20)
    duration = re.search(r"\(DURATION (\d+)\)", head)
    if duration is None or int(duration.group(1)) == 0:
        raise RunError(f"{saif} has no duration")
    if not re.search(r"\(INSTANCE dut\b", head):
        raise RunError(f"{saif} has no scope {SAIF_SCOPE}")
    return int(duration.group(1))


# ============================================================================
# Run
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", type=Path, help="database (.odb) or gate netlist (.v)")
    parser.add_argument("--label", required=True, help="folder under build/power for the run's files")
    parser.add_argument("--workload", default=WORKLOAD, help=f"bench plusargs (default '{WORKLOAD}')")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator build jobs, at most 4")
    options = parser.parse_args()
    jobs = max(1, min(options.jobs, 4))

    folder = ROOT / "build" / "power" / options.label
    folder.mkdir(parents=True, exist_ok=True)
    saif = folder / "activity.saif"
    if saif.exists():
        saif.unlink()

    try:
        for tool in ("openroad", "yosys", "verilator"):
            if shutil.which(tool) is None:
                raise RunError(f"{tool} is not installed")
        design = json.loads((ROOT / "design.json").read_text())
        bench = design["bench"]
        period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "ref_a")
        bench_files = [ROOT / path for path in bench["files"]]

        # Netlist, models and clock network
        netlist_file = netlist_from(options.database.resolve(), folder)
        models, srams = cell_models(folder)
        netlist = Netlist(netlist_file, models + srams[:-1])
        clocks = ClockNetwork(netlist)
        groups = register_groups(netlist, clocks)
        unclocked = [name for name in netlist.flops() if name not in clocks.sinks]
        if unclocked:
            raise RunError(f"{len(unclocked)} flops reached from no clock port, first {unclocked[0]}")

        # Bench on the netlist
        wrapper, monitor = write_wrapper(folder, saif, groups, netlist)
        config = write_trace_config(folder, bench_files, monitor)
        includes = [f"-I{ROOT / path}" for path in bench["inc"]]
        binary = "blc_power"
        command = ["verilator", "--binary", "--timing", "-j", str(jobs),
                   "--trace-saif", "--trace-underscore",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "+define+FUNCTIONAL",
                   "--top-module", TOP, "-Mdir", str(folder / "obj"), "-o", binary,
                   *includes, str(config), str(wrapper), str(monitor),
                   *[str(path) for path in bench_files], str(netlist_file),
                   *[str(path) for path in models + srams]]
        run_tool(command, folder / "compile.log", COMPILE_S)
        plusargs = options.workload.split() + [f"+period_ns={period}"]
        output = run_bench([str(folder / "obj" / binary), *plusargs], folder / "run.log")
        duration_ps = check_saif(saif)

        counts = {}
        for line in output.splitlines():
            fields = line.split()
            if fields[:1] == ["REGISTERS"] and len(fields) == 4:
                counts[int(fields[1])] = (int(fields[2]), int(fields[3]))
        expected = [index for index, group in enumerate(groups) if group["bits"]]
        missing = [index for index in expected if index not in counts]
        if missing:
            raise RunError(f"{len(missing)} register groups gave no count, first {groups[missing[0]]['name']}")
    except (RunError, KeyError, StopIteration, json.JSONDecodeError) as error:
        print(f"POWER-ACTIVITY FAIL {error}")
        sys.exit(1)

    # Register groups and their changing cycles
    table = folder / "registers.tsv"
    with table.open("w") as handle:
        handle.write("kind\tname\tdomain\tflops\tbits\tcycles\tchanges\tsample\n")
        for index, group in enumerate(groups):
            cycles, changes = counts.get(index, (0, 0))
            handle.write(f"{group['kind']}\t{group['name']}\t{group['domain']}\t{len(group['flops'])}\t"
                         f"{group['bits']}\t{cycles}\t{changes}\t{group['sample']}\n")

    (folder / "run.txt").write_text(f"workload {options.workload} +period_ns={period}\n"
                                    f"netlist {options.database}\n")
    print(f"POWER-ACTIVITY PASS {options.workload} +period_ns={period}: BENCH PASS, "
          f"{duration_ps / 1e6:.1f} us in {saif.relative_to(ROOT)} ({saif.stat().st_size / 1e6:.1f} MB), "
          f"{len(netlist.cells)} instances, {len(groups)} register groups")


if __name__ == "__main__":
    main()
