#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

CHECKS = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, CHECKS)
from run_measured import run_measured, size_text  # noqa: E402

SCAN_FLOP = re.compile(r"SDFHx\d+_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"(DFF|DHL|DLL|SDFL|SDFH)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")

failures = []


def say(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    failures.append(message)
    say(f"error: {message}")


def stop(message):
    say(f"error: {message}")
    print(f"SCAN SHIFT FAIL: {message}", flush=True)
    sys.exit(1)


def liberty_files(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for vt in ("LVT", "RVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*")))
            if not found:
                stop(f"no {group} {vt} TT Liberty in {folder}")
            files.append(found[-1])
    return files


# Read the netlists into one JSON database
def read_netlists(top, netlists, libraries, out):
    script = "".join(f"read_liberty -lib {path}\n" for path in libraries)
    script += "".join(f"read_verilog {path}\n" for path in netlists)
    script += f"hierarchy -top {top}\nwrite_json {out}/netlist.json\n"
    with open(f"{out}/read_netlist.ys", "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-l", f"{out}/read_netlist.log", "-s", f"{out}/read_netlist.ys"],
                            env=dict(os.environ, TMPDIR="/tmp"), capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"yosys could not read the netlists, see {out}/read_netlist.log")
    with open(f"{out}/netlist.json") as handle:
        modules = json.load(handle)["modules"]
    design = {name: module for name, module in modules.items() if not module.get("attributes", {}).get("blackbox")}

    # Drop physical cells, which have no Liberty view, and refuse any other unknown cell
    unknown = defaultdict(int)
    physical = set()
    for module in design.values():
        for name, cell in list(module["cells"].items()):
            if cell["type"] in modules:
                continue
            if PHYSICAL.match(cell["type"]) and not cell["connections"]:
                physical.add(cell["type"])
                del module["cells"][name]
            else:
                unknown[cell["type"]] += 1
    if unknown:
        stop(f"cells of unknown type: {' '.join(f'{kind} ({count})' for kind, count in sorted(unknown.items()))}")
    return design, physical


def port_index(port, position):
    offset = port.get("offset", 0)
    if port.get("upto"):
        return offset + len(port["bits"]) - 1 - position
    return offset + position


class Module:
    def __init__(self, name, data, modules):
        self.name = name
        self.cells = data["cells"]
        self.ports = data["ports"]
        self.output_ports = defaultdict(list)
        self.input_ports = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for port_name, port in self.ports.items():
            for position, bit in enumerate(port["bits"]):
                if not isinstance(bit, int):
                    continue
                index = port_index(port, position)
                if port["direction"] == "input":
                    self.input_ports[bit] = (port_name, index)
                else:
                    self.output_ports[bit].append((port_name, index))
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for position, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (cell_name, pin)
                    else:
                        self.loads[bit].append((cell_name, pin, position))
        self.modules = modules
        self.blocks = {name: cell for name, cell in self.cells.items() if cell["type"] in modules}

    def pin_bit(self, cell_name, pin, position=0):
        bits = self.cells[cell_name]["connections"].get(pin)
        return bits[position] if bits and len(bits) > position else None

    # Map between a block pin's bit position and its index in the block's port
    def block_index(self, block, pin, position):
        return port_index(self.modules[self.blocks[block]["type"]]["ports"][pin], position)

    def block_pin_bit(self, block, pin, index):
        port = self.modules[self.blocks[block]["type"]]["ports"][pin]
        for position in range(len(port["bits"])):
            if port_index(port, position) == index:
                return self.pin_bit(block, pin, position)
        return None

    # Find the chain elements that a net reaches through buffers and inverters
    def sinks(self, bit):
        found = []
        stack = [(bit, 0)]
        seen = set()
        while stack:
            bit, inverters = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for port_name, index in self.output_ports.get(bit, []):
                if port_name == "scan_out":
                    found.append(("port", index, inverters))
            for cell_name, pin, position in self.loads.get(bit, []):
                kind = self.cells[cell_name]["type"]
                if SCAN_FLOP.match(kind) and pin == "SI":
                    found.append(("flop", cell_name, inverters))
                elif cell_name in self.blocks and pin == "scan_in":
                    found.append(("segment", (cell_name, self.block_index(cell_name, pin, position)), inverters))
                elif (BUFFER.match(kind) or INVERTER.match(kind)) and pin == "A":
                    output = self.pin_bit(cell_name, "Y")
                    if isinstance(output, int):
                        stack.append((output, inverters + (1 if INVERTER.match(kind) else 0)))
        return found

    # Find the port or cell that drives a net, through buffers and inverters
    def source(self, bit):
        inverters = 0
        for _ in range(256):
            if not isinstance(bit, int):
                return f"constant {bit}", inverters
            if bit in self.input_ports:
                name, index = self.input_ports[bit]
                return name if len(self.ports[name]["bits"]) == 1 else f"{name}[{index}]", inverters
            if bit not in self.driver:
                return "nothing", inverters
            cell_name, pin = self.driver[bit]
            kind = self.cells[cell_name]["type"]
            if BUFFER.match(kind) or INVERTER.match(kind):
                inverters += 1 if INVERTER.match(kind) else 0
                bit = self.pin_bit(cell_name, "A")
                continue
            return f"{kind} {cell_name}", inverters
        return "a loop", inverters


