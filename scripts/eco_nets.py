#!/usr/bin/env python3
# =============================================================================
# eco_nets.py -- finds the nets of an ECO's terms in a gate netlist
# =============================================================================

import argparse
import re
import sys

# -----------------------------------------------------------------------------
# Liberty functions
# -----------------------------------------------------------------------------


def liberty_functions(path):
    """Cell name to {output pin: function text} for every cell with one."""
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions.setdefault(cell, {})
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1)
    return functions


def parse_function(text):
    """Boolean expression of Liberty to a nested tuple."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[!'()&*|+^]|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("&", "*") or (peek() not in (None, ")", "|", "+", "^")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def xor():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = xor()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, xor())
        return node

    return expression()


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask & ~evaluate(node[1], values, mask)
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------


def read_netlist(path):
    """Instances as (cell, name, {pin: net}) from a flat gate netlist."""
    text = open(path).read()
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", body):
            pins[pin] = net.strip()
        instances.append((cell, name, pins))
    return instances


# -----------------------------------------------------------------------------
# Terms
# -----------------------------------------------------------------------------

# Each term is a function of the node's registers, as in the RTL of the change.
TERMS = {
    "frame_end":       lambda v: ~v["in_frame"] & ~v["bc2"] & v["bc1"] & v["bc0"],
    "register_write":  lambda v: ~v["in_frame"] & ~v["bc2"] & v["bc1"] & v["bc0"] & v["target"]
                                 & v["write_command"],
    "read_reply":      lambda v: v["in_frame"] & ~v["bc2"] & v["bc1"] & ~v["bc0"] & v["target"]
                                 & ~v["write_command"],
    "status_address":  lambda v: ~v["a6"] & ~v["a5"] & ~v["a4"] & ~v["a3"] & v["a2"] & ~v["a1"] & v["a0"],
    "status_write":    lambda v: ~v["in_frame"] & ~v["bc2"] & v["bc1"] & v["bc0"] & v["target"]
                                 & v["write_command"] & ~v["a6"] & ~v["a5"] & ~v["a4"] & ~v["a3"]
                                 & v["a2"] & ~v["a1"] & v["a0"],
    "status_read":     lambda v: v["in_frame"] & ~v["bc2"] & v["bc1"] & ~v["bc0"] & v["target"]
                                 & ~v["write_command"] & ~v["a6"] & ~v["a5"] & ~v["a4"] & ~v["a3"]
                                 & v["a2"] & ~v["a1"] & v["a0"],
    "address_high_zero": lambda v: ~v["a6"] & ~v["a5"] & ~v["a4"] & ~v["a3"],
    "target_write":    lambda v: v["target"] & v["write_command"],
    "target_read":     lambda v: v["target"] & ~v["write_command"],
    "write_end":       lambda v: ~v["in_frame"] & ~v["bc2"] & v["target"] & v["write_command"],
    "count_three":     lambda v: v["bc1"] & v["bc0"],
    "address_6_4":     lambda v: ~v["a6"] & ~v["a5"] & ~v["a4"],
    "address_3_2":     lambda v: ~v["a3"] & v["a2"],
    "address_1_0":     lambda v: ~v["a1"] & v["a0"],
    "read_address_3_2": lambda v: v["in_frame"] & ~v["bc2"] & v["bc1"] & ~v["bc0"] & v["target"]
                                  & ~v["write_command"] & ~v["a3"] & v["a2"],
}


def registers(prefix):
    names = {
        "in_frame": "in_frame", "bc2": "byte_count[2]", "bc1": "byte_count[1]", "bc0": "byte_count[0]",
        "target": "target", "write_command": "write_command", "write_data2": "write_data[2]",
    }
    for bit in range(7):
        names[f"a{bit}"] = f"address[{bit}]"
    return {key: "\\" + prefix + value for key, value in names.items()}


def main():
    parser = argparse.ArgumentParser(description="Lists the nets that carry an ECO's terms, either polarity.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", default="u_ring_node.", help="instance path of the ring node")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    functions = {cell: {pin: parse_function(text) for pin, text in pins.items()}
                 for cell, pins in liberty_functions(args.liberty).items()}
    instances = read_netlist(args.netlist)

    support = registers(args.prefix)
    variables = sorted(support)
    size = 1 << len(variables)
    mask = (1 << size) - 1
    values = {}
    for index, key in enumerate(variables):
        pattern = 0
        for row in range(size):
            if row >> index & 1:
                pattern |= 1 << row
        values[support[key]] = pattern
    present = {net for _, _, pins in instances for net in pins.values()}
    missing = [net for net in support.values() if net not in present]
    if missing:
        sys.exit("eco_nets: registers not in the netlist: " + " ".join(missing))

    # Drivers of combinational outputs
    drivers = {}
    for cell, name, pins in instances:
        for pin, node in functions.get(cell, {}).items():
            if pin in pins and "IQ" not in str(node):
                drivers[pins[pin]] = (cell, name, pins, node)
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin not in functions.get(cell, {}):
                loads[net] = loads.get(net, 0) + 1

    # Truth tables of every net whose cone holds only the node's registers
    tables = dict(values)
    tables["1'b0"] = 0
    tables["1'b1"] = mask
    failed = set()

    def table_of(net, depth=0):
        if net in tables:
            return tables[net]
        if net in failed or net not in drivers or depth > 16:
            failed.add(net)
            return None
        cell, name, pins, node = drivers[net]
        inputs = {}
        for pin in re.findall(r"[A-Za-z_]\w*", str(node)):
            if pin in ("pin", "not", "and", "or", "xor", "const"):
                continue
            if pin not in pins:
                failed.add(net)
                return None
            value = table_of(pins[pin], depth + 1)
            if value is None:
                failed.add(net)
                return None
            inputs[pin] = value
        tables[net] = evaluate(node, inputs, mask)
        return tables[net]

    for net in list(drivers):
        table_of(net)

    # Matches
    bits = {key: values[support[key]] for key in variables}
    found = 0
    with open(args.output, "w") as out:
        out.write("term\tpolarity\tnet\tdriver\tloads\n")
        for term, function in TERMS.items():
            table = function(bits) & mask
            for net, value in sorted(tables.items()):
                if net in support.values() or net.startswith("1'b"):
                    continue
                for polarity, wanted in (("true", table), ("inverted", mask & ~table)):
                    if value == wanted:
                        out.write(f"{term}\t{polarity}\t{net}\t{drivers[net][1]}\t{loads.get(net, 0)}\n")
                        found += 1
        for key in variables:
            out.write(f"{key}\ttrue\t{support[key]}\t-\t{loads.get(support[key], 0)}\n")
    print(f"eco_nets: {len(tables) - len(values) - 2} nets in the node's cones, {found} matches, in {args.output}")


if __name__ == "__main__":
    main()
