#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_sim.py: four-state reset of a netlist from all X
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

from scan_shift import (Graph, Netlist, PLAIN_FLOP, SCAN_FLOP, read_directions, run_simulator,
                        trace_chains)

CONTROL = re.compile(r"^(res\d*_valid|res\d*_pulse|ring_out_frame)$")
FLOP_PINS = ("Q", "D", "RESET_B", "CLK", "SCE", "SCD")


# -----------------------------------------------------------------------------
# Fan-in of the control outputs
# -----------------------------------------------------------------------------

def fan_in(graph, bit, limit=200):
    """Nets and registers behind one output bit, back to flops, ports and macros."""
    nets = []
    registers = []
    queue = [bit]
    seen = set()
    while queue and len(seen) < limit:
        net = queue.pop(0)
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        nets.append(net)
        driver = graph.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        if driver[0] == "assign":
            queue.append(driver[1])
            continue
        item = driver[1]
        if SCAN_FLOP.match(item.cell) or PLAIN_FLOP.match(item.cell) or item.cell in graph.netlist.modules \
                or not item.cell.startswith("sg13g2_"):
            registers.append(item)
            continue
        for pin, bits in item.pins.items():
            if graph.pin_direction(item.cell, pin) != "output":
                queue += bits
    return nets, registers


