#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py: scan chain trace and shift simulation
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import random
import re
import shlex
import subprocess
import sys

TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[A-Za-z_][\w$]*|\S")

BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dlygate4sd\d)_")
INVERTER = re.compile(r"^sg13g2_inv_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")


# -----------------------------------------------------------------------------
# Liberty pin directions
# -----------------------------------------------------------------------------

def read_directions(paths):
    """Cell name to a map of pin name to direction, from Liberty files."""
    cells = {}
    for path in paths:
        text = open(path).read()
        marks = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)]
        marks.append((len(text), None))
        for (start, name), (end, _) in zip(marks, marks[1:]):
            body = text[start:end]
            pins = cells.setdefault(name, {})
            for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                found = re.search(r"direction\s*:\s*\"?(\w+)", body[match.end():match.end() + 4000])
                if found and match.group(2) not in pins:
                    pins[match.group(2)] = found.group(1)
    return cells


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------

class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.escaped = set()

    def reference(self, bit):
        """A net bit as a hierarchical name can give it."""
        if bit in self.escaped:
            return "\\%s " % bit
        match = re.match(r"^(.*)\[(\d+)\]$", bit)
        if match and match.group(1) in self.ranges:
            base = match.group(1)
            return ("\\%s [%s]" if base in self.escaped else "%s[%s]") % (base, match.group(2))
        if re.match(r"^[A-Za-z_][\w$]*$", bit):
            return bit
        return "\\%s " % bit

    def bits(self, name):
        """Bit names of a declared net, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def plain(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.*)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        text = "".join(c * 3 if c in "xz" else format(int(c, 8), "03b") for c in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(width, text[0] if text[0] in "xz" else "0")[-width:]
    return ["1'b" + c for c in text]


class Netlist:
    """Structural Verilog as written by synthesis and layout: cells, buses, concatenations."""

    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        module = None
        while position < len(tokens):
            end = position
            while tokens[end] != ";" and tokens[end] != "endmodule":
                end += 1
            statement = tokens[position:end]
            if tokens[end] == "endmodule":
                self.modules[module.name] = module
                module = None
                position = end + 1
                continue
            position = end + 1
            if not statement:
                continue
            word = statement[0]
            if word == "module":
                module = Module(plain(statement[1]))
            elif word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declare(module, statement)
            elif word == "assign":
                split = statement.index("=")
                module.assigns.append((self.expression(module, statement[1:split]),
                                       self.expression(module, statement[split + 1:])))
            elif word in ("timeunit", "timeprecision", "`timescale"):
                continue
            else:
                self.instance(module, statement)

    def declare(self, module, statement):
        words = statement[1:]
        kind = statement[0]
        if words and words[0] in ("wire", "reg", "logic"):
            words = words[1:]
        span = None
        if words and words[0] == "[":
            close = words.index("]")
            msb, lsb = int(words[1]), int(words[3])
            span = (msb, lsb)
            words = words[close + 1:]
        for word in words:
            if word == ",":
                continue
            name = plain(word)
            if word.startswith("\\"):
                module.escaped.add(name)
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
                if name not in module.ports:
                    module.ports.append(name)

    def expression(self, module, tokens):
        """Bit names of a connection, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    bits += self.expression(module, part)
                    part = []
                    continue
                depth += {"{": 1, "}": -1}.get(token, 0)
                part.append(token)
            bits += self.expression(module, part)
            return bits
        if "'" in tokens[0]:
            return constant_bits(tokens[0])
        name = plain(tokens[0])
        if tokens[0].startswith("\\"):
            module.escaped.add(name)
        if len(tokens) == 1:
            return module.bits(name)
        if tokens[1] == "[" and tokens[3] == "]":
            return ["%s[%s]" % (name, tokens[2])]
        if tokens[1] == "[" and tokens[3] == ":":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        raise ValueError("unread connection: " + " ".join(tokens))

    def instance(self, module, statement):
        cell = plain(statement[0])
        at = 1
        if statement[at] == "#":
            depth = 0
            while True:
                depth += {"(": 1, ")": -1}.get(statement[at], 0)
                at += 1
                if depth == 0 and statement[at - 1] == ")":
                    break
        item = Instance(cell, plain(statement[at]))
        at += 2
        while at < len(statement) - 1:
            if statement[at] == ",":
                at += 1
                continue
            if statement[at] != ".":
                raise ValueError("positional connection in %s %s" % (cell, item.name))
            pin = statement[at + 1]
            depth = 0
            close = at + 2
            while True:
                depth += {"(": 1, ")": -1}.get(statement[close], 0)
                if depth == 0:
                    break
                close += 1
            item.pins[pin] = self.expression(module, statement[at + 3:close])
            at = close + 1
        module.instances.append(item)


