#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

from report_format import CannotRun, list_table

ROOT_GATES = {
    "u_clkgen.u_gate_core.u_cell": "clk_core",
    "u_clkgen.u_gate_half.u_cell": "clk_half",
    "u_clkgen.u_gate_quarter.u_cell": "clk_quarter",
}
PORT_CLOCKS = {"clk_core": "clk_core", "hclk": "hclk"}
DOMAINS = ["clk_core", "clk_half", "clk_quarter", "hclk"]
STAGES = ["root to gates", "clock gates", "gates to sinks"]
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
MACRO = re.compile(r"^RM_IHPSG13")
# Names that the flow gives to the cells it adds, which say nothing about their unit.
ADDED = re.compile(r"^(_|rebuffer|hold|fanout|clkbuf|clknet|spare_|remap|output|input|load_slew|max_cap|net|split|wire|"
                   r"clk_(core|half|quarter)_(pad|tap|trunk)|hclk_(pad|tap)|ANTENNA|FILLER|TAP|PHY)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
TOLERANCE = 0.001


# NETLIST
def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.find(");") + 2:]
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        connections = {}
        for pin, net in pin_pattern.findall(pins):
            if net:
                connections[pin] = unescape(net)
        instances[unescape(name)] = (cell, connections)
    if not instances:
        raise CannotRun(f"{path} holds no instances")
    return instances


def read_liberty_pins(paths):
    """Pin directions and whether each cell is sequential."""
    directions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                continue
            if cell and re.match(r"\s*(ff|latch|ff_bank|statetable)\s*\(", line):
                sequential.add(cell)
    return directions, sequential


# CLOCK NETWORK
def trace_clocks(instances, directions):
    """Each clock cell's domain and stage, found by walking from the roots to the sinks."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "input" or (MACRO.match(cell) and pin.endswith("CLK")):
                loads[net].append((name, pin))
    clock_cells = {}
    sinks = {}
    queue = [(net, domain, "root to gates") for net, domain in PORT_CLOCKS.items()]
    for gate, domain in ROOT_GATES.items():
        if gate not in instances:
            raise CannotRun(f"root clock gate {gate} is not in the netlist")
    seen = set()
    while queue:
        net, domain, stage = queue.pop()
        if (net, domain) in seen:
            continue
        seen.add((net, domain))
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if name in ROOT_GATES:
                if pin != "CLK":
                    continue
                clock_cells[name] = (ROOT_GATES[name], "root to gates", "root gate")
                queue.append((pins["GCLK"], ROOT_GATES[name], "root to gates"))
            elif CLOCK_GATE.match(cell):
                if pin != "CLK":
                    continue
                clock_cells[name] = (domain, "clock gates", "bank gate")
                queue.append((pins["GCLK"], domain, "gates to sinks"))
            elif REPEATER.match(cell):
                if name in clock_cells:
                    continue
                outputs = [net for pin_name, net in pins.items() if directions[cell].get(pin_name) == "output"]
                if re.match(r"^(clk_(core|half|quarter)|hclk)_pad", name):
                    kind = "pad"
                elif re.match(r"^clk_(core|half|quarter)_trunk", name):
                    kind = "trunk"
                elif re.match(r"^(clk_(core|half|quarter)|hclk)_tap", name):
                    kind = "tap"
                else:
                    kind = "leaf tree"
                clock_cells[name] = (domain, stage, kind)
                queue.extend((output, domain, stage) for output in outputs)
            elif pin in ("CLK", "A_CLK", "B_CLK"):
                sinks[name] = domain
    return clock_cells, sinks


# UNITS
def unit_of_name(name):
    if ADDED.match(name):
        return None
    match = re.match(r"^gen_pipe\[(\d+)\]\.u_pipe\.(?:u_(\w+))?", name)
    if match:
        return (f"pipe {match.group(1)}", match.group(2) or "pipe")
    match = re.match(r"^u_(\w+)", name)
    if match:
        return ("shared", match.group(1))
    return None


def assign_units(instances, directions, clock_cells, bank_units):
    """Registers, macros and named cells by name; logic by the registers that it feeds."""
    units = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            direction = directions.get(cell, {}).get(pin)
            if direction == "output":
                drivers[net] = name
            elif direction == "input":
                loads[net].append(name)
        if name.startswith("spare_"):
            units[name] = ("shared", "spares")
        elif name in clock_cells:
            domain, stage, _ = clock_cells[name]
            if stage == "root to gates":
                units[name] = ("shared", "clock distribution")
            else:
                units[name] = bank_units.get(name) or ("shared", "clock distribution")
        else:
            unit = unit_of_name(name)
            if unit:
                units[name] = unit

    # Walk back from every named cell through the logic in front of it. A cell takes the most
    # common unit among the loads that already have one.
    def outputs(name):
        cell, pins = instances[name]
        return [net for pin, net in pins.items() if directions.get(cell, {}).get(pin) == "output"]

    def inputs(name):
        cell, pins = instances[name]
        return [net for pin, net in pins.items() if directions.get(cell, {}).get(pin) == "input"]

    queue = collections.deque(name for name in units if name not in clock_cells)
    while queue:
        name = queue.popleft()
        for net in inputs(name):
            driver = drivers.get(net)
            if driver is None or driver in units or driver in clock_cells:
                continue
            votes = collections.Counter(units[load] for output in outputs(driver) for load in loads[output]
                                        if load in units and load not in clock_cells)
            if votes:
                units[driver] = votes.most_common(1)[0][0]
                queue.append(driver)
    return units


def bank_gate_units(instances, clock_cells):
    """Cells behind a bank gate belong to the gate's unit."""
    result = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        if name in clock_cells:
            for pin, net in pins.items():
                if pin in ("GCLK", "X", "Y"):
                    drivers[net] = name
    for name, (domain, stage, _) in clock_cells.items():
        if stage != "gates to sinks":
            continue
        current = name
        for _ in range(20):
            cell, pins = instances[current]
            inputs = [net for pin, net in pins.items() if pin in ("A", "CLK")]
            if not inputs or inputs[0] not in drivers:
                break
            current = drivers[inputs[0]]
            if clock_cells.get(current, (None, None))[1] == "clock gates":
                result[name] = unit_of_name(re.sub(r"_clone\d+$", "", current))
                break
    for name, (domain, stage, _) in clock_cells.items():
        if stage == "clock gates":
            result[name] = unit_of_name(re.sub(r"_clone\d+$", "", name))
    return result