def probes(graph, module, outputs):
    """Names and hierarchical references printed when an output turns X."""
    found = []
    for bit in outputs:
        nets, registers = fan_in(graph, bit)
        for net in nets:
            found.append(("net %s" % net, "dut." + module.reference(net)))
        for item in registers:
            for pin in FLOP_PINS:
                if pin in item.pins and len(item.pins[pin]) == 1:
                    net = item.pins[pin][0]
                    reference = net if net.startswith("1'b") else "dut." + module.reference(net)
                    found.append(("%s %s.%s" % (item.cell, item.name, pin), reference))
    unique = []
    for entry in found:
        if entry not in unique:
            unique.append(entry)
    return unique


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def write_bench(path, top, module, outputs, probe_list, flush_cycles):
    scan_width = len(module.bits("scan_out")) if "scan_out" in module.ports else 0
    lines = ["`timescale 1ns/1ps",
             "module reset_sim_tb;",
             "    reg clk = 1'b0;",
             "    reg ring_clk = 1'b0;",
             "    reg rst_n = 1'b0;",
             "    reg ring_rst_n = 1'b0;",
             "    reg scan_en = 1'b0;",
             "    reg test_mode = 1'b0;",
             "    reg clocks_on = 1'b0;",
             "    reg checking = 1'b0;",
             "    reg reported = 1'b0;",
             "    real clk_half = 4.0;",
             "    real ring_half = 20.0;",
             "    integer unknown = 0;",
             "    integer checks = 0;",
             "    reg [255:0] phase_name;"]
    if scan_width:
        lines += ["    reg [%d:0] scan_in = 0;" % (scan_width - 1),
                  "    wire [%d:0] scan_out;" % (scan_width - 1)]
    connections = []
    for name in module.ports:
        width = len(module.bits(name))
        if name in ("clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(".%s(%s)" % (name, name))
        elif module.direction[name] == "input":
            connections.append(".%s(%d'd0)" % (name, width))
        else:
            lines.append("    wire [%d:0] %s;" % (width - 1, name))
            connections.append(".%s(%s)" % (name, name))
    lines += ["",
              "    %s dut (" % top,
              ",\n".join("        " + text for text in connections),
              "    );",
              "",
              "    always begin",
              "        #(clk_half);",
              "        if (clocks_on) clk = ~clk;",
              "    end",
              "",
              "    always begin",
              "        #(ring_half);",
              "        if (clocks_on) ring_clk = ~ring_clk;",
              "    end",
              "",
              "    task show_probes;",
              "        begin"]
    for label, reference in probe_list:
        lines.append("            $display(\"probe %s = %%b\", %s);" % (label, reference))
    lines += ["        end",
              "    endtask",
              "",
              "    task check_outputs;",
              "        begin",
              "            checks = checks + 1;"]
    for name in outputs:
        lines += ["            if (^%s === 1'bx) begin" % name,
                  "                unknown = unknown + 1;",
                  "                if (unknown <= 12)",
                  "                    $display(\"X %s at %%0.1f ns in %%0s\", $realtime, phase_name);" % name,
                  "                if (!reported) begin",
                  "                    reported = 1'b1;",
                  "                    show_probes;",
                  "                end",
                  "            end"]
    lines += ["        end",
              "    endtask",
              "",
              "    initial begin",
              "        #0.5;",
              "        forever begin",
              "            if (checking) check_outputs;",
              "            #1;",
              "        end",
              "    end",
              "",
              "    initial begin",
              "        phase_name = \"reset, clocks stopped\";",
              "        #3 checking = 1'b1;",
              "        #20;",
              "        phase_name = \"reset, clocks running\";",
              "        clocks_on = 1'b1;",
              "        #203;",
              "        phase_name = \"after reset, idle\";",
              "        rst_n = 1'b1;",
              "        #17 ring_rst_n = 1'b1;",
              "        #4000;"]
    if scan_width:
        lines += ["        checking = 1'b0;",
                  "        phase_name = \"shift\";",
                  "        @(negedge clk);",
                  "        clocks_on = 1'b0;",
                  "        #40;",
                  "        scan_en = 1'b1;",
                  "        test_mode = 1'b1;",
                  "        clk_half = 20.0;",
                  "        ring_half = 20.0;",
                  "        clk = 1'b0;",
                  "        ring_clk = 1'b0;",
                  "        #1 clocks_on = 1'b1;",
                  "        repeat (%d) begin" % flush_cycles,
                  "            @(negedge clk);",
                  "            scan_in = ~scan_in;",
                  "        end",
                  "        #5;",
                  "        phase_name = \"shift, after the flush\";",
                  "        if (^scan_out === 1'bx) begin",
                  "            unknown = unknown + 1;",
                  "            $display(\"X scan_out %b at %0.1f ns after the flush\", scan_out, $realtime);",
                  "        end"]
    lines += ["        $display(\"checks %0d, unknown outputs %0d\", checks, unknown);",
              "        if (unknown == 0) $display(\"RESET CLEAN\");",
              "        $finish;",
              "    end",
              "",
              "endmodule",
              ""]
    open(path, "w").write("\n".join(lines))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, top first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--cells", action="append", default=[])
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    netlist = Netlist(args.netlist)
    directions = read_directions(args.liberty)
    module = netlist.modules[args.top]
    graph = Graph(netlist, module, directions)
    outputs = [name for name in module.ports if CONTROL.match(name)]
    if not outputs:
        print("FAIL no control outputs in %s" % args.top)
        return 1

    # Chain lengths set the flush
    longest = 0
    if "scan_out" in module.ports:
        longest = max([chain.length for chain in trace_chains(netlist, args.top, directions)] + [0])
    output_bits = [bit for name in outputs for bit in module.bits(name)]
    probe_list = probes(graph, module, output_bits)

    bench = os.path.join(args.out, "reset_sim_tb.v")
    write_bench(bench, args.top, module, outputs, probe_list, longest + 8)
    log = os.path.join(args.out, "simulation.log")
    code = run_simulator(args.simulator, args.out, args.cells + args.netlist + [bench], "reset_sim_tb", [], log)
    text = open(log).read()
    failures = []
    if code != 0:
        failures.append("simulator exit %d (log %s)" % (code, log))
    if "RESET CLEAN" not in text:
        failures.append("control outputs were X (log %s)" % log)
    print("control outputs: %s" % " ".join(outputs))
    print("longest chain flushed: %d" % longest)
    for line in text.splitlines():
        if line.startswith("checks ") or line.startswith("X "):
            print(line)
    sources = explain(text)
    for line in sources:
        print(line)
    for failure in failures:
        print("FAIL " + failure)
    print("reset: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def explain(text):
    """Registers that hold X behind an X output, with the pins that keep them there."""
    values = {}
    for match in re.finditer(r"^probe (\S+) (\S+) = (\S+)$", text, re.M):
        values[(match.group(1), match.group(2))] = match.group(3)
    lines = []
    registers = {}
    for (kind, label), value in values.items():
        if kind == "net" or "." not in label:
            continue
        name, pin = label.rsplit(".", 1)
        registers.setdefault((kind, name), {})[pin] = value
    for (kind, name), pins in sorted(registers.items()):
        if "x" in pins.get("Q", "0").lower():
            detail = " ".join("%s=%s" % (pin, pins[pin]) for pin in FLOP_PINS if pin in pins)
            lines.append("source: %s %s holds X (%s)" % (kind, name, detail))
    return lines


if __name__ == "__main__":
    sys.exit(main())
