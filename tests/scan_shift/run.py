#!/usr/bin/env python3
# ============================================================================
# run.py  Scan shift simulation of the placed netlist, every chain
# ============================================================================

# Takes the placed or final database (.odb, written out as Verilog here) or
# a netlist (.v), follows each chain from scan_in[k] through the SCD pins to
# scan_out[k], and simulates shift mode in Icarus: test_mode and scan_en
# high, ref_a the only clock. Every chain gets 0011 repeated, then a random
# stream, then a random stream during which rst_n, bin_rst_n and ring_rst_n
# are each pulsed once. Each bit must leave after exactly the chain's length
# in cycles. With the reset ports high no flop may be cleared, whatever the
# reset synchronizers hold. In test mode a reset port drives its domain's
# clears directly, so a pulse must clear some flops, and exactly the flops
# whose RESET_B fell read 0 afterwards. The SRAMs must stay disabled and the
# functional outputs at zero.
#
# Cell models are generated from the kit's Liberty by Yosys, except those in
# tb/models/sg13g2_cells.v, which adds the clock gates that Yosys cannot
# read. Their flops update with nonblocking assignments, so the zero-delay
# clock buffers and gates in front of them cause no race.
#
# --broken bypass drives the core clears from the core reset synchronizer
# in a copy of the netlist, as if the test-mode multiplexer were missing.
# On the placed database of the first stitched flow, chains 0 to 6 then
# failed in every segment and 514 flops were cleared in 472 cycles with the
# reset ports high. --broken swap swaps the scan inputs of flops 100 and 101
# of chain 0, which cuts flop 100 out of the chain, and the chain check
# failed with 3576 of 3577 scan flops on chains.
#
# --lengths names the expected length of each chain, as rows of "chain
# flops" after that header, the format of the flow's chain reports. The run
# fails if a traced chain is longer or shorter, and names the chain. Without
# the option the lengths are not compared, and the run lists that as skipped.

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT      = Path(__file__).resolve().parents[2]
BUILD     = ROOT / "build" / "scan_shift"
PDK       = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY   = PDK / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_DIR  = PDK / "sg13g2_sram/verilog"
OWN_CELLS = ROOT / "tb/models/sg13g2_cells.v"
TESTBENCH = ROOT / "tests/scan_shift/blc_scan_shift_tb.sv"

CHAINS        = 8
MACROS        = 7
SEGMENT_SLACK = 16
PULSE_BITS    = {"rst_n": 8, "bin_rst_n": 9, "ring_rst_n": 10}
TIMEOUT_S     = 1800

BUFFER        = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER      = re.compile(r"sg13g2_inv_\d+$")
AND_GATE      = re.compile(r"sg13g2_and2_\d+$")


class RunError(Exception):
    pass


# ============================================================================
# Tools
# ============================================================================

def run_tool(command, log, timeout=TIMEOUT_S):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                timeout=timeout)
    except FileNotFoundError:
        raise RunError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise RunError(f"{command[0]} gave no result within {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RunError(f"{command[0]} failed, see {log}")
    return result.stdout


def netlist_from(path, folder):
    if not path.is_file():
        raise RunError(f"{path} does not exist")
    if path.suffix == ".v":
        return path
    if path.suffix != ".odb":
        raise RunError(f"{path} is neither a database (.odb) nor a netlist (.v)")
    netlist = folder / f"{path.stem}.v"
    script = folder / "write_netlist.tcl"
    # Fill and decap cells have no logic and no Liberty model.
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
             folder / "write_netlist.log")
    return netlist


def cell_models(folder):
    own = set(re.findall(r"^module\s+(\w+)", OWN_CELLS.read_text(), re.M))
    generated = folder / "liberty_cells.v"
    run_tool(["yosys", "-q", "-p",
              f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {generated}"],
             folder / "liberty_cells.log")

    # Modules that tb/models/sg13g2_cells.v defines are dropped here.
    kept = []
    for block in re.split(r"(?=^module )", generated.read_text(), flags=re.M):
        name = re.match(r"module\s+(\w+)", block)
        if name is None or name.group(1) not in own:
            kept.append(block)
    models = folder / "cells.v"
    models.write_text("".join(kept))
    return [models, OWN_CELLS]


def output_pins(files):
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
# Netlist and chains
# ============================================================================

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;\s*$", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN   = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+?)\s*;", re.M)


