"""Checks the bank gate clones of a routed netlist and writes a copy with each clone merged into its gate.

A clone named GATE_cloneN must be the cell of GATE, and each of its inputs must reach the same
net as GATE's through buffers, delay cells and pairs of inverters. The copy drops the clone and
drives the clone's clock net from GATE's output, so the equivalence proof sees one gate a bank,
as synthesis wrote it.
"""
import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*((?:\\\S+|[^()\s])*)\s*\)")
CLONE = re.compile(r"^(.*)_clone\d+$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\w+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def bare(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index(";", text.index("module ")) + 1
    end = text.rindex("endmodule")
    body = text[start:end]
    instances = {}
    spans = []
    position = 0
    for chunk in body.split(";"):
        statement = chunk + ";"
        match = STATEMENT.match(statement)
        if match and match.group(1) not in ("input", "output", "wire", "inout", "assign"):
            cell, name, pins = match.group(1), bare(match.group(2)), match.group(3)
            connections = {pin: net for pin, net in CONNECTION.findall(pins)}
            instances[name] = (cell, connections)
            spans.append((start + position, start + position + len(statement), name))
        position += len(statement)
    return text, instances, spans


def roots(instances):
    driver = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin in OUTPUTS and net:
                driver[bare(net)] = (name, cell)

    def root(net):
        net = bare(net)
        inverted = False
        for _ in range(1000):
            if net not in driver:
                return net, inverted
            name, cell = driver[net]
            if PASS_THROUGH.match(cell):
                net = bare(instances[name][1]["A"])
            elif INVERTER.match(cell):
                net = bare(instances[name][1]["A"])
                inverted = not inverted
            else:
                return net, inverted
        raise ValueError(f"buffer loop at {net}")

    return root


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text, instances, spans = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: {args.netlist}: {error}")
    if not instances:
        sys.exit(f"FAIL: no instances read from {args.netlist}")
    root = roots(instances)

    problems = []
    merged = {}
    for name, (cell, connections) in sorted(instances.items()):
        match = CLONE.match(name)
        if not match:
            continue
        gate = match.group(1)
        if gate not in instances:
            problems.append(f"{name}: no gate {gate}")
            continue
        gate_cell, gate_connections = instances[gate]
        if cell != gate_cell:
            problems.append(f"{name}: cell {cell}, its gate is {gate_cell}")
            continue
        if set(connections) != set(gate_connections):
            problems.append(f"{name}: pins {sorted(connections)}, its gate has {sorted(gate_connections)}")
            continue
        for pin in sorted(connections):
            if pin in OUTPUTS:
                continue
            if root(connections[pin]) != root(gate_connections[pin]):
                problems.append(f"{name}: {pin} comes from {root(connections[pin])}, "
                                f"its gate's from {root(gate_connections[pin])}")
        merged[bare(connections["GCLK"])] = gate_connections["GCLK"]

    if problems:
        for problem in problems[:20]:
            print(f"FAIL: {problem}")
        print(f"gate clones: {len(problems)} problems")
        sys.exit(1)

    # COPY
    pieces = []
    last = 0
    for begin, end, name in spans:
        if CLONE.match(name):
            pieces.append(text[last:begin])
            last = end
    pieces.append(text[last:])
    copy = "".join(pieces)

    def rename(match):
        net = bare(match.group(2))
        if net in merged:
            return f".{match.group(1)}({merged[net]})"
        return match.group(0)

    copy = CONNECTION.sub(rename, copy)
    for net in merged:
        declaration = re.compile(r"^\s*wire\s+\\?" + re.escape(net) + r"\s*;\s*\n", re.M)
        copy = declaration.sub("", copy)
    with open(args.out, "w") as handle:
        handle.write(copy)
    print(f"gate clones: {len(merged)} clones checked and merged into their gates, written to {args.out}")


if __name__ == "__main__":
    main()