# POWER
def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise CannotRun(f"{path}: header {header}, expected {expected}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CannotRun(f"{path}: row not understood: {line.strip()}")
            rows[fields[0]] = (fields[1], *[float(value) * 1e3 for value in fields[2:]])
    return rows


def mw(value):
    return f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Sign-off's per-instance power split by group, unit and clock stage.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run, for its power_mw")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tsv", required=True, help="figures for comparison between runs")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    directions, sequential = read_liberty_pins(args.liberty)
    power = read_instances(args.instances)
    report = json.load(open(args.report))
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise CannotRun(f"{args.report} has no power_mw")
    missing = [name for name, row in power.items() if name not in instances and not PHYSICAL.match(row[0])]
    if missing:
        raise CannotRun(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[:3]}")
    unknown = sorted({cell for cell, _ in instances.values() if cell not in directions})
    if unknown:
        raise CannotRun(f"cells without Liberty: {unknown[:5]}")

    clock_cells, sinks = trace_clocks(instances, directions)
    bank_units = bank_gate_units(instances, clock_cells)
    units = assign_units(instances, directions, clock_cells, bank_units)

    # GROUPS
    group_power = collections.defaultdict(lambda: [0, 0.0, 0.0])
    unit_power = collections.defaultdict(float)
    tree_cells = collections.defaultdict(lambda: [0, 0.0])
    leakage = 0.0
    total = 0.0
    for name, (cell, internal, switching, leak, whole) in power.items():
        total += whole
        leakage += leak
        if name in clock_cells:
            domain, stage, kind = clock_cells[name]
            group = f"clock {domain}, {stage}"
            tree_cells[(domain, stage, kind, cell)][0] += 1
            tree_cells[(domain, stage, kind, cell)][1] += whole
        elif MACRO.match(cell):
            group = "macros"
        elif cell in sequential:
            group = "registers"
        else:
            group = "logic"
        entry = group_power[group]
        entry[0] += 1
        entry[1] += internal + switching
        entry[2] += leak
        if PHYSICAL.match(cell):
            unit_power[("shared", "fill and antenna cells")] += whole
        else:
            unit_power[units.get(name, ("shared", "unassigned"))] += whole
    if abs(total - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        raise CannotRun(f"the table sums to {total:.3f} mW, and sign-off's power_mw is {figures['power_mw']:.3f}")

    # REPORT
    text = [args.title, "=" * len(args.title), ""]
    text += [f"Sign-off's power_mw {figures['power_mw']:.3f} mW (internal {figures.get('internal_power_mw', 0):.3f}, "
             f"switching {figures.get('switching_power_mw', 0):.3f}, leakage {figures.get('leakage_power_mw', 0):.3f}).",
             f"Netlist ``{args.netlist}``, {len(instances)} instances, {len(sinks)} clock sinks.", ""]
    order = [f"clock {domain}, {stage}" for domain in DOMAINS for stage in STAGES] + ["registers", "logic", "macros"]
    rows = []
    tsv = []
    for group in order:
        count, dynamic, leak = group_power.get(group, [0, 0.0, 0.0])
        if count == 0:
            continue
        rows.append([group, str(count), mw(dynamic), f"{100 * dynamic / total:.1f}"])
        tsv.append(("group", group, count, dynamic))
    rows.append(["leakage, every cell", str(len(power)), mw(leakage), f"{100 * leakage / total:.1f}"])
    tsv.append(("group", "leakage", len(power), leakage))
    rows.append(["total", str(len(power)), mw(total), "100.0"])
    text += list_table("Power by group (dynamic power, with leakage as a row of its own)",
                       ["group", "instances", "mW", "%"], rows)

    clock_rows = []
    for domain in DOMAINS:
        parts = [sum(group_power.get(f"clock {domain}, {stage}", [0, 0.0, 0.0])[1] for stage in [stage]) for stage in STAGES]
        clock_rows.append([domain] + [mw(part) for part in parts] + [mw(sum(parts))])
    text += list_table("Clock network by domain (mW, dynamic)", ["domain"] + STAGES + ["total"], clock_rows)

    pipes = sorted({place for place, _ in unit_power if place.startswith("pipe")})
    names = sorted({unit for _, unit in unit_power})
    unit_rows = []
    for unit in names:
        values = [unit_power.get((place, unit), 0.0) for place in pipes + ["shared"]]
        if sum(values) < 0.005:
            continue
        unit_rows.append([unit] + [mw(value) for value in values] + [mw(sum(values))])
        for place, value in zip(pipes + ["shared"], values):
            if value:
                tsv.append(("unit", f"{place}/{unit}", 0, value))
    columns = [mw(sum(unit_power.get((place, unit), 0.0) for unit in names)) for place in pipes + ["shared"]]
    unit_rows.append(["total"] + columns + [mw(total)])
    text += list_table("Power by unit and pipeline (mW, leakage included)", ["unit"] + pipes + ["shared", "total"],
                       unit_rows)
    text += ["Logic that synthesis and repair named goes to the unit of the registers that it feeds, by",
             "the most common unit among its loads, and the buffers behind a bank gate to the unit of the gate.", ""]

    cell_rows = []
    for key in sorted(tree_cells, key=lambda key: (DOMAINS.index(key[0]), STAGES.index(key[1]), key[2], key[3])):
        domain, stage, kind, cell = key
        count, value = tree_cells[key]
        cell_rows.append([domain, stage, kind, cell, str(count), mw(value)])
        tsv.append(("tree", f"{domain}/{stage}/{kind}/{cell}", count, value))
    text += list_table("Clock tree cells by kind (mW, leakage included)",
                       ["domain", "stage", "kind", "cell", "count", "mW"], cell_rows)

    pad_rows = []
    for domain in DOMAINS[:3]:
        cells = {key: value for key, value in tree_cells.items() if key[0] == domain}
        tree_count = sum(value[0] for value in cells.values())
        tree_power = sum(value[1] for value in cells.values())
        pad_count = sum(value[0] for key, value in cells.items() if key[2] == "pad")
        pad_power = sum(value[1] for key, value in cells.items() if key[2] == "pad")
        pad_rows.append([domain, str(tree_count), mw(tree_power), str(pad_count), mw(pad_power),
                         f"{100 * pad_power / tree_power:.1f}" if tree_power else "-"])
        tsv.append(("padding", domain, pad_count, pad_power))
    text += list_table("Padding in each ratio tree", ["domain", "tree cells", "tree mW", "pads", "pad mW", "% of tree"],
                       pad_rows)

    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    with open(args.tsv, "w") as handle:
        handle.write(f"power_mw\t{figures['power_mw']:.4f}\n")
        for kind, key, count, value in tsv:
            handle.write(f"{kind}\t{key}\t{count}\t{value:.4f}\n")
    print(f"power breakdown written to {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL: {error}")
        print("power breakdown: could not run")
        sys.exit(2)
