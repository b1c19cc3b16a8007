#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# latency_sim.py: fixed latencies of the flat top netlist
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

from scan_shift import Graph, Netlist, read_directions, run_simulator

FIBERS = 4
PAIRS = 1024
PREAMBLE = 200
REQUIRED = {"west": 2, "east": 2, "raw": 2}


# -----------------------------------------------------------------------------
# Registers by name
# -----------------------------------------------------------------------------

def register_bits(graph, pattern):
    """Q nets of the flops whose names match 'base[index]$...' or 'base$...', by name and index."""
    found = {}
    expression = re.compile(r"^(%s)(?:\[(\d+)\])?\$" % pattern)
    for item in graph.module.instances:
        match = expression.match(item.name)
        if match and "Q" in item.pins:
            index = int(match.group(2)) if match.group(2) else 0
            found[(match.group(1), index)] = item.pins["Q"][0]
    return found


def concatenation(prefix, module, nets):
    """A Verilog concatenation of hierarchical references, most significant first."""
    return "{" + ", ".join("%s%s" % (prefix, module.reference(net)) for net in nets) + "}"


def probe(graph, module, prefix, name, width):
    bits = register_bits(graph, re.escape(name))
    nets = []
    for index in range(width - 1, -1, -1):
        if (name, index) not in bits:
            raise SystemExit("FAIL register %s[%d] not found in %s" % (name, index, module.name))
        nets.append(bits[(name, index)])
    return concatenation(prefix, module, nets)


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def write_bench(path, top, module, fiber, fiber_graph, cycles):
    lines = ["`timescale 1ns/1ps",
             "module latency_sim_tb;",
             "    reg clk = 1'b0;",
             "    reg ring_clk = 1'b0;",
             "    reg rst_n = 1'b0;",
             "    reg ring_rst_n = 1'b0;",
             "    reg [231:0] raw_in = 0;",
             "    wire [231:0] raw_out;",
             "    integer cycle;",
             "    integer trace;",
             "    integer seed;"]
    connections = [".clk(clk)", ".ring_clk(ring_clk)", ".rst_n(rst_n)", ".ring_rst_n(ring_rst_n)",
                    ".raw_in(raw_in)", ".raw_out(raw_out)"]
    for n in range(FIBERS):
        lines += ["    reg smp%d_valid = 1'b0;" % n,
                  "    reg smp%d_pulse = 1'b0;" % n,
                  "    reg [55:0] smp%d_iq = 0;" % n,
                  "    wire res%d_valid;" % n,
                  "    wire res%d_pulse;" % n,
                  "    wire [31:0] res%d_phase;" % n]
        connections += [".smp%d_%s(smp%d_%s)" % (n, name, n, name) for name in ("valid", "pulse", "iq")]
        connections += [".res%d_%s(res%d_%s)" % (n, name, n, name) for name in ("valid", "pulse", "phase")]
    for name in module.ports:
        if any(text.startswith(".%s(" % name) for text in connections):
            continue
        width = len(module.bits(name))
        if module.direction[name] == "input":
            connections.append(".%s(%d'd0)" % (name, width))
        else:
            connections.append(".%s()" % name)
    lines += ["",
              "    %s dut (" % top,
              ",\n".join("        " + text for text in connections),
              "    );",
              "",
              "    always #4 clk = ~clk;",
              "    always #20 ring_clk = ~ring_clk;",
              ""]

    # Registers inside each partition
    columns = ["cycle"]
    values = ["cycle"]
    for n in range(FIBERS):
        prefix = "dut.u_fiber%d." % n
        sample = "{%s, %s}" % (probe(fiber_graph, fiber, prefix, "u_input.sample_valid", 1),
                               probe(fiber_graph, fiber, prefix, "u_input.sample_iq", 56))
        result = "{%s, %s, %s}" % (probe(fiber_graph, fiber, prefix, "u_output.res_valid", 1),
                                   probe(fiber_graph, fiber, prefix, "u_output.res_pulse", 1),
                                   probe(fiber_graph, fiber, prefix, "u_output.res_phase", 32))
        columns += ["west%d" % n, "sample%d" % n, "result%d" % n, "east%d" % n]
        values += ["{smp%d_valid, smp%d_iq}" % (n, n), sample, result,
                   "{res%d_valid, res%d_pulse, res%d_phase}" % (n, n, n)]
    columns += ["raw_in", "raw_out"]
    values += ["raw_in", "raw_out"]
    formats = " ".join(["%0d"] + ["%h"] * (len(values) - 1))

    lines += ["    initial begin",
              "        seed = 7;",
              "        trace = $fopen(\"trace.txt\", \"w\");",
              "        $fdisplay(trace, \"%s\");" % " ".join(columns),
              "        repeat (6) @(posedge clk);",
              "        #1 rst_n = 1'b1;",
              "        ring_rst_n = 1'b1;",
              "        repeat (10) @(posedge clk);",
              "        for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
              "            @(posedge clk);",
              "            #1;"]
    for n in range(FIBERS):
        lines += ["            smp%d_iq = {$random(seed), $random(seed)};" % n,
                  "            smp%d_valid = cycle < %d ? $random(seed) : 1'b1;" % (n, PREAMBLE),
                  "            smp%d_pulse = cycle == %d || cycle == %d || cycle == %d;" % (
                      n, PREAMBLE, PREAMBLE + PAIRS, PREAMBLE + 2 * PAIRS)]
    lines += ["            raw_in = {%s};" % ", ".join(["$random(seed)"] * 8),
              "            #1;",
              "            $fdisplay(trace, \"%s\", %s);" % (formats, ", ".join(values)),
              "        end",
              "        $fclose(trace);",
              "        $finish;",
              "    end",
              "",
              "endmodule",
              ""]
    open(path, "w").write("\n".join(lines))


