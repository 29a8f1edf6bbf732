#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_cell_pins, read_modules  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(HERE))
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"^(SDF[HL]|DFF|DHL|DLL)\w*_ASAP7_75t_[A-Z]+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[A-Z]+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_[A-Z]+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_[A-Z]+$")
MARGIN = 256  # cycles run beyond the longest traced chain, so that a longer chain is still measured
WINDOW = 256  # cycles matched when the bench measures a chain's delay


@dataclass
class Chain:
    index: int
    length: int = 0
    inversions: int = 0
    buffers: int = 0
    inverters: int = 0
    clocks: set = field(default_factory=set)
    error: str = ""
    flops: list = field(default_factory=list)  # this level's own flops, from scan_out back to scan_in


# CELL LIBRARY
def kit_model_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v"))) + [os.path.join(folder, "empty.v")]
    missing = [path for path in files if not os.path.isfile(path)]
    if len(files) < 6 or missing:
        raise NetlistError(f"kit cell models incomplete in {folder}")
    return files


def kit_cells():
    """The text and pins of every kit cell model, by its R name."""
    cells = {}
    primitives = {}
    for path in kit_model_files():
        with open(path) as handle:
            text = handle.read()
        pins = read_cell_pins(path)
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.S | re.M):
            cells[match.group(1)] = (match.group(0), pins[match.group(1)])
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive\b", text, re.S | re.M):
            primitives[match.group(1)] = match.group(0)
    return cells, list(primitives.values())


def lean_model(name, text):
    """The kit model's function part with its flop and latch tables written as processes, for Verilator."""
    if "// Function" not in text:
        return text
    header = re.match(r"module\s+\w+\s*(\([^)]*\))\s*;", text).group(1)
    ports = re.findall(r"^\s*(?:input|output)\b[^;]*;", text, re.M)
    function = text.split("// Function", 1)[1].split("// Timing", 1)[0].replace("endmodule", "")
    function = re.sub(r"\bdelayed_(\w+)", r"\1", function)
    lines = [f"module {name} {header};"] + [port.strip() for port in ports]
    for statement in function.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        table = re.match(r"(altos_\w+)\s*\(([^)]*)\)$", statement)
        if table is None:
            lines.append(statement + ";")
            continue
        kind, terms = table.group(1), [term.strip() for term in table.group(2).split(",")]
        if kind == "altos_dff_err":
            continue
        if kind == "altos_dff":
            state, clock, data = terms[0], terms[2], terms[3]
            lines += [f"reg {state}_state;", f"always_ff @(posedge {clock}) {state}_state <= {data};",
                      f"assign {state} = {state}_state;"]
        elif kind == "altos_latch":
            state, enable, data = terms[0], terms[2], terms[3]
            lines += [f"reg {state}_state;", f"always_latch if ({enable}) {state}_state = {data};",
                      f"assign {state} = {state}_state;"]
        else:
            raise NetlistError(f"{name}: {kind} has no process form")
    return "\n".join(lines) + "\nendmodule\n"


def cell_library(modules, simulator):
    """Pins of every master that the netlists use, and a model of each cell from the kit's cell Verilog."""
    cells, primitives = kit_cells()
    pins = {}
    for path in sorted(glob.glob(os.path.join(REPOSITORY, "sim", "macros", "*.sv"))):
        pins.update(read_cell_pins(path))
    used = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.master not in modules and instance.master not in pins:
                used.setdefault(instance.master, []).append(bool(instance.pins))
    texts = []
    physical = []
    for master, connected in sorted(used.items()):
        source = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if source in cells:
            text, pins[master] = cells[source]
            text = re.sub(rf"\b{source}\b", master, text)
            texts.append(lean_model(master, text) if simulator == "verilator" else text)
        elif not any(connected):
            physical.append(master)
            pins[master] = {}
            texts.append(f"module {master};\nendmodule\n")
        else:
            raise NetlistError(f"no model for {master}, whose instances have pins connected")
    if simulator == "icarus":
        texts = primitives + texts
    return pins, texts, physical


