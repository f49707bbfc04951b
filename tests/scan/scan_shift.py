#!/usr/bin/env python3
"""Scan shift simulation of a sundress_rre gate netlist."""

import argparse
import gzip
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TESTBENCH = ROOT / "tests/scan/tb_scan_shift.sv"
CLOCK_GATE_MODEL = ROOT / "tb/cells/icg_model.sv"
MACRO_MODELS = sorted((ROOT / "macros").glob("*.sv"))

# The first register of both synchronizer wrappers is called stage1
WRAPPERS = ("sync_2ff", "reset_sync")
FIRST_STAGE = "stage1"


class Unrunnable(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def kind(self):
        if self.clock_gate:
            return "clock gate"
        if self.sequential:
            return "scan flop" if {"SI", "SE"} <= set(self.inputs()) else "flop"
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return "logic"
        function = self.functions.get(outputs[0], "").replace(" ", "")
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
        return "logic"


LIBERTY_LINE = re.compile(
    rb'^\s*(cell|pin|direction|function|ff|latch|statetable|clock_gating_integrated_cell)\s*[(:]\s*"?([^";)]*)',
    re.M)


def liberty_files():
    if "FLOW_HOME" not in os.environ:
        raise Unrunnable("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for vt in ("LVT", "RVT", "SLVT"):
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise Unrunnable(f"expected one {group} {vt} typical Liberty file in {folder}, found {len(found)}")
            files += found
    return files


def read_liberty(files):
    cells = {}
    for path in files:
        data = gzip.open(path).read() if path.suffix == ".gz" else path.read_bytes()
        cell = pin = None
        for match in LIBERTY_LINE.finditer(data):
            key, value = match.group(1).decode(), match.group(2).decode().strip()
            if key == "cell":
                cell = cells[value] = Cell(value)
                pin = None
            elif cell is None:
                continue
            elif key == "pin":
                pin = value
            elif key == "direction" and pin:
                cell.directions[pin] = value
            elif key == "function" and pin:
                cell.functions[pin] = value
            elif key in ("ff", "latch", "statetable"):
                cell.sequential = True
            elif key == "clock_gating_integrated_cell":
                cell.clock_gate = True
    return cells


# Netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[[^\]]*\])?)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
                   r"|(\[[^\]]*\])|//[^\n]*|/\*.*?\*/|(\S)", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}
        self.parent = {}
        self.parse(path.read_text())

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def parse(self, text):
        statement = []
        for match in TOKEN.finditer(text):
            escaped, name, number, selection, mark = match.groups()
            if escaped is not None:
                statement.append(("name", escaped))
            elif name is not None:
                if name == "endmodule" and not statement:
                    continue
                statement.append(("name", name))
            elif number is not None:
                statement.append(("number", number))
            elif selection is not None:
                statement.append(("range", selection))
            elif mark == ";":
                self.statement(statement)
                statement = []
            elif mark is not None:
                statement.append(("mark", mark))
        if self.module is None:
            raise Unrunnable(f"{self.path} holds no module")

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0][1]
        if head == "module":
            if self.module is not None:
                raise Unrunnable(f"{self.path} holds more than one module, a flat netlist is needed")
            self.module = tokens[1][1]
        elif head in ("input", "output", "inout"):
            bits = None
            for kind, value in tokens[1:]:
                if kind == "range":
                    high, low = (int(v) for v in value[1:-1].split(":"))
                    bits = range(min(high, low), max(high, low) + 1)
                elif kind == "name":
                    for bit in ([value] if bits is None else [f"{value}[{b}]" for b in bits]):
                        self.ports[bit] = head
        elif head == "assign":
            names = [value for kind, value in tokens[1:] if kind in ("name", "number")]
            if len(names) != 2:
                raise Unrunnable(f"cannot read 'assign' with {len(names)} operands in {self.path}")
            first, second = self.find(names[0]), self.find(names[1])
            if first != second:
                self.parent[first] = second
        elif head not in ("wire", "reg", "supply0", "supply1"):
            self.instance(tokens)

    def instance(self, tokens):
        if len(tokens) < 3 or tokens[1][0] != "name" or tokens[2] != ("mark", "("):
            raise Unrunnable(f"cannot read statement '{' '.join(v for _, v in tokens[:6])} ...' in {self.path}")
        cell, name = tokens[0][1], tokens[1][1]
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ("mark", "."):
                pin = tokens[index + 1][1]
                depth, index, nets = 0, index + 2, []
                while True:
                    kind, value = tokens[index]
                    if kind == "mark" and value == "(":
                        depth += 1
                    elif kind == "mark" and value == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif kind in ("name", "number"):
                        nets.append(value)
                    index += 1
                pins[pin] = nets
            index += 1
        self.instances[name] = (cell, pins)

    def index(self, cells):
        """Drivers and loads of every net, after the assign aliases."""
        self.loads, self.drivers, self.port_of = {}, {}, {}
        for port, direction in self.ports.items():
            net = self.find(port)
            if direction == "input":
                self.drivers[net] = ("port", port)
            else:
                self.port_of.setdefault(net, []).append(port)
        for name, (cell, pins) in self.instances.items():
            info = cells.get(cell)
            if info is None:
                continue
            for pin, nets in pins.items():
                if len(nets) != 1:
                    continue
                net = self.find(nets[0])
                if info.directions.get(pin) == "output":
                    self.drivers[net] = ("inst", name)
                elif info.directions.get(pin) == "input":
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return self.find(nets[0]) if len(nets) == 1 else None