# Trace every chain of one module, using the traces of its blocks
def trace_module(module, traces):
    flops = [name for name, cell in module.cells.items() if SCAN_FLOP.match(cell["type"])]
    gates = [name for name, cell in module.cells.items() if CLOCK_GATE.match(cell["type"])]
    other = sorted({cell["type"] for cell in module.cells.values()
                    if SEQUENTIAL.match(cell["type"]) and not SCAN_FLOP.match(cell["type"])})
    if other:
        count = sum(1 for cell in module.cells.values() if cell["type"] in other)
        fail(f"{module.name}: {count} sequential cells without scan ({' '.join(other)})")

    # Check the test enable of every flop, clock gate and block
    test_pins = [(name, "SE") for name in flops + gates] + [(name, "scan_en") for name in module.blocks]
    wrong = []
    for cell_name, pin in test_pins:
        origin, inverters = module.source(module.pin_bit(cell_name, pin))
        if origin != "scan_en" or inverters % 2:
            wrong.append(f"{cell_name}.{pin} from {origin}{' inverted' if inverters % 2 else ''}")
    if wrong:
        fail(f"{module.name}: {len(wrong)} test enables not driven by scan_en, first {wrong[0]}")

    scan_in = module.ports.get("scan_in")
    if scan_in is None or "scan_out" not in module.ports:
        stop(f"{module.name} has no scan_in and scan_out ports")
    chains = {}
    on_chain = {}
    used_segments = set()
    for position in range(len(scan_in["bits"])):
        index = port_index(scan_in, position)
        bit = scan_in["bits"][position]
        elements = []
        length = 0
        inversions = 0
        end = None
        while True:
            found = module.sinks(bit)
            if len(found) != 1:
                where = elements[-1] if elements else f"scan_in[{index}]"
                what = "reaches nothing" if not found else f"forks to {len(found)} chain inputs"
                fail(f"{module.name} chain {index} breaks after {length} flops: {where} {what}")
                break
            kind, item, inverters = found[0]
            inversions += inverters
            if kind == "port":
                end = item
                break
            if kind == "flop":
                if item in on_chain:
                    fail(f"{module.name} chain {index} meets {item} a second time")
                    break
                on_chain[item] = index
                elements.append(item)
                length += 1
                inversions += 1
                bit = module.pin_bit(item, "QN")
                continue
            block, segment = item
            block_type = module.cells[block]["type"]
            segment_trace = traces[block_type].get(segment)
            if (block, segment) in used_segments or segment_trace is None or segment_trace["end"] is None:
                fail(f"{module.name} chain {index} enters {block} scan_in[{segment}], which is used twice or broken")
                break
            used_segments.add((block, segment))
            elements += [f"{block}/{name}" for name in segment_trace["elements"]]
            length += segment_trace["length"]
            inversions += segment_trace["inversions"]
            bit = module.block_pin_bit(block, "scan_out", segment_trace["end"])
        chains[index] = {"end": end, "length": length, "inversions": inversions, "elements": elements}
        if end is not None and end != index:
            fail(f"{module.name} chain from scan_in[{index}] ends at scan_out[{end}]")

    # Check that every flop and every block segment is on a chain
    missed = [name for name in flops if name not in on_chain]
    if missed:
        fail(f"{module.name}: {len(missed)} scan flops on no chain, first {missed[0]}")
    for block, cell in module.blocks.items():
        segments = len(traces[cell["type"]])
        unused = [segment for segment in range(segments) if (block, segment) not in used_segments]
        if unused:
            fail(f"{module.name}: {block} scan_in{unused} on no chain")
    return chains