class Netlist:

    def __init__(self, text, outputs, ports):
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "assign"):
                continue
            if cell not in ports:
                raise RunError(f"no model of cell {cell} (instance {name})")
            connections = dict(PIN.findall(body))
            self.cells[name] = cell
            self.pins[name] = connections
            for pin, net in connections.items():
                if not net:
                    continue
                if pin in outputs[cell]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.aliases = {port: net for port, net in ASSIGN.findall(text)}

    def is_scan_flop(self, name):
        return "SCD" in self.pins[name] and "SCE" in self.pins[name]

    def scan_flops(self):
        return [name for name in self.cells if self.is_scan_flop(name)]

    def macros(self):
        return [name for name, cell in self.cells.items() if cell.startswith("RM_IHPSG13")]

    # Scan inputs and other endpoints reached from a net through buffers and
    # inverters, with the inversion on the way
    def reach(self, net, parity=0, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        for name, pin in self.loads.get(net, []):
            cell = self.cells[name]
            if pin == "SCD" and self.is_scan_flop(name):
                found.append((name, parity))
            elif BUFFER.match(cell) and pin == "A":
                found += self.reach(self.pins[name]["X"], parity, seen)
            elif INVERTER.match(cell) and pin == "A":
                found += self.reach(self.pins[name]["Y"], parity ^ 1, seen)
        return found

    # Whether a net reaches an output port through buffers, inverters and the
    # AND with test_mode that passes a chain to its port
    def reaches_port(self, net, port, parity=0, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return None
        seen.add(net)
        if self.aliases.get(port) == net or net == port:
            return parity
        for name, pin in self.loads.get(net, []):
            cell = self.cells[name]
            follow = None
            if BUFFER.match(cell) and pin == "A":
                follow = (self.pins[name]["X"], parity)
            elif INVERTER.match(cell) and pin == "A":
                follow = (self.pins[name]["Y"], parity ^ 1)
            elif AND_GATE.match(cell) and pin in ("A", "B"):
                follow = (self.pins[name]["X"], parity)
            if follow is not None:
                result = self.reaches_port(follow[0], port, follow[1], seen)
                if result is not None:
                    return result
        return None


class Chain:

    def __init__(self, index):
        self.index = index
        self.flops = []
        self.parities = []
        self.out_parity = 0
        self.error = None


def trace_chains(netlist):
    chains = []
    on_chain = set()
    for k in range(CHAINS):
        chain = Chain(k)
        chains.append(chain)
        net = f"scan_in[{k}]"
        while True:
            found = netlist.reach(net)
            if len(found) > 1:
                chain.error = f"{net} reaches {len(found)} scan inputs"
                break
            if not found:
                break
            flop, parity = found[0]
            if flop in on_chain:
                chain.error = f"{flop} is reached a second time"
                break
            on_chain.add(flop)
            chain.flops.append(flop)
            chain.parities.append(parity)
            net = netlist.pins[flop]["Q"]
        if chain.error is None:
            if not chain.flops:
                chain.error = f"scan_in[{k}] reaches no scan flop"
            else:
                parity = netlist.reaches_port(net, f"scan_out[{k}]")
                if parity is None:
                    chain.error = f"the last flop {chain.flops[-1]} does not reach scan_out[{k}]"
                else:
                    chain.out_parity = parity
    return chains, on_chain


# Expected length of each chain from a chain report. Lines starting with #
# are comments.
def expected_lengths(path):
    if not path.is_file():
        raise RunError(f"chain lengths: {path} does not exist")
    rows = [line.split() for line in path.read_text(errors="replace").splitlines()
            if line.strip() and not line.lstrip().startswith("#")]
    if not rows or rows[0] != ["chain", "flops"]:
        raise RunError(f"chain lengths: {path} has no header 'chain flops'")
    lengths = {}
    for row in rows[1:]:
        if len(row) != 2 or not all(field.isdigit() for field in row):
            raise RunError(f"chain lengths: '{' '.join(row)}' in {path} is not a row of chain and flops")
        chain, flops = int(row[0]), int(row[1])
        if chain >= CHAINS or chain in lengths:
            raise RunError(f"chain lengths: chain {chain} in {path} is out of range or repeated")
        lengths[chain] = flops
    if len(lengths) != CHAINS:
        raise RunError(f"chain lengths: {path} gives {len(lengths)} of {CHAINS} chains")
    return lengths


# ============================================================================
# Bad inputs
# ============================================================================

def reconnect(text, instance, pin, net):
    pattern = re.compile(r"(\s{}\s*\([^;]*?\.{}\()(\\\S+\s|[^()\s]*)(\))".format(
        re.escape(instance), pin), re.S)
    match = pattern.search(text)
    if match is None:
        raise RunError(f"broken copy: pin {pin} of {instance} not found")
    return text[:match.start(2)] + net + text[match.end(2):]


def break_bypass(text, netlist):
    source = "\\u_core_reset.released"
    if "core_reset_n" not in netlist.drivers or source not in netlist.drivers:
        raise RunError("broken copy: core_reset_n or u_core_reset.released not found")
    instance, pin = netlist.drivers["core_reset_n"]
    text = reconnect(text, instance, pin, "broken_bypass_open")
    text = re.sub(r"^(\s*wire\s)", r" wire broken_bypass_open;\n\1", text, count=1, flags=re.M)
    return text.replace("endmodule", f" assign core_reset_n = {source} ;\nendmodule", 1)


def swap_neighbours(text, netlist, chain):
    first, second = chain.flops[100], chain.flops[101]
    nets = [netlist.pins[first]["SCD"], netlist.pins[second]["SCD"]]
    text = reconnect(text, first, "SCD", nets[1] + " ")
    return reconnect(text, second, "SCD", nets[0] + " ")


# ============================================================================
# Stimulus and expected stream
# ============================================================================

def stimulus(chains, seed):
    longest = max(len(chain.flops) for chain in chains)
    segment = longest + SEGMENT_SLACK
    names = ["0011", "random", "resets", "flush"]
    cycles = segment * len(names)
    streams = []
    for chain in chains:
        generator = random.Random(seed * 100 + chain.index)
        bits = [(1 if j % 4 >= 2 else 0) for j in range(segment)]
        bits += [generator.randrange(2) for _ in range(cycles - segment)]
        streams.append(bits)
    pulses = {}
    for position, port in enumerate(PULSE_BITS):
        pulses[2 * segment + longest * (position + 1) // 4 + SEGMENT_SLACK] = port
    words = []
    for j in range(cycles):
        word = sum(streams[k][j] << k for k in range(CHAINS))
        if j in pulses:
            word |= 1 << PULSE_BITS[pulses[j]]
        words.append(word)
    return streams, pulses, names, segment, cycles, words


def monitors(netlist, chains):
    lines = ["// Generated by tests/scan_shift/run.py for one netlist; do not edit", ""]
    for chain in chains:
        for position, flop in enumerate(chain.flops, 1):
            reference = f"dut.{flop} .RESET_B" if flop.startswith("\\") else f"dut.{flop}.RESET_B"
            if "RESET_B" in netlist.pins[flop]:
                lines.append(f"always @(negedge {reference}) if (checking) "
                             f"$display(\"CLEAR %0d {chain.index} {position}\", cycle);")
    lines += ["", "task automatic check_macros();"]
    for macro in netlist.macros():
        base = f"dut.{macro} ." if macro.startswith("\\") else f"dut.{macro}."
        label = macro.lstrip("\\")
        lines.append(f"  if ({base}A_MEN !== 1'b0 || {base}A_BIST_EN !== 1'b0) "
                     f"$display(\"SRAM_ENABLED %0d {label}\", cycle);")
    lines += ["endtask", ""]
    return "\n".join(lines)


# A bit that was inside the chain at a reset pulse counts under "resets".
def segment_of(bit, length, pulses, names, segment):
    if any(pulse - length < bit <= pulse for pulse in pulses):
        return "resets"
    return names[min(bit // segment, len(names) - 1)]


# Only the clears of a pulse are expected. Any other clear shows as wrong data.
def expected_stream(chain, stream, clears, pulses, cycles):
    length = len(chain.flops)
    state = [None] * length
    expected = []
    for j in range(cycles):
        for position in clears.get((j, chain.index), ()) if j in pulses else ():
            state[position - 1] = 0
        last = state[-1]
        expected.append(None if last is None else last ^ chain.out_parity)
        shifted = [stream[j]] + state[:-1]
        state = [None if bit is None else bit ^ parity for bit, parity in zip(shifted, chain.parities)]
    return expected


# ============================================================================
# Run
# ============================================================================

def simulate(netlist_file, models, cycles, words, folder):
    stimulus_file = folder / "stimulus.hex"
    stimulus_file.write_text("".join(f"{word:03x}\n" for word in words))
    sram = [SRAM_DIR / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("512x64", "512x32", "512x16")]
    sram.append(SRAM_DIR / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    binary = folder / "blc_scan_shift_tb.vvp"
    run_tool(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "blc_scan_shift_tb", "-I", str(folder),
              "-o", str(binary), str(TESTBENCH), str(netlist_file)] + [str(m) for m in models]
             + [str(s) for s in sram], folder / "compile.log")
    return run_tool(["vvp", "-n", str(binary), f"+stimulus={stimulus_file}", f"+cycles={cycles}"],
                    folder / "run.log")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of the placed netlist")
    parser.add_argument("database", type=Path, help="placed or final .odb, or a netlist .v")
    parser.add_argument("--broken", choices=["bypass", "swap"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", type=Path, default=BUILD, help="folder for the run's files")
    parser.add_argument("--lengths", type=Path,
                        help="expected chain lengths, rows of 'chain flops' as in the flow's chain report")
    options = parser.parse_args()

    folder = ROOT / options.build / (f"broken_{options.broken}" if options.broken else "design")
    folder.mkdir(parents=True, exist_ok=True)
    results = []
    skipped = []

    def verdict(name, passed, text):
        results.append(passed)
        print(f"{name:<12} {'PASS' if passed else 'FAIL'}  {text}")

    try:
        for tool in ("yosys", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise RunError(f"{tool} is not installed")

        lengths = expected_lengths(Path(os.path.abspath(options.lengths))) if options.lengths else None

        # Netlist, models and chains
        netlist_file = netlist_from(options.database.resolve(), folder)
        models = cell_models(folder)
        outputs, ports = output_pins(models + [SRAM_DIR / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
                                               SRAM_DIR / "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
                                               SRAM_DIR / "RM_IHPSG13_1P_512x16_c2_bm_bist.v"])
        text = netlist_file.read_text()
        netlist = Netlist(text, outputs, ports)
        if options.broken == "bypass":
            text = break_bypass(text, netlist)
            netlist = Netlist(text, outputs, ports)
        chains, on_chain = trace_chains(netlist)
        if options.broken == "swap":
            if len(chains[0].flops) < 102:
                raise RunError("broken copy: chain 0 is too short to swap flops 100 and 101")
            text = swap_neighbours(text, netlist, chains[0])
            netlist = Netlist(text, outputs, ports)
            chains, on_chain = trace_chains(netlist)
        if options.broken:
            netlist_file = folder / "broken.v"
            netlist_file.write_text(text)
        if all(chain.error for chain in chains):
            raise RunError("no chain could be followed: " + chains[0].error)

        # Simulation
        usable = [chain for chain in chains if chain.error is None]
        streams, pulses, names, segment, cycles, words = stimulus(chains, options.seed)
        (folder / "scan_shift_monitors.svh").write_text(monitors(netlist, usable))
        output = simulate(netlist_file, models, cycles, words, folder)
        if f"DONE {cycles}" not in output:
            raise RunError(f"the simulation stopped early, see {folder / 'run.log'}")
    except RunError as error:
        print(f"SCAN-SHIFT FAIL {error}")
        print("0 passed, 1 failed")
        sys.exit(1)

    # Results of the simulation
    observed = {}
    clears = defaultdict(list)
    clear_cycles = defaultdict(int)
    stray = set()
    enabled = []
    driven = []
    for line in output.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "OUT":
            observed[int(fields[1])] = fields[2][::-1]
        elif fields[0] == "CLEAR":
            j, k, position = int(fields[1]), int(fields[2]), int(fields[3])
            clears[(j, k)].append(position)
            clear_cycles[j] += 1
            if j not in pulses:
                stray.add((k, position))
        elif fields[0] == "SRAM_ENABLED":
            enabled.append(line)
        elif fields[0] == "OUTPUT_DRIVEN":
            driven.append(line)

    # One line per chain
    for chain in chains:
        label = f"chain {chain.index}"
        if chain.error is not None:
            verdict(label, False, chain.error)
            continue
        length = len(chain.flops)
        expected = expected_stream(chain, streams[chain.index], clears, pulses, cycles)
        mismatches = defaultdict(int)
        first = None
        checked = 0
        for j in range(cycles):
            if expected[j] is None or j - length < 0:
                continue
            checked += 1
            seen = observed.get(j, "?" * CHAINS)[chain.index]
            if seen != str(expected[j]):
                mismatches[segment_of(j - length, length, pulses, names, segment)] += 1
                first = first or f"cycle {j} gave {seen}, expected {expected[j]}"
        parts = [f"{name} {mismatches.get(name, 0) or 'ok'}" for name in names]
        text = f"{length:4d} flops, {checked} bits out after {length} cycles, " + ", ".join(parts)
        verdict(label, not mismatches, text + (f"; first: {first}" if first else ""))

    # Chain lengths against the chain report
    if lengths is None:
        skipped.append("lengths")
        print(f"{'lengths':<12} SKIP  no --lengths file given, chain lengths not compared")
    else:
        wrong = []
        for chain in chains:
            expected = lengths[chain.index]
            if chain.error is not None:
                wrong.append(f"chain {chain.index} could not be traced, {expected} expected")
            elif len(chain.flops) != expected:
                wrong.append(f"chain {chain.index} has {len(chain.flops)} flops, {expected} expected")
        report = Path(os.path.abspath(options.lengths))
        report = report.relative_to(ROOT) if report.is_relative_to(ROOT) else report
        text = "; ".join(wrong) if wrong else f"{CHAINS} chains of {sum(lengths.values())} flops as in {report}"
        verdict("lengths", not wrong, text)

    # Whole-netlist checks
    scan_flops = len(netlist.scan_flops())
    verdict("chains", len(on_chain) == scan_flops,
            f"{len(on_chain)} of {scan_flops} scan flops on chains")

    stray_cycles = sum(1 for j in clear_cycles if j not in pulses)
    verdict("no clear", not stray,
            f"{len(stray)} flops cleared in {stray_cycles} cycles with the reset ports high")

    counts = {port: clear_cycles.get(j, 0) for j, port in pulses.items()}
    verdict("reset ports", all(counts.values()),
            ", ".join(f"{port} pulse cleared {count}" for port, count in counts.items()))

    macros = len(netlist.macros())
    verdict("SRAMs", macros == MACROS and not enabled,
            f"{macros} macros, enabled in {len(enabled)} cycles" + (f"; {enabled[0]}" if enabled else ""))

    verdict("outputs", not driven,
            f"functional outputs off zero in {len(driven)} cycles" + (f"; {driven[0]}" if driven else ""))

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed" + (f", {len(skipped)} skipped" if skipped else ""))
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