# -----------------------------------------------------------------------------
# Delay of one path
# -----------------------------------------------------------------------------

def delay(sources, sinks, valid_bit=None, most=12):
    """Every delay d for which each sink equals its source d cycles earlier.

    With valid_bit, a word is compared in full only where its valid bit is
    set, and above that bit everywhere."""
    found = []
    for d in range(most + 1):
        same = True
        for n in range(len(sources) - d):
            source, sink = sources[n], sinks[n + d]
            if "x" in source:
                continue
            if "x" in sink:
                same = False
                break
            if valid_bit is not None and not (int(source, 16) >> valid_bit) & 1:
                source, sink = int(source, 16) >> valid_bit, int(sink, 16) >> valid_bit
            if source != sink:
                same = False
                break
        if same:
            found.append(d)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="top netlist first, then the partition's")
    parser.add_argument("--top", default="das_top")
    parser.add_argument("--partition", default="das_fiber")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--cells", action="append", default=[])
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    netlist = Netlist(args.netlist)
    directions = read_directions(args.liberty)
    for name in (args.top, args.partition):
        if name not in netlist.modules:
            print("FAIL no module %s in the netlists" % name)
            return 1
    module = netlist.modules[args.top]
    fiber = netlist.modules[args.partition]
    fiber_graph = Graph(netlist, fiber, directions)

    cycles = PREAMBLE + 3 * PAIRS + 200
    bench = os.path.join(args.out, "latency_sim_tb.v")
    write_bench(bench, args.top, module, fiber, fiber_graph, cycles)
    log = os.path.join(args.out, "simulation.log")
    trace_path = os.path.join(args.out, "trace.txt")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    code = run_simulator(args.simulator, args.out, args.cells + args.netlist + [bench], "latency_sim_tb", [], log)
    failures = []
    if code != 0:
        failures.append("simulator exit %d (log %s)" % (code, log))
    rows = [line.split() for line in open(trace_path)] if os.path.exists(trace_path) else []
    if len(rows) != cycles + 1:
        failures.append("trace holds %d of %d cycles" % (max(len(rows) - 1, 0), cycles))
        return finish(failures, [])
    header = rows[0]
    column = {name: [row[header.index(name)].lower() for row in rows[1:]] for name in header}

    # Each path, fiber by fiber
    table = []
    for n in range(FIBERS):
        beats = sum(1 for value in column["result%d" % n] if "x" not in value and int(value, 16) >> 33)
        paths = [("west", "west%d" % n, "sample%d" % n, "smp%d_* to u_fiber%d.u_input" % (n, n), None),
                 ("east", "result%d" % n, "east%d" % n, "u_fiber%d.u_output to res%d_*" % (n, n), 33)]
        for kind, source, sink, label, valid_bit in paths:
            found = delay(column[source], column[sink], valid_bit)
            table.append((label, found, REQUIRED[kind], beats if kind == "east" else None))
    table.append(("raw_in to raw_out", delay(column["raw_in"], column["raw_out"]), REQUIRED["raw"], None))
    return finish(failures, table)


def finish(failures, table):
    if table:
        print("%-34s %-9s %-9s %s" % ("path", "cycles", "required", "result"))
    for label, found, required, beats in table:
        result = "ok" if found == [required] else "FAIL"
        note = "" if beats is None else "  (%d result beats)" % beats
        print("%-34s %-9s %-9d %s%s" % (label, ",".join(str(d) for d in found) or "none", required, result, note))
        if result != "ok":
            failures.append("%s: cycles %s, required %d" % (label, found or "none", required))
        if beats is not None and beats < PAIRS:
            failures.append("%s: only %d result beats" % (label, beats))
    for failure in failures:
        print("FAIL " + failure)
    print("latency: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