def count_cells(modules, name, pattern):
    module = modules[name]
    total = sum(1 for cell in module["cells"].values() if pattern.match(cell["type"]))
    for cell in module["cells"].values():
        if cell["type"] in modules:
            total += count_cells(modules, cell["type"], pattern)
    return total


# Order modules so that blocks come before their parents
def bottom_up(modules, name, order):
    for cell in modules[name]["cells"].values():
        if cell["type"] in modules and cell["type"] not in order:
            bottom_up(modules, cell["type"], order)
    if name not in order:
        order.append(name)
    return order


# Write the cell models from Liberty and add the clock gates, which read_liberty leaves out
def write_cell_models(modules, physical, libraries, out):
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    script += f"write_verilog -noattr {out}/cells.v\n"
    with open(f"{out}/cells.ys", "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-l", f"{out}/cells.log", "-s", f"{out}/cells.ys"],
                            env=dict(os.environ, TMPDIR="/tmp"), capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"yosys could not write the cell models, see {out}/cells.log")
    with open(f"{out}/cells.v") as handle:
        modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), re.M))
    with open(os.path.join(CHECKS, "clock_gate_cells.v")) as handle:
        modelled |= set(re.findall(r"^`CLOCK_GATE_CELL\((\S+)\)", handle.read(), re.M))
    used = {cell["type"] for module in modules.values() for cell in module["cells"].values()} - set(modules)
    with open(f"{out}/cells_physical.v", "w") as handle:
        for kind in sorted(physical):
            handle.write(f"module {kind} ();\nendmodule\n")
    missing = sorted(used - modelled)
    if missing:
        stop(f"no model for {' '.join(missing)}")
    return [f"{out}/cells.v", f"{out}/cells_physical.v", os.path.join(CHECKS, "clock_gate_cells.v")]


