#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

CHAINS = 16
CHAIN_CLOCKS = ["clk_core"] * 14 + ["clk_obs", "clk_ring"]
WINDOW = 64
SIMULATION_LIMIT = 1200

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
SEQUENTIAL_MODELS = os.path.join(ROOT, "tests", "scan", "cells.v")
COMBINATIONAL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                        "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
MEMORY_MODELS = [os.path.join(ROOT, "rtl", "sim", name)
                 for name in ("fakeram7_256x32.sv", "fakeram7_128x64.sv", "fakeregfile_128x64.sv")]

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>\S)
""", re.X | re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class NetlistError(Exception):
    pass


# NETLIST
# The netlist is flat, as OpenROAD writes it. Every pin is connected by name and ports are joined to
# internal nets by assign statements.
class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.names = {}
        self.parent = {}
        with open(path) as file:
            self.text = file.read()
        self.tokens = self.tokenize()
        self.current = next(self.tokens)
        self.parse()
        if not self.cells:
            raise NetlistError(f"no module {top} in {path}")
        self.resolve()

    def tokenize(self):
        for match in TOKEN.finditer(self.text):
            if match.lastgroup != "space":
                yield match.lastgroup, match.group(), match.start(), match.end()
        yield "end", "", len(self.text), len(self.text)

    def advance(self):
        token = self.current
        self.current = next(self.tokens)
        return token

    def expect(self, value):
        kind, text, start, _ = self.advance()
        if text != value:
            raise NetlistError(f"{self.path}: '{value}' expected, found '{text}' at offset {start}")

    def skip_statement(self):
        while self.current[1] != ";":
            if self.current[0] == "end":
                raise NetlistError(f"{self.path}: unexpected end of file")
            self.advance()
        self.advance()

    def reference(self):
        kind, text, start, end = self.advance()
        if kind == "number":
            value = text.lower().split("'")[-1][1:].lstrip("0") or "0"
            return f"1'b{value}", start, end
        if kind == "escaped":
            text = text[1:]
            if not SIMPLE_NAME.fullmatch(text):
                text = "\\" + text
        elif kind != "name":
            raise NetlistError(f"{self.path}: net expected, found '{text}' at offset {start}")
        if self.current[1] == "[":
            self.advance()
            index = self.advance()[1]
            if self.current[1] == ":":
                raise NetlistError(f"{self.path}: part select on a pin at offset {start}")
            end = self.advance()[3]
            text = f"{text}[{index}]"
        return text, start, end

    def expression(self):
        if self.current[1] == ")":
            return None, None, None
        if self.current[1] == "{":
            self.advance()
            while self.current[1] != "}":
                self.expression()
                if self.current[1] == ",":
                    self.advance()
            self.advance()
            return None, None, None
        return self.reference()

    def parse(self):
        keep = False
        while self.current[0] != "end":
            word = self.current[1]
            if word == "module":
                self.advance()
                keep = self.current[1] == self.top
                self.skip_statement()
            elif word == "endmodule":
                self.advance()
                keep = False
            elif word in ("input", "output", "inout"):
                self.declaration(keep)
            elif word in ("wire", "supply0", "supply1"):
                self.skip_statement()
            elif word == "assign":
                self.advance()
                left = self.reference()[0]
                self.expect("=")
                right = self.reference()[0]
                self.expect(";")
                if keep:
                    self.join(left, right)
            else:
                self.instance(keep)

    def declaration(self, keep):
        direction = self.advance()[1]
        width = 1
        if self.current[1] == "[":
            self.advance()
            high = int(self.advance()[1])
            self.expect(":")
            low = int(self.advance()[1])
            self.expect("]")
            width = abs(high - low) + 1
        while True:
            name = self.advance()[1]
            if keep:
                self.ports[name] = (direction, width)
            if self.advance()[1] == ";":
                break

    def instance(self, keep):
        cell = self.advance()[1]
        kind, name, start, end = self.advance()
        if kind == "escaped":
            name = name[1:]
        name_span = (start, end)
        self.expect("(")
        connections = {}
        while self.current[1] != ")":
            if self.current[1] != ".":
                raise NetlistError(f"{self.path}: instance {name} has a connection that is not by name")
            self.advance()
            pin = self.advance()[1]
            self.expect("(")
            net, net_start, net_end = self.expression()
            self.expect(")")
            if net is not None:
                connections[pin] = net
                if pin in ("SI", "SE"):
                    self.spans[name, pin] = (net_start, net_end)
            if self.current[1] == ",":
                self.advance()
        self.advance()
        self.expect(";")
        if keep:
            self.cells[name] = cell
            self.pins[name] = connections
            self.names[name] = name_span

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b") or second.startswith("scan_"):
                first, second = second, first
            self.parent[second] = first

    def resolve(self):
        self.loads = {}
        self.drivers = {}
        nets = {net for connections in self.pins.values() for net in connections.values()}
        self.clashes = sorted(name for name in self.cells if name in nets)
        for name, cell in self.cells.items():
            connections = self.pins[name]
            for pin in connections:
                connections[pin] = self.find(connections[pin])
            if SCAN_FLOP.match(cell):
                inputs, outputs = ("SI", "CLK"), ("QN",)
            elif BUFFER.match(cell) or INVERTER.match(cell):
                inputs, outputs = ("A",), ("Y",)
            elif CLOCK_GATE.match(cell):
                inputs, outputs = ("CLK",), ("GCLK",)
            else:
                continue
            for pin in inputs:
                if pin in connections:
                    self.loads.setdefault(connections[pin], []).append((name, pin))
            for pin in outputs:
                if pin in connections:
                    self.drivers[connections[pin]] = name

    def port_net(self, port, bit):
        _, width = self.ports.get(port, (None, 0))
        if bit >= width:
            return None
        return self.find(f"{port}[{bit}]")


# CHAINS
# Each chain is followed from its scan_in through buffers and inverters, SI to QN, until it meets a
# scan_out. Every SDFH inverts, so the parity counts flops and inverters together.
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverters = 0
        self.clocks = set()
        self.problems = []

    @property
    def parity(self):
        return (len(self.flops) + self.inverters) % 2


def follow(netlist, net, outputs):
    reached_flops = []
    reached_outputs = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            reached_outputs.append((outputs[net], inverted))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if pin == "SI":
                reached_flops.append((name, inverted))
            elif pin == "A" and "Y" in netlist.pins[name]:
                frontier.append((netlist.pins[name]["Y"], inverted ^ bool(INVERTER.match(cell))))
    return reached_flops, reached_outputs


def clock_port(netlist, net, cache):
    if net in cache:
        return cache[net]
    cache[net] = None
    port = None
    if net in ("clk_core", "clk_obs", "clk_ring"):
        port = net
    elif net in netlist.drivers:
        driver = netlist.drivers[net]
        pin = "CLK" if CLOCK_GATE.match(netlist.cells[driver]) else "A"
        source = netlist.pins[driver].get(pin)
        if source is not None and not SCAN_FLOP.match(netlist.cells[driver]):
            port = clock_port(netlist, source, cache)
    cache[net] = port
    return port


def trace_chains(netlist):
    outputs = {}
    chains = [Chain(index) for index in range(CHAINS)]
    for chain in chains:
        net = netlist.port_net("scan_out", chain.index)
        if net is None:
            chain.problems.append(f"no port scan_out[{chain.index}]")
        else:
            outputs[net] = chain.index

    owner = {}
    clocks = {}
    for chain in chains:
        net = netlist.port_net("scan_in", chain.index)
        if net is None:
            chain.problems.append(f"no port scan_in[{chain.index}]")
            continue
        previous = f"scan_in[{chain.index}]"
        while True:
            flops, ends = follow(netlist, net, outputs)
            if len(flops) + len(ends) > 1:
                branches = [name for name, _ in flops] + [f"scan_out[{end}]" for end, _ in ends]
                chain.problems.append(f"forks after {previous} into {', '.join(branches[:3])}")
                break
            if not flops and not ends:
                chain.problems.append(f"broken after {previous}")
                break
            if ends:
                end, inverted = ends[0]
                chain.inverters += inverted
                if end != chain.index:
                    chain.problems.append(f"ends at scan_out[{end}]")
                elif not chain.flops:
                    chain.problems.append("holds no flop")
                break
            name, inverted = flops[0]
            chain.inverters += inverted
            if name in owner:
                where = "itself" if owner[name] == chain.index else f"chain {owner[name]}"
                chain.problems.append(f"runs into {where} at {name}")
                break
            owner[name] = chain.index
            chain.flops.append(name)
            clock = netlist.pins[name].get("CLK")
            chain.clocks.add(clock_port(netlist, clock, clocks) if clock is not None else None)
            net = netlist.pins[name].get("QN")
            previous = name
            if net is None:
                chain.problems.append(f"broken at {name}, whose QN is open")
                break

        expected = CHAIN_CLOCKS[chain.index]
        if chain.flops and chain.clocks != {expected}:
            found = ", ".join(sorted(str(clock) for clock in chain.clocks))
            chain.problems.append(f"clocked from {found}, not {expected} alone")

    unchained = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell) and name not in owner]
    return chains, unchained


# PATTERNS
# Each chain gets a one that walks across the chains in the first cycles, then its own pseudo-random
# sequence, so a scan_out that shows another chain's scan_in can be told apart.
def write_patterns(path, cycles):
    sequences = []
    for chain in range(CHAINS):
        generator = random.Random(1000 + chain)
        marker = ["1" if cycle == 2 * chain + 1 else "0" for cycle in range(2 * CHAINS)]
        noise = [str(generator.getrandbits(1)) for _ in range(cycles - len(marker))]
        sequences.append("".join(marker + noise))
    with open(path, "w") as file:
        for cycle in range(cycles):
            file.write("".join(sequences[chain][cycle] for chain in reversed(range(CHAINS))) + "\n")
    return sequences


# SIMULATION
def simulate(netlist, work, cycles):
    models = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    libraries = [os.path.join(models, name) for name in COMBINATIONAL_MODELS]
    for path in (BENCH, SEQUENTIAL_MODELS, *MEMORY_MODELS, *libraries):
        if not os.path.isfile(path):
            raise NetlistError(f"missing {path}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise NetlistError(f"{tool} is not on the PATH")

    # An instance may carry the name of a net, which Verilog does not allow in one module, so the copy
    # renames such instances.
    pieces = []
    position = 0
    for name in sorted(netlist.clashes, key=lambda name: netlist.names[name]):
        end = netlist.names[name][1]
        pieces += [netlist.text[position:end], "_instance"]
        position = end
    pieces.append(netlist.text[position:])
    text = "".join(pieces)
    if netlist.clashes:
        print(f"scan shift: {len(netlist.clashes)} instances share their name with a net, among them "
              f"{', '.join(netlist.clashes[:3])}, and are renamed for the simulation")

    # The platform models exist in the RVT flavour only, so the copy of the netlist takes the RVT cell
    # of every threshold flavour, which has the same function.
    design = os.path.join(work, "netlist_rvt.v")
    with open(design, "w") as file:
        file.write(re.sub(r"^(\s*\S+_ASAP7_75t_)(L|SL)(?=\s)", r"\1R", text, flags=re.M))

    patterns = os.path.join(work, "patterns.txt")
    trace = os.path.join(work, "scan_out.txt")
    program = os.path.join(work, "scan_shift.vvp")
    for path in (trace, program):
        if os.path.exists(path):
            os.remove(path)

    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", f"-Pscan_shift_tb.CYCLES={cycles}", "-o", program,
               BENCH, SEQUENTIAL_MODELS, design, *MEMORY_MODELS]
    for library in libraries:
        command += ["-l", library]
    run(command, os.path.join(work, "compile.log"))
    run(["vvp", "-n", program, f"+pattern={patterns}", f"+trace={trace}"], os.path.join(work, "simulate.log"))

    with open(trace) as file:
        lines = [line.strip() for line in file if line.strip()]
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        raise NetlistError(f"{trace} has {len(lines)} cycles of {cycles}, or a line that is not {CHAINS} bits")
    return ["".join(line[CHAINS - 1 - chain] for line in lines) for chain in range(CHAINS)]


def run(command, log):
    start = time.time()
    with open(log, "w") as file:
        try:
            status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=SIMULATION_LIMIT).returncode
        except subprocess.TimeoutExpired:
            raise NetlistError(f"{command[0]} ran past {SIMULATION_LIMIT} s, see {log}")
    if status != 0:
        raise NetlistError(f"{command[0]} failed with status {status}, see {log}")
    print(f"scan shift: {command[0]} took {time.time() - start:.0f} s")


# COMPARISON
# A chain of length L and parity P shows at scan_out, from cycle L on, its scan_in of L cycles before,
# inverted when P is odd. The delay is measured without the trace, over every scan_in, and must equal
# the traced one over at least WINDOW cycles.
def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def measure(observed, sequences, preferred):
    cycles = len(observed)
    order = [preferred] + [chain for chain in range(CHAINS) if chain != preferred]
    for source in order:
        applied = sequences[source]
        flipped = invert(applied)
        for delay in range(cycles - WINDOW + 1):
            window = observed[delay:]
            if window == applied[:cycles - delay]:
                return source, delay, 0
            if window == flipped[:cycles - delay]:
                return source, delay, 1
    return None


def differences(observed, applied, delay, parity):
    expected = invert(applied) if parity else applied
    window = observed[delay:]
    return sum(seen != wanted for seen, wanted in zip(window, expected)), len(window)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/dpd_tx/6_final.v")
    parser.add_argument("--work", default=os.path.join(os.environ.get("BUILD", "build/dpd_tx"), "scan_shift"))
    parser.add_argument("--top", default="dpd_tx")
    arguments = parser.parse_args()
    start = time.time()

    try:
        if not os.path.isfile(arguments.netlist):
            raise NetlistError(f"no netlist {arguments.netlist}")
        netlist = Netlist(arguments.netlist, arguments.top)
        print(f"scan shift: {arguments.netlist}, {len(netlist.cells)} cells")
        chains, unchained = trace_chains(netlist)

        longest = max([len(chain.flops) for chain in chains] + [1])
        cycles = 2 * longest + WINDOW
        os.makedirs(arguments.work, exist_ok=True)
        sequences = write_patterns(os.path.join(arguments.work, "patterns.txt"), cycles)
        observed = simulate(netlist, arguments.work, cycles)
    except NetlistError as error:
        print(f"scan shift: {error}")
        print("scan shift: FAIL")
        return 1

    # REPORT
    print(f"scan shift: {cycles} cycles at 100 MHz on every clock, test_mode and scan_en set, resets released")
    print(f"{'chain':>5}  {'clock':<8}  {'flops':>5}  {'inverts':<7}  {'scan_out shows':<30}  result")
    passing = 0
    for chain in chains:
        length = len(chain.flops)
        found = measure(observed[chain.index], sequences, chain.index)
        if found is None:
            shows = "no scan_in"
        else:
            source, delay, inverted = found
            shows = f"scan_in[{source}] {'inverted' if inverted else 'true'} after {delay}"
        if found != (chain.index, length, chain.parity):
            wrong, compared = differences(observed[chain.index], sequences[chain.index], length, chain.parity)
            chain.problems.append(f"{wrong} of {compared} bits differ from scan_in[{chain.index}] "
                                  f"{'inverted' if chain.parity else 'true'} {length} cycles before")
        result = "pass" if not chain.problems else "FAIL: " + "; ".join(chain.problems)
        print(f"{chain.index:>5}  {CHAIN_CLOCKS[chain.index]:<8}  {length:>5}  {'yes' if chain.parity else 'no':<7}  "
              f"{shows:<30}  {result}")
        passing += not chain.problems

    if unchained:
        print(f"scan shift: {len(unchained)} scan flops are on no chain, among them {', '.join(unchained[:3])}")
    print(f"scan shift: {time.time() - start:.0f} s")
    flops = sum(len(chain.flops) for chain in chains)
    print(f"scan shift: {passing} of {CHAINS} chains pass, {flops} flops")
    return 0 if passing == CHAINS and not unchained else 1


if __name__ == "__main__":
    sys.exit(main())