# Chain trace

class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        netlist.index(cells)
        self.roots = {}

    def kind(self, instance):
        info = self.cells.get(self.netlist.instances[instance][0])
        return info.kind() if info else "other"

    def output_net(self, instance):
        info = self.cells[self.netlist.instances[instance][0]]
        return self.netlist.net(instance, info.outputs()[0])

    def follow(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters,
        each with the number of inverters passed."""
        scan_inputs, scan_outputs, seen, todo = [], [], set(), [(net, 0)]
        while todo:
            current, inverters = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            scan_outputs += [(port, inverters) for port in self.netlist.port_of.get(current, [])
                             if port.startswith("scan_out[")]
            for instance, pin in self.netlist.loads.get(current, []):
                kind = self.kind(instance)
                if kind == "scan flop" and pin == "SI":
                    scan_inputs.append((instance, inverters))
                elif kind in ("buffer", "inverter"):
                    todo.append((self.output_net(instance), inverters + (kind == "inverter")))
        return scan_inputs, scan_outputs

    def source(self, net, through_gates):
        """Input port behind buffers and inverters (and clock gates if asked), and the inversions."""
        inverters = 0
        for _ in range(1000):
            kind, driver = self.netlist.drivers.get(net, ("none", None))
            if kind == "port":
                return driver, inverters
            if kind != "inst":
                return None, inverters
            cell_kind = self.kind(driver)
            if cell_kind in ("buffer", "inverter"):
                inverters += cell_kind == "inverter"
                net = self.netlist.net(driver, self.cells[self.netlist.instances[driver][0]].inputs()[0])
            elif cell_kind == "clock gate" and through_gates:
                net = self.netlist.net(driver, "CLK")
            else:
                return None, inverters
        return None, inverters

    def clock(self, flop):
        net = self.netlist.net(flop, "CLK")
        if net not in self.roots:
            self.roots[net] = self.source(net, True)
        port, inverters = self.roots[net]
        if port is None:
            return "no clock port"
        return port if inverters % 2 == 0 else f"{port} inverted"

    def chain(self, index):
        """Flops of one chain in shift order, the inverters between them, and any fault."""
        net = self.netlist.find(f"scan_in[{index}]")
        flops, inverters, visited = [], 0, set()
        while True:
            scan_inputs, scan_outputs = self.follow(net)
            if len(scan_inputs) == 1 and not scan_outputs:
                flop, passed = scan_inputs[0]
                if flop in visited:
                    return flops, inverters, f"loops at {flop}"
                visited.add(flop)
                flops.append(flop)
                inverters += passed
                net = self.netlist.net(flop, "QN")
            elif not scan_inputs and len(scan_outputs) == 1:
                port, passed = scan_outputs[0]
                if port != f"scan_out[{index}]":
                    return flops, inverters, f"ends at {port}"
                return flops, inverters + passed, None
            else:
                return flops, inverters, (f"breaks after {len(flops)} flops ({len(scan_inputs)} scan inputs and "
                                          f"{len(scan_outputs)} scan outputs follow)")


def first_stage_pattern():
    """Flop names of the synchronizer first stages, from the wrapper instances in the RTL."""
    instance = re.compile(r"\b(" + "|".join(WRAPPERS) + r")\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(")
    names = set()
    for path in (ROOT / "rtl").glob("*.sv"):
        names.update(match.group(2) for match in instance.finditer(path.read_text()))
    if not names:
        raise Unrunnable("no synchronizer wrapper instance found in rtl/")
    return names, re.compile(r"(?:^|\.)(" + "|".join(sorted(names)) + r")\." + FIRST_STAGE + r"(?:$|[\[$.])")


def chain_clocks():
    settings = (ROOT / "flow/settings.tcl").read_text()
    counts = {clock: int(re.search(rf"^set scan_chains_{clock}\s+(\d+)", settings, re.M).group(1))
              for clock in ("clk", "reg_clk")}
    return ["clk"] * counts["clk"] + ["reg_clk"] * counts["reg_clk"]


def trace(netlist, cells):
    """Chains and the structural checks. Returns (chains, checks) where each check is (passed, text)."""
    tracer = Tracer(netlist, cells)
    clocks = chain_clocks()
    width = sum(1 for port in netlist.ports if port.startswith("scan_in["))
    if width != len(clocks):
        raise Unrunnable(f"{width} scan inputs in the netlist, {len(clocks)} chains in flow/settings.tcl")

    chains = []
    for index, clock in enumerate(clocks):
        flops, inverters, fault = tracer.chain(index)
        domains = sorted({tracer.clock(flop) for flop in flops})
        if fault is None and domains != [clock]:
            fault = f"clocks {', '.join(domains)}"

        # An SDFH flop has only QN, so every flop inverts
        chains.append({"index": index, "clock": clock, "flops": flops, "inverters": inverters,
                       "invert": (len(flops) + inverters) % 2, "fault": fault})

    checks = []
    instances = netlist.instances
    flops = [name for name, (cell, _) in instances.items() if tracer.kind(name) in ("flop", "scan flop")]
    on_chain = {flop for chain in chains for flop in chain["flops"]}
    missing = [flop for flop in flops if flop not in on_chain]
    checks.append((not missing, f"flops on a chain: {len(on_chain)} of {len(flops)}"
                   + (f" (missing {', '.join(missing[:3])})" if missing else "")))

    names, pattern = first_stage_pattern()
    first = [flop for flop in flops if pattern.search(flop)]
    found = {pattern.search(flop).group(1) for flop in first}
    ending = [chain["flops"][-1] for chain in chains if chain["flops"] and chain["flops"][-1] in first]
    checks.append((found == names and not ending,
                   f"synchronizer first stages: {len(first)} flops in {len(found)} of {len(names)} wrappers, "
                   f"{len(ending)} at a chain end" + (f" ({', '.join(ending)})" if ending else "")))

    enables = [name for name in instances if tracer.kind(name) in ("scan flop", "clock gate")]
    loose = []
    for name in enables:
        port, inverters = tracer.source(netlist.net(name, "SE"), False)
        if port != "scan_en" or inverters % 2:
            loose.append(name)
    checks.append((not loose, f"scan enable: {len(enables) - len(loose)} of {len(enables)} SE pins on scan_en"
                   + (f" (not {', '.join(loose[:3])})" if loose else "")))
    return chains, checks


# Broken copy

def source_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def statement_span(text, instance):
    match = re.search(r"(?m)^\s*\S+\s+" + re.escape(source_name(instance)) + r"\s*\(", text)
    if match is None:
        raise Unrunnable(f"instance {instance} not found in the netlist text")
    return match.start(), text.index(";", match.end())


SCAN_INPUT = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def write_broken_copy(netlist, chain, copy):
    """Reconnect the SI pin of the middle flop of a chain to the SI net of the flop ahead of it,
    so that one flop drops out of the shift path."""
    moved = chain["flops"][len(chain["flops"]) // 2]
    ahead = chain["flops"][len(chain["flops"]) // 2 - 1]
    text = netlist.path.read_text()
    start, end = statement_span(text, ahead)
    net = SCAN_INPUT.search(text, start, end).group(1)
    start, end = statement_span(text, moved)
    statement = SCAN_INPUT.sub(lambda _: f".SI({net})", text[start:end], count=1)
    copy.write_text(text[:start] + statement + text[end:])
    return moved, ahead, net.strip()


# Simulation

def run(command, log, timeout, what):
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise Unrunnable(f"{what} ran past {timeout} s, see {log}")
    except OSError as error:
        raise Unrunnable(f"{what} could not start: {error}")
    if status != 0:
        tail = log.read_text().splitlines()[-15:]
        raise Unrunnable(f"{what} failed with status {status}, see {log}\n" + "\n".join(tail))


def module_names(path):
    return set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))


def models(netlist, cells, files, out, timeout):
    """Cell models from the kit's Liberty, plus empty modules for cells that connect nothing."""
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in files)
    run(["yosys", "-q", "-l", str(out / "cells.log"), "-p", f"{script} write_verilog -noattr {out / 'cells.v'}"],
        out / "cells_yosys.log", timeout, "Yosys")
    known = module_names(out / "cells.v") | module_names(CLOCK_GATE_MODEL)
    for path in MACRO_MODELS:
        known |= module_names(path)

    empty, missing = set(), set()
    for cell, pins in netlist.instances.values():
        if cell in known:
            continue
        if any(pins.values()):
            missing.add(cell)
        else:
            empty.add(cell)
    if missing:
        raise Unrunnable(f"no simulation model for {', '.join(sorted(missing))}")
    (out / "empty_cells.v").write_text("".join(f"module {cell} ();\nendmodule\n" for cell in sorted(empty)))
    return [out / "cells.v", out / "empty_cells.v", CLOCK_GATE_MODEL] + MACRO_MODELS