def write_bench_setup(top, modules, chains, gates, clocks, extra_cycles, out):
    indices = sorted(chains)
    if indices != list(range(len(indices))):
        stop(f"scan_in indices {indices} are not 0 to {len(indices) - 1}")
    longest = max(chain["length"] for chain in chains.values())
    with open(f"{out}/scan_shift_chains.svh", "w") as handle:
        handle.write(f"localparam int CHAINS = {len(indices)};\n")
        handle.write(f"localparam int MAX_LENGTH = {longest};\n")
        handle.write(f"localparam int SHIFT_CYCLES = {longest + extra_cycles};\n")
        handle.write(f"localparam int GATES = {gates};\n\n")
        handle.write("function automatic int chain_length(int chain);\n  case (chain)\n")
        for index in indices:
            handle.write(f"    {index}: return {chains[index]['length']};\n")
        handle.write("    default: return 0;\n  endcase\nendfunction\n\n")
        handle.write("function automatic logic chain_inverting(int chain);\n  case (chain)\n")
        for index in indices:
            handle.write(f"    {index}: return 1'b{chains[index]['inversions'] % 2};\n")
        handle.write("    default: return 1'b0;\n  endcase\nendfunction\n")
    connections = []
    for name, port in modules[top]["ports"].items():
        if name in clocks:
            value = "clk"
        elif name in ("scan_en", "scan_in", "scan_out"):
            value = name
        elif port["direction"] == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    with open(f"{out}/scan_shift_dut.svh", "w") as handle:
        handle.write(f"{top} dut (\n" + ",\n".join(connections) + "\n  );\n")
    return longest + extra_cycles


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist and shift a pattern through all of them")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist first, then its blocks'")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")))
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--clocks", default="clk_core,clk_cfg")
    parser.add_argument("--extra-cycles", type=int, default=256)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each of build and run")
    args = parser.parse_args()
    threads = max(1, min(4, args.threads))
    started = time.time()

    missing = [path for path in args.netlist if not os.path.isfile(path)]
    if missing:
        stop(f"netlist {' '.join(missing)} does not exist")
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    out = os.path.abspath(args.out)

    # Read the netlists
    libraries = liberty_files(args.platform)
    say(f"reading {' '.join(args.netlist)}")
    modules, physical = read_netlists(args.top, [os.path.abspath(path) for path in args.netlist], libraries, out)
    if args.top not in modules:
        stop(f"the netlists do not define {args.top}")

    # Trace the chains, blocks first
    traces = {}
    for name in bottom_up(modules, args.top, []):
        module = Module(name, modules[name], modules)
        traces[name] = trace_module(module, traces)
        flops = sum(1 for cell in module.cells.values() if SCAN_FLOP.match(cell["type"]))
        say(f"{name}: {len(traces[name])} chains, {flops} scan flops of its own, {len(module.blocks)} blocks")
    chains = traces[args.top]
    flops = count_cells(modules, args.top, SCAN_FLOP)
    gates = count_cells(modules, args.top, CLOCK_GATE)
    on_chains = sum(chain["length"] for chain in chains.values())
    lines = []
    for index in sorted(chains):
        chain = chains[index]
        end = "nothing" if chain["end"] is None else f"scan_out[{chain['end']}]"
        polarity = "inverting" if chain["inversions"] % 2 else "non-inverting"
        buffers = chain["inversions"] - chain["length"]
        lines.append(f"chain {index}: scan_in[{index}] to {end}, {chain['length']} flops, {buffers} inverters off the flops, {polarity}")
        say(lines[-1])
    say(f"{args.top}: {flops} scan flops, {on_chains} on chains, {gates} clock gates")
    with open(f"{out}/chains.txt", "w") as report:
        report.write("\n".join(lines) + "\n")
        for index in sorted(chains):
            report.write(f"\nchain {index} order, scan_in[{index}] first\n")
            report.write("\n".join(chains[index]["elements"]) + "\n")
    if on_chains != flops:
        fail(f"{flops - on_chains} of {flops} scan flops are on no chain")
    if any(chain["end"] is None for chain in chains.values()):
        stop(f"{len(failures)} structural faults; a broken chain can't be simulated")

    # Write the cell models and the bench's setup
    models = write_cell_models(modules, physical, libraries, out)
    cycles = write_bench_setup(args.top, modules, chains, gates, args.clocks.split(","), args.extra_cycles, out)
    sources = models + [os.path.abspath(path) for path in args.netlist] + [os.path.join(CHECKS, "scan_shift_tb.sv")]

    # Build the simulation
    # The model runs in one thread, since every clock gate counts into one package variable. The C++ is compiled
    # without optimization: at 660,000 cells that halves the build and costs only seconds of run time.
    if args.simulator == "verilator":
        build = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "--Mdir", f"{out}/obj",
                 "-j", str(threads), "--threads", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                 "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-PINMISSING", "-Wno-TIMESCALEMOD", f"+incdir+{out}",
                 "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources
        run = [f"{out}/obj/Vscan_shift_tb"]
    else:
        build = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", out, "-o", f"{out}/scan_shift.vvp"] + sources
        run = ["vvp", "-n", f"{out}/scan_shift.vvp"]
    say(f"building {args.top} with {args.simulator} ({threads} build threads)")
    build_seconds, build_peak, code = run_measured(build, f"{out}/build.log", args.timeout)
    say(f"build {'finished' if code == 0 else 'failed'} in {build_seconds:.0f} s, peak {size_text(build_peak)}")
    if code != 0:
        stop(f"the {args.simulator} build failed (exit {code}), see {out}/build.log")

    # Shift every chain at once
    say(f"shifting {cycles} cycles")
    run_seconds, run_peak, code = run_measured(run, f"{out}/run.log", args.timeout, echo=True)
    say(f"simulation {'finished' if code == 0 else 'failed'} in {run_seconds:.0f} s, peak {size_text(run_peak)}")
    with open(f"{out}/run.log") as handle:
        log = handle.read()
    if code != 0:
        fail(f"the simulation exited with {code}")
    if "scan_shift_tb: PASS" not in log:
        fail("the bench did not pass")

    with open(f"{out}/summary.txt", "w") as summary:
        summary.write(f"simulator {args.simulator}\nbuild_seconds {build_seconds:.1f}\nbuild_peak_bytes {build_peak}\n"
                      f"run_seconds {run_seconds:.1f}\nrun_peak_bytes {run_peak}\n")
    lengths = sorted(chain["length"] for chain in chains.values())
    figures = (f"{len(chains)} chains, {flops} flops, lengths {lengths[0]} to {lengths[-1]}, {gates} clock gates, "
               f"{cycles} cycles, {args.simulator} build {build_seconds:.0f} s {size_text(build_peak)}, "
               f"run {run_seconds:.0f} s {size_text(run_peak)}, total {time.time() - started:.0f} s")
    if failures:
        print(f"SCAN SHIFT FAIL: {args.top}: {len(failures)} faults; {figures}", flush=True)
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {args.top}: {figures}", flush=True)


if __name__ == "__main__":
    main()