# -----------------------------------------------------------------------------
# Connectivity of one module
# -----------------------------------------------------------------------------

class Graph:
    """Drivers and loads of every net bit of one module."""

    def __init__(self, netlist, module, directions):
        self.netlist = netlist
        self.module = module
        self.directions = directions
        self.driver = {}
        self.loads = {}
        self.by_name = {}
        for name in module.ports:
            if module.direction[name] == "input":
                for index, bit in enumerate(module.bits(name)):
                    self.driver[bit] = ("port", name, bit)
        for item in module.instances:
            self.by_name[item.name] = item
            for pin, bits in item.pins.items():
                output = self.pin_direction(item.cell, pin) == "output"
                for index, bit in enumerate(bits):
                    if output:
                        self.driver[bit] = ("cell", item, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((item, pin, index))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.driver[target] = ("assign", source)

    def pin_direction(self, cell, pin):
        if cell in self.netlist.modules:
            return self.netlist.modules[cell].direction.get(pin, "input")
        pins = self.directions.get(cell)
        if pins is None:
            raise ValueError("no Liberty or module for cell " + cell)
        return pins.get(pin, "input")

    def source(self, bit):
        """The driver of a bit behind buffers, inverters and assigns, with the parity of inversions."""
        parity = 0
        seen = set()
        while True:
            if bit in seen:
                return ("loop", bit), parity
            seen.add(bit)
            if bit.startswith("1'b"):
                return ("constant", bit), parity
            driver = self.driver.get(bit)
            if driver is None:
                return ("undriven", bit), parity
            if driver[0] == "assign":
                bit = driver[1]
                continue
            if driver[0] == "cell":
                item = driver[1]
                if BUFFER.match(item.cell):
                    bit = item.pins["A"][0]
                    continue
                if INVERTER.match(item.cell):
                    parity ^= 1
                    bit = item.pins["A"][0]
                    continue
            return driver, parity

    def clock_root(self, bit):
        """The input port behind a clock pin, through the tree and its clock gates."""
        while True:
            driver, _ = self.source(bit)
            if driver[0] == "cell" and CLOCK_GATE.match(driver[1].cell):
                bit = driver[1].pins["CLK"][0]
                continue
            if driver[0] == "port":
                return driver[1]
            return None


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.clocks = set()
        self.parity = 0
        self.scan_in = None
        self.fault = None

    @property
    def length(self):
        return len(self.flops)


def trace_chains(netlist, top, directions, cache=None):
    """Every chain of a module, from scan_out back to scan_in through the scan data pins."""
    cache = {} if cache is None else cache
    if top in cache:
        return cache[top]
    module = netlist.modules[top]
    graph = Graph(netlist, module, directions)
    chains = []
    for index, bit in enumerate(reversed(module.bits("scan_out"))):
        chain = Chain(index)
        chains.append(chain)
        flops = []
        seen = set()
        while True:
            driver, parity = graph.source(bit)
            chain.parity ^= parity
            if driver[0] == "port":
                if driver[1] == "scan_in":
                    chain.scan_in = int(re.search(r"\[(\d+)\]", driver[2]).group(1)) if "[" in driver[2] else 0
                else:
                    chain.fault = "reaches input port %s, not scan_in" % driver[2]
                break
            if driver[0] != "cell":
                chain.fault = "%s net %s after %d flops" % (driver[0], driver[1], len(flops))
                break
            item, pin = driver[1], driver[2]
            if item.name in seen:
                chain.fault = "loop at %s" % item.name
                break
            seen.add(item.name)
            if SCAN_FLOP.match(item.cell) and pin in ("Q", "Q_N"):
                if pin == "Q_N":
                    chain.parity ^= 1
                flops.append(item.name)
                chain.clocks.add(graph.clock_root(item.pins["CLK"][0]))
                bit = item.pins["SCD"][0]
                continue
            if item.cell in netlist.modules:
                inner = trace_chains(netlist, item.cell, directions, cache)
                position = len(item.pins[pin]) - 1 - driver[3]
                if pin != "scan_out" or position >= len(inner) or inner[position].fault:
                    reason = inner[position].fault if pin == "scan_out" and position < len(inner) else "pin " + pin
                    chain.fault = "through %s: %s" % (item.name, reason)
                    break
                part = inner[position]
                flops += ["%s/%s" % (item.name, name) for name in reversed(part.flops)]
                chain.parity ^= part.parity
                for clock in part.clocks:
                    connected = item.pins.get(clock, [None])[0]
                    chain.clocks.add(graph.clock_root(connected) if connected else None)
                scan_in = item.pins["scan_in"]
                bit = scan_in[len(scan_in) - 1 - part.scan_in]
                continue
            chain.fault = "%s %s drives %s (pin %s)" % (item.cell, item.name, bit, pin)
            break
        chain.flops = list(reversed(flops))
    cache[top] = chains
    return chains


def all_flops(netlist, top, prefix=""):
    """Scan and plain flops of a module and the modules below it, with their cells."""
    found = []
    for item in netlist.modules[top].instances:
        if item.cell in netlist.modules:
            found += all_flops(netlist, item.cell, prefix + item.name + "/")
        elif SCAN_FLOP.match(item.cell) or PLAIN_FLOP.match(item.cell):
            found.append((prefix + item.name, item.cell))
    return found


def flop_clocks(netlist, top, prefix=""):
    """The net on the clock pin of every flop, by flop."""
    found = {}
    for item in netlist.modules[top].instances:
        if item.cell in netlist.modules:
            found.update(flop_clocks(netlist, item.cell, prefix + item.name + "/"))
        elif SCAN_FLOP.match(item.cell) or PLAIN_FLOP.match(item.cell):
            net = item.pins.get("CLK", "")
            found[prefix + item.name] = ",".join(net) if isinstance(net, list) else str(net)
    return found


# -----------------------------------------------------------------------------
# Shift testbench
# -----------------------------------------------------------------------------

def write_bench(path, top, module, clock_half_ns, cycles):
    scan_width = len(module.bits("scan_out"))
    lines = ["`timescale 1ns/1ps",
             "module scan_shift_tb;",
             "    reg clk = 1'b0;",
             "    reg ring_clk = 1'b0;",
             "    reg [%d:0] scan_in = 0;" % (scan_width - 1),
             "    wire [%d:0] scan_out;" % (scan_width - 1),
             "    reg [%d:0] stimulus [0:%d];" % (scan_width - 1, cycles - 1),
             "    integer cycles;",
             "    integer cycle;",
             "    integer observed;",
             ""]
    connections = []
    for name in module.ports:
        bits = module.bits(name)
        if name in ("clk", "ring_clk", "scan_in", "scan_out"):
            connections.append(".%s(%s)" % (name, name))
        elif module.direction[name] == "input":
            value = "1'b1" if name in ("scan_en", "test_mode", "rst_n", "ring_rst_n") else "%d'd0" % len(bits)
            connections.append(".%s(%s)" % (name, value))
        else:
            connections.append(".%s()" % name)
    lines.append("    %s dut (" % top)
    lines.append(",\n".join("        " + text for text in connections))
    lines.append("    );")
    lines += ["",
              "    always #%g clk = ~clk;" % clock_half_ns,
              "    always #%g ring_clk = ~ring_clk;" % clock_half_ns,
              "",
              "    initial begin",
              "        if (!$value$plusargs(\"cycles=%d\", cycles)) $fatal(1, \"no +cycles\");",
              "        $readmemb(\"stimulus.mem\", stimulus);",
              "        observed = $fopen(\"observed.txt\", \"w\");",
              "        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin",
              "            scan_in = stimulus[cycle];",
              "            @(posedge clk);",
              "            #%g;" % (clock_half_ns / 2),
              "            $fdisplay(observed, \"%b\", scan_out);",
              "            @(negedge clk);",
              "        end",
              "        $fclose(observed);",
              "        $display(\"shift done after %0d cycles\", cycles);",
              "        $finish;",
              "    end",
              "",
              "endmodule",
              ""]
    open(path, "w").write("\n".join(lines))


def run_simulator(template, folder, sources, top, plusargs, log):
    """Runs the simulator command of the make include, with {files}, {top} and {plusargs} filled in."""
    files = os.path.join(folder, "files.f")
    open(files, "w").write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    command = template.format(files=os.path.abspath(files), top=top, plusargs=" ".join(plusargs))
    with open(log, "w") as output:
        result = subprocess.run(shlex.split(command), cwd=folder, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, top first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--cells", action="append", default=[], help="simulation models of cells and macros")
    parser.add_argument("--simulator", help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", action="append", default=[],
                        help="CHAIN:CLOCK[:INSTANCE], the clock of every flop of a chain and the partition it runs through")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--spare", action="append", default=[],
                        help="name pattern of spare flops, which stay off the chains")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    netlist = Netlist(args.netlist)
    directions = read_directions(args.liberty)
    module = netlist.modules[args.top]
    failures = []

    # Trace
    chains = trace_chains(netlist, args.top, directions)
    expected_clock = {}
    expected_through = {}
    for item in args.expect:
        fields = item.split(":")
        expected_clock[fields[0]] = fields[1]
        if len(fields) > 2:
            expected_through[fields[0]] = fields[2]
    flops = all_flops(netlist, args.top)
    on_chain = {}
    print("%-6s %-8s %-9s %-7s %-10s %-10s %s" % ("chain", "scan_in", "length", "parity", "clock", "through",
                                                   "result"))
    for chain in chains:
        clocks = sorted(str(clock) for clock in chain.clocks)
        want = expected_clock.get(str(chain.index))
        problem = chain.fault
        if not problem and want and clocks != [want]:
            problem = "clocks %s, expected %s" % (",".join(clocks), want)
        if not problem and chain.scan_in != chain.index:
            problem = "starts at scan_in[%s]" % chain.scan_in
        if not problem and chain.length == 0 and want:
            problem = "no flops"
        through = sorted(set(name.split("/")[0] for name in chain.flops if "/" in name))
        want_through = expected_through.get(str(chain.index))
        if not problem and want_through and (",".join(through) or "-") != want_through:
            problem = "runs through %s, expected %s" % (",".join(through) or "no partition", want_through)
        for name in chain.flops:
            if name in on_chain:
                problem = problem or "%s also on chain %d" % (name, on_chain[name])
            on_chain[name] = chain.index
        print("%-6d %-8s %-9d %-7d %-10s %-10s %s" % (chain.index, chain.scan_in, chain.length, chain.parity,
                                                       ",".join(clocks) or "-", ",".join(through) or "-",
                                                       problem or "ok"))
        if problem:
            failures.append("chain %d: %s" % (chain.index, problem))
    # Spare flops wait unconnected for a metal-only change, so no chain may
    # run through them.
    def is_spare(name):
        return any(fnmatch.fnmatchcase(name.split("/")[-1], pattern) for pattern in args.spare)

    spare_flops = [name for name, cell in flops if is_spare(name)]
    plain_flops = [name for name, cell in flops if PLAIN_FLOP.match(cell) and not is_spare(name)]
    missed = [name for name, cell in flops if SCAN_FLOP.match(cell) and name not in on_chain]
    print("flops %d, scan flops %d, on chains %d, plain %d, spare %d" % (
        len(flops), len(flops) - len(plain_flops) - len(spare_flops), len(on_chain), len(plain_flops),
        len(spare_flops)))
    # A spare that a metal-only change has put into use runs on a clock of
    # the design, off every chain, and is listed here by name.
    clocks = flop_clocks(netlist, args.top)
    for name in spare_flops:
        if "spare_" not in clocks.get(name, "spare_"):
            print("unscanned %s, a spare in use on %s" % (name, clocks[name]))
    chained_spares = [name for name in spare_flops if name in on_chain]
    if chained_spares:
        failures.append("%d spare flops on a chain, first %s" % (len(chained_spares), chained_spares[0]))
    if plain_flops:
        failures.append("%d flops without scan, first %s" % (len(plain_flops), plain_flops[0]))
    if missed:
        failures.append("%d scan flops on no chain, first %s" % (len(missed), missed[0]))
    with open(os.path.join(args.out, "chains.txt"), "w") as listing:
        for chain in chains:
            listing.write("# chain %d length %d\n" % (chain.index, chain.length))
            listing.write("\n".join(chain.flops) + "\n")

    if args.trace_only:
        return finish(failures)
    if not args.simulator:
        failures.append("no simulator command given")
        return finish(failures)

    # Stimulus: 0011 until every chain is full, then random bits for as long again
    longest = max(chain.length for chain in chains)
    flush = longest + 8
    cycles = flush + longest + 64
    generator = random.Random(args.seed)
    width = len(chains)
    stimulus = [[0] * width for _ in range(cycles)]
    for chain in chains:
        for cycle in range(cycles):
            if cycle < flush:
                bit = (cycle // 2) % 2
            else:
                bit = generator.getrandbits(1)
            stimulus[cycle][chain.index] = bit
    with open(os.path.join(args.out, "stimulus.mem"), "w") as memory:
        for row in stimulus:
            memory.write("".join(str(bit) for bit in reversed(row)) + "\n")

    # Simulation
    bench = os.path.join(args.out, "scan_shift_tb.v")
    write_bench(bench, args.top, module, 20.0, cycles)
    log = os.path.join(args.out, "simulation.log")
    observed_path = os.path.join(args.out, "observed.txt")
    if os.path.exists(observed_path):
        os.remove(observed_path)
    code = run_simulator(args.simulator, args.out, args.cells + args.netlist + [bench], "scan_shift_tb",
                         ["+cycles=%d" % cycles], log)
    if code != 0:
        failures.append("simulator exit %d (log %s)" % (code, log))
    observed = open(observed_path).read().split() if os.path.exists(observed_path) else []
    if len(observed) != cycles:
        failures.append("simulation wrote %d of %d cycles" % (len(observed), cycles))
        return finish(failures)

    # Compare each chain's output with its input delayed by its length
    print("%-6s %-9s %-9s %-7s %-8s %-9s %s" % ("chain", "length", "compared", "wrong", "unknown", "measured", "result"))
    for chain in chains:
        column = [row[len(row) - 1 - chain.index] for row in observed]
        given = [stimulus[cycle][chain.index] for cycle in range(cycles)]
        start = max(chain.length - 1, 0)
        wrong = unknown = 0
        for cycle in range(start, cycles):
            want = given[cycle - chain.length + 1] ^ chain.parity if chain.length else given[cycle] ^ chain.parity
            if column[cycle] not in "01":
                unknown += 1
            elif int(column[cycle]) != want:
                wrong += 1
        measured = measure_delay(column, given, flush, chain.parity)
        result = "ok" if wrong == 0 and unknown == 0 and measured == chain.length else "FAIL"
        print("%-6d %-9d %-9d %-7d %-8d %-9s %s" % (chain.index, chain.length, cycles - start, wrong, unknown,
                                                    measured if measured is not None else "none", result))
        if result != "ok":
            seen = "after %d cycles" % measured if measured is not None else "never"
            failures.append("chain %d: %d wrong and %d unknown bits, pattern seen %s, traced %d flops" % (
                chain.index, wrong, unknown, seen, chain.length))
    return finish(failures)


def measure_delay(column, given, flush, parity):
    """The shift count after which the random part of the input shows at the output, or None."""
    cycles = len(column)
    window = 48
    for delay in range(1, cycles - flush - window + 2):
        first = flush + delay - 1
        if first + window > cycles:
            break
        if all(column[first + k] in "01" and int(column[first + k]) == given[flush + k] ^ parity
               for k in range(min(window, cycles - first))):
            return delay
    return None


def finish(failures):
    for failure in failures:
        print("FAIL " + failure)
    print("scan shift: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