def write_header(chains, path):
    longest = max(len(chain["flops"]) for chain in chains)
    pattern_bits = 2 * longest + 64
    # A chain whose trace failed gets a length past the end of the run, so it is never compared
    lengths = [len(chain["flops"]) if chain["fault"] is None else pattern_bits + longest for chain in chains]
    path.write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(chain['invert']) for chain in chains)}}};\n"
        f"localparam int LONGEST = {longest};\n"
        f"localparam int PATTERN_BITS = {pattern_bits};\n")
    return pattern_bits


def simulate(netlist_file, sources, out, jobs, timeout):
    obj = out / "obj"

    # At 168,000 cells the default build took 18 minutes, most of it in the DFG pass and in gcc
    # at -Os, for a run of seconds. Both are turned off, which brings the build to about 4 minutes.
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-fno-dfg", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
               "--top-module", "tb_scan_shift", "-Mdir", str(obj), "-o", "tb_scan_shift", f"-I{out}",
               str(TESTBENCH), str(netlist_file)] + [str(path) for path in sources]
    start = time.time()
    run(command, out / "verilator.log", timeout, "Verilator build")
    built = time.time()
    run([str(obj / "tb_scan_shift")], out / "shift.log", timeout, "simulation")
    results = {}
    cycles = None
    for line in (out / "shift.log").read_text().splitlines():
        match = re.match(r"SHIFT chain (\d+) compared (\d+) wrong (\d+) first (-?\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(v) for v in match.groups()[1:])
        match = re.match(r"SHIFT cycles (\d+)", line)
        if match:
            cycles = int(match.group(1))
    if cycles is None:
        raise Unrunnable(f"the simulation gave no result, see {out / 'shift.log'}")
    return results, cycles, built - start, time.time() - built


# Report

def chain_line(chain, result, pattern_bits):
    head = f"chain {chain['index']:2d}  {chain['clock']:<7}  "
    if chain["fault"] is not None:
        return False, head + f"{len(chain['flops']):5d} flops  trace {chain['fault']}  FAIL"
    compared, wrong, first = result if result else (0, 0, -1)
    passed = result is not None and compared == pattern_bits and wrong == 0
    text = (f"{len(chain['flops']):5d} flops  {chain['inverters']} inverters  "
            f"{'inverts' if chain['invert'] else 'keeps  '}  {compared} bits  {wrong} wrong")
    if first >= 0:
        text += f" from cycle {first}"
    return passed, head + text + ("  pass" if passed else "  FAIL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, default=ROOT / "build/scan/shift")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN",
                        help="simulate a copy of the netlist with this chain broken")
    args = parser.parse_args()

    report = []

    def say(line):
        print(line, flush=True)
        report.append(line)
        if args.out.is_dir():
            (args.out / "report.txt").write_text("\n".join(report) + "\n")

    try:
        started = time.time()
        if not args.netlist.is_file():
            raise Unrunnable(f"netlist {args.netlist} not found")
        args.out.mkdir(parents=True, exist_ok=True)
        files = liberty_files()
        cells = read_liberty(files)
        netlist = Netlist(args.netlist)
        chains, checks = trace(netlist, cells)
        say(f"netlist {args.netlist}: {len(netlist.instances)} instances, traced in {time.time() - started:.0f} s")

        # The expected lengths and inversions stay those of the given netlist, while the copy is
        # traced and simulated, so both the trace and the shift must fail on it.
        simulated = netlist
        if args.broken is not None:
            if not 0 <= args.broken < len(chains) or chains[args.broken]["fault"] is not None:
                raise Unrunnable(f"chain {args.broken} is not a whole chain that could be broken")
            copy = args.out / "broken.v"
            moved, ahead, net = write_broken_copy(netlist, chains[args.broken], copy)
            say(f"broken copy {copy}: SI of {moved} moved to {net}, the SI net of {ahead}")
            simulated = Netlist(copy)
            copy_chains, copy_checks = trace(simulated, cells)
            for chain in copy_chains:
                if chain["fault"] is not None:
                    checks.append((False, f"trace of the copy: chain {chain['index']} {chain['fault']}"))
            checks += [(passed, "trace of the copy: " + text) for passed, text in copy_checks if not passed]

        header = args.out / "scan_chains.svh"
        pattern_bits = write_header(chains, header)
        sources = models(simulated, cells, files, args.out, args.timeout)
        results, cycles, build_seconds, run_seconds = simulate(simulated.path, sources, args.out, args.jobs,
                                                               args.timeout)
    except Unrunnable as error:
        say(f"cannot run: {error}")
        say("SCAN SHIFT FAIL")
        return 2
    except Exception as error:
        say(f"cannot run: {type(error).__name__}: {error}")
        say("SCAN SHIFT FAIL")
        return 2

    failures = 0
    for chain in chains:
        passed, line = chain_line(chain, results.get(chain["index"]), pattern_bits)
        failures += not passed
        say(line)
    for passed, text in checks:
        failures += not passed
        say(f"{text}  {'pass' if passed else 'FAIL'}")
    say(f"shift: {cycles} cycles of 10 ns, {pattern_bits} pattern bits a chain, "
        f"build {build_seconds:.0f} s, run {run_seconds:.0f} s, total {time.time() - started:.0f} s")
    say("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