# NETLIST TRACE
class Level:
    def __init__(self, module, pins, levels):
        self.module = module
        self.levels = levels
        self.pins = pins
        self.drivers = {}
        self.conflicts = set()
        self.chains = []
        self.flops = 0
        self.off_chain = 0
        self.clock_memo = {}
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(port):
                    self.drive(bit, ("port", port))
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                direction, span = self.pin_of(instance, pin)
                width = 1 if span is None else abs(span[0] - span[1]) + 1
                if len(bits) != width:
                    raise NetlistError(f"{module.name}/{instance.name}.{pin} has {len(bits)} bits, the model {width}")
                if direction == "output":
                    for position, bit in enumerate(bits):
                        self.drive(bit, ("pin", instance, pin, self.pin_index(span, position)))
        for target, source in module.assigns:
            self.drive(target, ("assign", source))

    def drive(self, bit, driver):
        if bit in self.drivers:
            self.conflicts.add(bit)
        self.drivers[bit] = driver

    def master_pins(self, master):
        if master in self.levels:
            sub = self.levels[master].module
            return {port: (direction, sub.ranges.get(port)) for port, direction in sub.directions.items()}
        return self.pins.get(master)

    def pin_of(self, instance, pin):
        cell = self.master_pins(instance.master)
        if cell is None or pin not in cell:
            raise NetlistError(f"{self.module.name}/{instance.name}: {instance.master} has no pin {pin}")
        return cell[pin]

    @staticmethod
    def pin_index(span, position):
        if span is None:
            return None
        return span[0] - position if span[0] >= span[1] else span[0] + position

    def net(self, instance, pin, index=None):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        _, span = self.pin_of(instance, pin)
        if span is None:
            return bits[0]
        position = span[0] - index if span[0] >= span[1] else index - span[0]
        return bits[position]

    def clock_root(self, bit):
        """The input port a clock net comes from, through buffers, inverters and clock gates."""
        path = []
        result = None
        while result is None:
            if bit in self.clock_memo:
                result = self.clock_memo[bit]
                break
            if bit is None or bit in path:
                result = ("error", "clock net open or in a loop")
                break
            path.append(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                result = ("error", f"clock net {show(bit)} has no driver")
            elif driver[0] == "port":
                result = ("port", driver[1])
            elif driver[0] == "assign":
                bit = driver[1]
            else:
                instance = driver[1]
                if BUFFER.match(instance.master) or INVERTER.match(instance.master):
                    bit = self.net(instance, "A")
                elif CLOCK_GATE.match(instance.master):
                    bit = self.net(instance, "CLK")
                else:
                    result = ("error", f"clock net {show(bit)} is driven by {instance.master} {instance.name}")
        for step in path:
            self.clock_memo[step] = result
        return result

    def trace(self):
        module = self.module
        for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
            if port not in module.directions:
                raise NetlistError(f"{module.name} has no port {port}")
        outputs = module.bits("scan_out")
        inputs = module.bits("scan_in")
        if len(outputs) != len(inputs):
            raise NetlistError(f"{module.name}: scan_in has {len(inputs)} bits and scan_out {len(outputs)}")
        visited = set()
        used_sub_chains = set()
        for start in sorted(outputs, key=lambda bit: bit[1] if isinstance(bit, tuple) else 0):
            index = start[1] if isinstance(start, tuple) else 0
            end = ("scan_in", index) if isinstance(start, tuple) else "scan_in"
            if end not in inputs:
                raise NetlistError(f"{module.name}: scan_out[{index}] has no scan_in[{index}]")
            chain = Chain(index)
            self.follow(chain, start, end, visited, used_sub_chains)
            self.chains.append(chain)

        sub_flops = 0
        sub_off = 0
        for instance in module.instances:
            if SEQUENTIAL.match(instance.master):
                self.flops += 1
                if instance.name not in visited:
                    self.off_chain += 1
            elif instance.master in self.levels:
                sub = self.levels[instance.master]
                sub_flops += sub.flops
                sub_off += sub.off_chain
                for chain in sub.chains:
                    if (instance.name, chain.index) not in used_sub_chains and not chain.error:
                        sub_off += chain.length
        self.flops += sub_flops
        self.off_chain += sub_off
        return self.chains

    def follow(self, chain, bit, end, visited, used_sub_chains):
        seen_nets = set()
        while True:
            if bit == end:
                return
            if bit is None:
                chain.error = f"open scan net after {chain.length} flops"
                return
            if bit in seen_nets:
                chain.error = f"loop at net {show(bit)}"
                return
            seen_nets.add(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                chain.error = f"net {show(bit)} has no driver ({chain.length} flops from scan_out)"
                return
            if bit in self.conflicts:
                chain.error = f"net {show(bit)} has more than one driver"
                return
            if driver[0] == "port":
                chain.error = f"reaches input {show(bit)}, not {show(end)}, after {chain.length} flops"
                return
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, instance, pin, index = driver
            master = instance.master
            if SCAN_FLOP.match(master) and pin == "QN":
                if instance.name in visited:
                    chain.error = f"flop {instance.name} is on two chains"
                    return
                visited.add(instance.name)
                chain.length += 1
                chain.inversions += 1
                chain.flops.append(instance.name)
                clock = self.clock_root(self.net(instance, "CLK"))
                chain.clocks.add(clock[1] if clock[0] == "port" else "?" + clock[1])
                bit = self.net(instance, "SI")
            elif BUFFER.match(master):
                chain.buffers += 1
                bit = self.net(instance, "A")
            elif INVERTER.match(master):
                chain.inverters += 1
                chain.inversions += 1
                bit = self.net(instance, "A")
            elif master in self.levels and pin == "scan_out":
                sub = next((c for c in self.levels[master].chains if c.index == index), None)
                if sub is None:
                    chain.error = f"{instance.name}: {master} has no chain {index}"
                    return
                if sub.error:
                    chain.error = f"{instance.name}: chain {index} of {master}: {sub.error}"
                    return
                if (instance.name, index) in used_sub_chains:
                    chain.error = f"{instance.name} chain {index} is used twice"
                    return
                used_sub_chains.add((instance.name, index))
                chain.length += sub.length
                chain.inversions += sub.inversions
                chain.buffers += sub.buffers
                chain.inverters += sub.inverters
                for port in sub.clocks:
                    if port.startswith("?"):
                        chain.clocks.add(port)
                        continue
                    clock = self.clock_root(self.net(instance, port))
                    chain.clocks.add(clock[1] if clock[0] == "port" else "?" + clock[1])
                bit = self.net(instance, "scan_in", index)
            else:
                chain.error = f"net {show(bit)} is driven by {master} {instance.name}.{pin}, not a scan path cell"
                return


def show(bit):
    if isinstance(bit, tuple):
        return f"{bit[0]}[{bit[1]}]"
    return str(bit)


def trace_design(modules, pins, top):
    levels = {}

    def build(name):
        if name in levels:
            return levels[name]
        for instance in modules[name].instances:
            if instance.master in modules and instance.master not in levels:
                build(instance.master)
        level = Level(modules[name], pins, levels)
        level.trace()
        levels[name] = level
        return level

    return build(top)


# BENCH SET-UP
def write_setup(out, level, cycles, domains):
    module = level.module
    sizes = [f"localparam int CHAINS = {len(level.chains)};",
             f"localparam int WINDOW = {WINDOW};",
             f"localparam int MESH_CYCLES = {cycles['clk']};",
             f"localparam int RING_CYCLES = {cycles['ring_clk']};"]
    with open(os.path.join(out, "scan_shift_sizes.svh"), "w") as handle:
        handle.write("\n".join(sizes) + "\n")
    lines = []
    connections = []
    for port in module.port_order:
        direction = module.directions[port]
        if port in ("clk", "ring_clk", "scan_in", "scan_out", "scan_en", "test_mode"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"{module.name} dut (")
    lines.append(",\n".join("  " + text for text in connections))
    lines.append(");")
    lines.append("")
    lines.append("task automatic load_chains;")
    for chain in level.chains:
        length = chain.length if not chain.error else -1
        lines.append(f"  traced[{chain.index}] = {length};")
        lines.append(f"  on_ring[{chain.index}] = {int(domains[chain.index] == 'ring_clk')};")
        lines.append(f"  inverted[{chain.index}] = {chain.inversions % 2};")
    lines.append("endtask")
    path = os.path.join(out, "scan_shift_dut.svh")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def run(command, log, limit):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return f"a time-out after {limit} s"
        except OSError as error:
            return str(error)


def simulate(args, modules, level, cells):
    """Builds and runs the bench, and returns the lines it printed, or a failure."""
    macro_files = sorted(glob.glob(os.path.join(REPOSITORY, "sim", "macros", "*.sv")))
    sources = [os.path.join(HERE, "scan_shift_tb.sv"), *args.netlist, cells, *macro_files]
    build_log = os.path.join(args.out, "build.log")
    if args.simulator == "icarus":
        image = os.path.join(args.out, "sim.vvp")
        command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", "-I", args.out, *sources]
        program = ["vvp", "-n", image]
    else:
        # Each hardened level is built once as a library that its eight copies share. Inlined, the top
        # took about three times as long to build.
        config = os.path.join(args.out, "scan_shift.vlt")
        blocks = [name for name in modules if name != level.module.name]
        with open(config, "w") as handle:
            handle.write("`verilator_config\n")
            for name in blocks:
                handle.write(f'hier_block -module "{name}"\n')
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "--x-initial", "unique",
                   *(["--hierarchical"] if blocks else []), "-j", str(args.threads), "-CFLAGS", "-O1",
                   "--top-module", "scan_shift_tb", "--Mdir", os.path.join(args.out, "obj"), "-o", "bench",
                   "-I" + args.out, config, *sources]
        program = [os.path.join(args.out, "obj", "bench"), "+verilator+rand+reset+2", "+verilator+seed+7"]
    built = run(command, build_log, args.limit)
    if built != 0:
        return None, f"{args.simulator} did not build the bench ({built}), see {build_log}"
    log = os.path.join(args.out, "sim.log")
    finished = run(program, log, args.limit)
    with open(log) as handle:
        lines = handle.read().splitlines()
    if finished != 0:
        return lines, f"the simulation ended with {finished}, see {log}"
    return lines, None


def check(args, say):
    start = time.time()
    failures = []

    # NETLISTS AND MODELS
    modules = {}
    for path in args.netlist:
        if not os.path.isfile(path):
            raise NetlistError(f"netlist {path} is missing")
        for name, module in read_modules(path).items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    if args.top not in modules:
        raise NetlistError(f"no module {args.top} in {' '.join(args.netlist)}")
    pins, texts, physical = cell_library(modules, args.simulator)
    cells = os.path.join(args.out, "cells.v")
    with open(cells, "w") as handle:
        handle.write("\n".join(texts))
    if physical:
        say(f"empty models for {' '.join(physical)}")

    # CHAIN TRACE
    level = trace_design(modules, pins, args.top)
    domains = {}
    for chain in level.chains:
        clocks = sorted(chain.clocks)
        domains[chain.index] = clocks[0] if len(clocks) == 1 else "clk"
        if not chain.error and chain.length == 0:
            chain.error = "no flop between scan_in and scan_out"
        if not chain.error and (len(clocks) != 1 or clocks[0] not in ("clk", "ring_clk")):
            chain.error = f"flops clocked by {', '.join(clocks)}"
        state = f"FAIL {chain.error}" if chain.error else "ok"
        say(f"chain {chain.index:2d} {'/'.join(clocks) or '-':8s} {chain.length:6d} flops "
            f"{chain.buffers:4d} buffers {chain.inverters:3d} inverters  {state}")
        if chain.error:
            failures.append(f"trace: chain {chain.index}: {chain.error}")
    say(f"flops {level.flops}, on no chain {level.off_chain}")
    if args.chains is not None and len(level.chains) != args.chains:
        failures.append(f"trace: {len(level.chains)} scan ports, where {args.chains} are expected")
    for chain in level.chains:
        expected = "ring_clk" if chain.index in args.ring_chains else "clk"
        if not chain.error and domains[chain.index] != expected:
            failures.append(f"trace: chain {chain.index} is clocked by {domains[chain.index]}, not {expected}")
    if level.off_chain:
        failures.append(f"trace: {level.off_chain} of {level.flops} flops are on no chain")

    # SIMULATION
    # A chain that the trace could not follow is still shifted, for as many cycles as the level has flops.
    cycles = {}
    for domain in ("clk", "ring_clk"):
        chains = [chain for chain in level.chains if domains[chain.index] == domain]
        if not chains:
            cycles[domain] = 0
            continue
        longest = level.flops if any(chain.error for chain in chains) else max(chain.length for chain in chains)
        cycles[domain] = longest + MARGIN + WINDOW
    write_setup(args.out, level, cycles, domains)
    lines, problem = simulate(args, modules, level, cells)
    if problem:
        failures.append(f"simulation: {problem}")
    results = {}
    for line in lines or []:
        match = re.match(r"^CHAIN (\d+) (\w+) traced (-?\d+) measured (-?\d+) inverted (-?\d+) (PASS|FAIL)(.*)$", line)
        if match:
            results[int(match.group(1))] = match.groups()
            say(line)
    if lines is not None:
        for chain in level.chains:
            result = results.get(chain.index)
            if result is None:
                failures.append(f"simulation: no result for chain {chain.index}")
            elif result[5] != "PASS":
                failures.append(f"simulation: chain {chain.index} measured {result[3]}:{result[6]}")
        if "SCAN SHIFT PASS" not in lines:
            failures.append("simulation: the bench gave no pass line")

    seconds = int(time.time() - start)
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say(f"scan-shift {args.top}: FAIL in {seconds} s")
        return 1
    lengths = ", ".join(str(chain.length) for chain in level.chains)
    say(f"scan-shift {args.top}: PASS in {seconds} s ({args.simulator}), {len(level.chains)} chains of {lengths} flops")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, help="scan ports that the level must have")
    parser.add_argument("--ring-chains", type=int, nargs="*", default=[], help="chains clocked by ring_clk")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4, help="jobs for the build; the run takes one")
    parser.add_argument("--limit", type=int, default=1200, help="seconds for the build and for the run")
    args = parser.parse_args()
    for stale in ("obj", "sim.vvp", "sim.log", "build.log", "report.txt"):
        path = os.path.join(args.out, stale)
        if os.path.isdir(path):
            shutil.rmtree(path)
        elif os.path.exists(path):
            os.remove(path)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "report.txt"), "w") as report:
        def say(text):
            print(text, flush=True)
            report.write(text + "\n")

        try:
            return check(args, say)
        except NetlistError as error:
            say(f"scan-shift {args.top}: FAIL, {error}")
            return 1


if __name__ == "__main__":
    sys.exit(main())
