#!/usr/bin/env python3
import argparse
import re
import sys

from report_format import CannotRun

SCAN_ENABLE = "scan_en"
CLOCK_PORTS = {"clk_core": "clk_core (port)", "hclk": "hclk"}
GENERATOR_GATES = {"core": "clk_core", "half": "clk_half", "quarter": "clk_quarter"}
DOMAINS = ["clk_core", "clk_core (port)", "clk_half", "clk_quarter", "hclk", "untraced"]
ENABLE_KINDS = {"DFFE", "SDFFE", "SDFFCE", "DFFSRE", "ALDFFE"}
PLAIN_KINDS = {"DFF", "SDFF", "DFFSR", "ALDFF"}
LISTED = 20

# Pin directions of the kit's standard cells. The SRAM macros drive only their *_DOUT buses.
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INPUT_PINS = {"A", "A0", "A1", "A2", "A3", "A_N", "B", "B1", "B2", "B_N", "C", "C1", "CLK", "D", "GATE",
              "GATE_N", "RESET_B", "S", "S0", "S1", "SCD", "SCE", "SET_B", "TE_B", "SH"}

CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOP = re.compile(r"sg13g2_s?df\w+$")
LATCH = re.compile(r"sg13g2_dl(?!ygate)\w*$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
GENERATOR_NAME = re.compile(r"u_clkgen\.u_gate_(core|half|quarter)(\.|$)")
KIND = re.compile(r"\$_([A-Z]+)_")
PIPELINE = re.compile(r"gen_pipe\[(\d+)\]$")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")

TOKEN = re.compile(r"""\s*(?:
    (//[^\n]*|/\*.*?\*/)
  | (\\\S+)
  | ([A-Za-z_][A-Za-z0-9_$]*)
  | (\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+|\d+)
  | ([()\[\]{}.,;:=\#*])
  | (\S)
)""", re.X | re.S)
COMMENT, ESCAPED, NAME, NUMBER, SYMBOL, OTHER = range(1, 7)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
BEHAVIOURAL = {"reg", "always", "initial", "parameter", "localparam", "generate", "function", "task",
               "specify", "defparam", "integer", "logic"}


def display(net):
    return net[1:] if net.startswith("\\") else net


def plural(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def constant(net):
    return net.startswith("1'b")


# PARSER
class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise CannotRun(f"{path}: {error}")
        self.tokens = []
        self.kinds = []
        self.offsets = []
        self.position = 0
        self.top = None
        self.vectors = {}
        self.supplies = {}
        self.unsized_use = {}
        self.instances = []
        self.drivers = {}
        self.tokenize()
        self.parse()

    def tokenize(self):
        text = self.text
        end = len(text)
        index = 0
        tokens, kinds, offsets = self.tokens, self.kinds, self.offsets
        for match in TOKEN.finditer(text):
            if match.start() != index:
                break
            index = match.end()
            kind = match.lastindex
            if kind == COMMENT:
                continue
            if kind == OTHER:
                self.fail_at(match.start(kind), f"unexpected character {match.group(kind)!r}")
            tokens.append(match.group(kind))
            kinds.append(kind)
            offsets.append(match.start(kind))
        if text[index:].strip():
            self.fail_at(index, "text not understood")
        self.tokens.append("")
        self.kinds.append(0)
        self.offsets.append(end)

    def fail_at(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise CannotRun(f"{self.path} line {line}: {message}")

    def fail(self, message):
        self.fail_at(self.offsets[self.position], message)

    def peek(self):
        return self.tokens[self.position]

    def take(self):
        token = self.tokens[self.position]
        if not self.kinds[self.position]:
            self.fail("file ends inside a statement")
        self.position += 1
        return token

    def expect(self, symbol):
        if self.tokens[self.position] != symbol or self.kinds[self.position] != SYMBOL:
            found = self.tokens[self.position] or "end of file"
            self.fail(f"expected '{symbol}', found '{found}'")
        self.position += 1

    def identifier(self):
        kind = self.kinds[self.position]
        token = self.take()
        if kind == NAME:
            return token
        if kind == ESCAPED:
            body = token[1:]
            return body if SIMPLE_NAME.match(body) else token
        self.position -= 1
        self.fail(f"expected a name, found '{token}'")

    def number(self):
        if self.kinds[self.position] != NUMBER or "'" in self.peek():
            self.fail(f"expected a number, found '{self.peek()}'")
        return int(self.take())

    def parse(self):
        while self.kinds[self.position]:
            if self.peek() != "module":
                self.fail(f"expected 'module', found '{self.peek()}'")
            if self.top is not None:
                self.fail("second module in the file; the netlist must be flat")
            self.take()
            self.top = self.identifier()
            self.module()
        if self.top is None:
            raise CannotRun(f"{self.path}: no module")
        for name, offset in self.unsized_use.items():
            if name in self.vectors:
                self.fail_at(offset, f"vector {display(name)} is used before its declaration")

    def module(self):
        if self.peek() == "#":
            self.fail("module parameters are not expected in a flat netlist")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in DECLARATIONS:
                    self.fail("port declarations in the module header are not supported")
                self.identifier()
                if self.peek() == ",":
                    self.take()
                elif self.peek() != ")":
                    self.fail(f"expected ',' or ')' in the port list, found '{self.peek()}'")
            self.take()
        self.expect(";")
        while True:
            word = self.peek()
            kind = self.kinds[self.position]
            if not kind:
                self.fail("file ends before endmodule")
            if word == "endmodule" and kind == NAME:
                self.take()
                return
            if kind == NAME and word in DECLARATIONS:
                self.declaration()
            elif kind == NAME and word == "assign":
                self.assign()
            elif kind == NAME and word in BEHAVIOURAL:
                self.fail(f"'{word}' does not belong in a gate-level netlist")
            elif kind in (NAME, ESCAPED):
                self.instance()
            elif word == "(":
                self.fail("attributes are not supported")
            else:
                self.fail(f"statement not understood at '{word}'")

    def declaration(self):
        keyword = self.take()
        if keyword in ("input", "output", "inout") and self.peek() == "wire":
            self.take()
        width = None
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.expect(":")
            lsb = self.number()
            self.expect("]")
            width = (msb, lsb)
        while True:
            name = self.identifier()
            if width:
                self.vectors[name] = width
            bits = self.expand(name, width)
            if keyword in ("input", "inout"):
                for bit in bits:
                    self.drive(bit, ("port",))
            elif keyword in ("supply0", "supply1"):
                for bit in bits:
                    self.supplies[bit] = "1'b0" if keyword == "supply0" else "1'b1"
            if self.peek() == ",":
                self.take()
                continue
            self.expect(";")
            return

    @staticmethod
    def expand(name, width):
        if not width:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def drive(self, bit, driver):
        if constant(bit):
            self.fail(f"a constant {bit} is driven")
        old = self.drivers.get(bit)
        if old is not None:
            self.fail(f"net {display(bit)} has a second driver")
        self.drivers[bit] = driver

    def assign(self):
        self.take()
        while True:
            target = self.expression()
            self.expect("=")
            source = self.expression()
            if len(target) != len(source):
                self.fail(f"assign of {len(source)} bits to {len(target)} bits")
            for bit, value in zip(target, source):
                self.drive(bit, ("assign", value))
            if self.peek() == ",":
                self.take()
                continue
            self.expect(";")
            return

    def instance(self):
        if self.kinds[self.position] != NAME:
            self.fail(f"cell name expected, found '{self.peek()}'")
        cell = self.take()
        if self.peek() == "#":
            self.fail(f"parameters on an instance of {cell}")
        name = display(self.identifier())
        if self.peek() == "[":
            self.fail(f"instance array {name}")
        standard = cell.startswith("sg13g2_")
        if not standard and not cell.startswith("RM_IHPSG13_"):
            self.fail(f"cell {cell} of {name} is neither a kit standard cell nor a kit SRAM")
        index = len(self.instances)
        connections = {}
        self.expect("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"{name}: connections by position are not supported")
            self.take()
            pin = self.take()
            if pin in connections:
                self.fail(f"{name}: pin {pin} connected twice")
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if standard:
                if pin not in OUTPUT_PINS and pin not in INPUT_PINS:
                    self.fail(f"{name}: pin {pin} is not a pin of {cell}")
                if len(bits) > 1:
                    self.fail(f"{name}: {len(bits)} bits on pin {pin}")
                connections[pin] = bits[0] if bits else None
                output = pin in OUTPUT_PINS
            else:
                connections[pin] = bits
                output = pin.endswith("_DOUT")
            if output:
                for bit in bits:
                    self.drive(bit, ("cell", index, pin))
            if self.peek() == ",":
                self.take()
            elif self.peek() != ")":
                self.fail(f"{name}: expected ',' or ')' after pin {pin}, found '{self.peek()}'")
        self.take()
        self.expect(";")
        self.instances.append((cell, name, connections))

    def expression(self):
        if self.peek() != "{":
            return self.primary()
        self.take()
        if self.kinds[self.position] == NUMBER and self.tokens[self.position + 1] == "{":
            count = self.number()
            self.take()
            bits = self.expression_list()
            self.expect("}")
            self.expect("}")
            return bits * count
        bits = self.expression_list()
        self.expect("}")
        return bits

    def expression_list(self):
        bits = self.expression()
        while self.peek() == ",":
            self.take()
            bits = bits + self.expression()
        return bits

    def primary(self):
        kind = self.kinds[self.position]
        if kind == NUMBER:
            return self.literal(self.take())
        offset = self.offsets[self.position]
        name = self.identifier()
        if self.peek() == "[":
            self.take()
            msb = self.number()
            if self.peek() == ":":
                self.take()
                lsb = self.number()
                self.expect("]")
                bits = self.expand(name, (msb, lsb))
            else:
                self.expect("]")
                bits = [f"{name}[{msb}]"]
        elif name in self.vectors:
            bits = self.expand(name, self.vectors[name])
        else:
            self.unsized_use.setdefault(name, offset)
            bits = [name]
        return [self.supplies.get(bit, bit) for bit in bits]

    def literal(self, token):
        if "'" not in token:
            value, width, base = token, 32, "d"
        else:
            size, rest = token.split("'", 1)
            rest = rest.lstrip("sS")
            base, value = rest[0].lower(), rest[1:].replace("_", "")
            width = int(size) if size else 32
        if base == "d":
            if not value.isdigit():
                self.fail(f"constant {token} not understood")
            digits = format(int(value), "b")
        else:
            per_digit = {"b": 1, "o": 3, "h": 4}[base]
            digits = ""
            for digit in value.lower():
                if digit in "xz?":
                    digits += ("z" if digit == "?" else digit) * per_digit
                else:
                    digits += format(int(digit, 16), "b").zfill(per_digit)
        digits = digits[-width:].rjust(width, digits[0] if digits[0] in "xz" else "0")
        return [f"1'b{digit}" for digit in digits]


# CLOCK AND SCAN ENABLE TRACING
class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.generator = {}
        self.memo = {}

    def clock(self, net):
        """Source, bank gates (nearest first) and any problem on the way back from a clock net."""
        path = []
        seen = set()
        current = net
        while True:
            if current is None:
                result = (None, (), "clock pin not connected")
                break
            if current in self.memo:
                result = self.memo[current]
                break
            if constant(current):
                result = (None, (), f"clock tied to {current}")
                break
            if current in seen:
                result = (None, (), f"clock loop through {display(current)}")
                break
            seen.add(current)
            driver = self.netlist.drivers.get(current)
            if driver is None:
                result = (None, (), f"clock net {display(current)} has no driver")
                break
            if driver[0] == "port":
                if current in CLOCK_PORTS:
                    result = (CLOCK_PORTS[current], (), None)
                else:
                    result = (None, (), f"clock comes from port {current}")
                break
            if driver[0] == "assign":
                path.append((current, None))
                current = driver[1]
                continue
            _, index, pin = driver
            cell, name, connections = self.netlist.instances[index]
            if index in self.generator and pin == "GCLK":
                result = (self.generator[index], (), None)
                break
            if CLOCK_GATE.match(cell) and pin == "GCLK":
                path.append((current, index))
                current = connections.get("CLK")
                continue
            if (BUFFER.match(cell) or INVERTER.match(cell)) and pin in ("X", "Y"):
                path.append((current, None))
                current = connections.get("A")
                continue
            result = (None, (), f"clock passes through {cell} {name}")
            break
        if current is not None and current not in self.memo:
            self.memo[current] = result
        for step, gate in reversed(path):
            source, gates, problem = result
            if gate is not None:
                result = (source, (gate,) + gates, problem)
            self.memo[step] = result
        return result

    def scan_enable(self, net):
        """None when the net is scan_en through buffers or an even number of inverters, otherwise why not."""
        inverted = False
        seen = set()
        while True:
            if net is None:
                return "not connected"
            if constant(net):
                return f"tied to {net}"
            if net in seen:
                return f"driven from a loop through {display(net)}"
            seen.add(net)
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return f"driven by nothing (net {display(net)})"
            if driver[0] == "port":
                if net != SCAN_ENABLE:
                    return f"driven by port {net}, not by {SCAN_ENABLE}"
                return f"driven by the inverse of {SCAN_ENABLE}" if inverted else None
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell, name, connections = self.netlist.instances[driver[1]]
            tie = TIE.match(cell)
            if tie:
                return f"tied {'high' if tie.group(1) == 'hi' else 'low'} by {cell} {name}"
            if INVERTER.match(cell):
                inverted = not inverted
            elif not BUFFER.match(cell):
                return f"driven by {cell} {name}, not by {SCAN_ENABLE}"
            net = connections.get("A")


# COUNTING
def unit_of(name):
    scopes = name.split(".")[:-1]
    if not scopes:
        return "(top)"
    if PIPELINE.match(scopes[0]) and len(scopes) > 1 and scopes[1] == "u_pipe":
        return ".".join(scopes[:3])
    return scopes[0]


def merged(unit):
    return re.sub(r"^gen_pipe\[\d+\]", "gen_pipe[*]", unit)


def unit_order(unit):
    pipeline = re.match(r"gen_pipe\[(\d+|\*)\]", unit)
    if not pipeline:
        return (0, 0, unit)
    number = pipeline.group(1)
    return (1, -1 if number == "*" else int(number), unit)


class Tally:
    def __init__(self):
        self.gates = 0
        self.gated = 0
        self.enable = 0
        self.plain = 0

    def row(self, label):
        bearing = self.gated + self.enable
        share = f"{100.0 * self.gated / bearing:.1f}%" if bearing else "-"
        return [label, str(self.gates), str(self.gated), str(self.enable), str(self.plain), share]


def add(tallies, key, field, count=1):
    tally = tallies.setdefault(key, Tally())
    setattr(tally, field, getattr(tally, field) + count)


def count(netlist):
    failures = []
    notes = []
    tracer = Tracer(netlist)
    gates = []
    latches = []
    flops = []
    found = {}
    for index, (cell, name, _) in enumerate(netlist.instances):
        if CLOCK_GATE.match(cell):
            generator = GENERATOR_NAME.match(name)
            if generator:
                found.setdefault(generator.group(1), []).append(index)
            else:
                gates.append(index)
        elif FLOP.match(cell):
            flops.append(index)
        elif LATCH.match(cell):
            latches.append(name)

    for key, domain in GENERATOR_GATES.items():
        cells = found.get(key, [])
        if len(cells) != 1:
            failures.append(f"{len(cells)} cells for the clock generator gate u_clkgen.u_gate_{key}, not 1")
        for index in cells:
            tracer.generator[index] = domain
    for index, domain in tracer.generator.items():
        _, name, connections = netlist.instances[index]
        source, crossed, problem = tracer.clock(connections.get("CLK"))
        if problem or crossed or source != "clk_core (port)":
            why = problem or (f"is behind bank gate {netlist.instances[crossed[0]][1]}" if crossed else f"comes from {source}")
            failures.append(f"clock generator gate {name}: its clock input {why}, not the clk_core port")

    for name in latches[:LISTED]:
        failures.append(f"latch {name}")
    if len(latches) > LISTED:
        failures.append(f"{len(latches) - LISTED} more latches")

    scan_problems = []
    gate_domain = {}
    for index in gates:
        cell, name, connections = netlist.instances[index]
        if "SCE" not in connections:
            scan_problems.append(f"bank gate {name}: {cell} has no SCE pin, so its clock can stop in shift mode")
        else:
            why = tracer.scan_enable(connections["SCE"])
            if why:
                scan_problems.append(f"bank gate {name}: SCE is {why}")
        source, _, problem = tracer.clock(connections.get("CLK"))
        gate_domain[index] = source or "untraced"
        if problem:
            failures.append(f"bank gate {name}: {problem}")
    failures += scan_problems[:LISTED]
    if len(scan_problems) > LISTED:
        failures.append(f"{len(scan_problems) - LISTED} more bank gates with the SCE pin wrong")

    by_unit = {}
    by_domain = {}
    total = Tally()
    gate_flops = {index: [] for index in gates}
    trace_problems = {}
    kind_problems = []
    for index in flops:
        cell, name, connections = netlist.instances[index]
        source, crossed, problem = tracer.clock(connections.get("CLK"))
        if problem:
            trace_problems.setdefault(problem, []).append(name)
        domain = source or "untraced"
        kind = KIND.findall(name)
        if not kind or (kind[-1] not in ENABLE_KINDS and kind[-1] not in PLAIN_KINDS):
            kind_problems.append(name)
        if crossed:
            field = "gated"
            gate_flops[crossed[0]].append(name)
        elif kind and kind[-1] in ENABLE_KINDS:
            field = "enable"
        else:
            field = "plain"
        unit = unit_of(name)
        add(by_unit, unit, field)
        add(by_domain, domain, field)
        setattr(total, field, getattr(total, field) + 1)
    for problem, names in trace_problems.items():
        failures.append(f"{plural(len(names), 'flop')} ({names[0]} first): {problem}")
    for name in kind_problems[:LISTED]:
        failures.append(f"flop {name}: no register kind with or without enable in its name")
    if len(kind_problems) > LISTED:
        failures.append(f"{len(kind_problems) - LISTED} more flops without a register kind")

    idle = []
    for index in gates:
        name = netlist.instances[index][1]
        units = {unit_of(flop) for flop in gate_flops[index]}
        if name.count("."):
            unit = unit_of(name)
        elif len(units) == 1:
            unit = units.pop()
        else:
            unit = "(shared)" if units else "(top)"
        add(by_unit, unit, "gates")
        add(by_domain, gate_domain[index], "gates")
        total.gates += 1
        if not gate_flops[index]:
            idle.append(name)
    if idle:
        notes.append(f"{len(idle)} bank gates clock no flop: " + ", ".join(f"``{name}``" for name in idle[:LISTED])
                     + (" and more." if len(idle) > LISTED else "."))

    merged_units = {}
    for unit, tally in by_unit.items():
        for field in ("gates", "gated", "enable", "plain"):
            add(merged_units, merged(unit), field, getattr(tally, field))
    summary = {
        "instances": len(netlist.instances),
        "flops": len(flops),
        "bank gates": len(gates),
        "generator gates": len(tracer.generator),
    }
    return summary, by_unit, merged_units, by_domain, total, failures, notes


# REPORT
def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    return lines + [rule, ""]


def table(title, label, tallies, order, total):
    header = [label, "gates", "gated flops", "ungated, enable", "ungated, no enable", "gated share"]
    rows = [tallies[key].row(key) for key in order if key in tallies]
    rows.append(total.row("total"))
    return [title, "-" * len(title), ""] + simple_table(header, rows)


def report(path, summary, by_unit, merged_units, by_domain, total, failures, notes, limit):
    text = [
        "Register clock gating",
        "=====================",
        "",
        f"Netlist ``{path}`` holds {summary['instances']} instances, {summary['flops']} flops, "
        f"{summary['bank gates']} bank gates and {summary['generator gates']} clock generator gates.",
        "A flop is gated when a bank gate stands between its clock pin and the clock source. The gated share",
        "is the gated flops over all flops with a load enable, gated or not. Gates are counted in the unit of",
        "their instance name, or in the unit of their flops when the name has none.",
        "",
    ]
    text += table("By unit, pipelines merged", "unit", merged_units, sorted(merged_units, key=unit_order), total)
    text += table("By unit and pipeline", "unit", by_unit, sorted(by_unit, key=unit_order), total)
    text += table("By clock domain", "domain", by_domain, DOMAINS, total)
    text += notes + ([""] if notes else [])
    if limit is not None:
        text.append(f"The limit on the total gated share is {100.0 * limit:.2f}%.")
        text.append("")
    if failures:
        text += ["Failures", "--------", "", "::", ""] + [f"    {failure}" for failure in failures] + [""]
    return text


def main():
    parser = argparse.ArgumentParser(description="Register clock gating counts of a flat gate-level netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--min-share", type=float, help="lowest total gated share that passes, as a fraction")
    parser.add_argument("--out", help="rst file for the tables")
    args = parser.parse_args()
    if args.min_share is not None and not 0.0 <= args.min_share <= 1.0:
        raise CannotRun(f"--min-share {args.min_share} is not a fraction between 0 and 1")

    netlist = Netlist(args.netlist)
    summary, by_unit, merged_units, by_domain, total, failures, notes = count(netlist)
    if args.min_share is not None:
        bearing = total.gated + total.enable
        share = total.gated / bearing if bearing else 0.0
        if share < args.min_share:
            failures.append(f"total gated share {100.0 * share:.2f}% ({total.gated} of {bearing} enable-bearing flops) "
                            f"is below the limit of {100.0 * args.min_share:.2f}%")
    text = "\n".join(report(args.netlist, summary, by_unit, merged_units, by_domain, total, failures, notes,
                            args.min_share))
    if args.out:
        try:
            with open(args.out, "w") as handle:
                handle.write(text)
        except OSError as error:
            raise CannotRun(f"{args.out}: {error.strerror}")
    print(text)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"gating count: {plural(len(failures), 'failure')}")
        return 1
    print("gating count: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL: {error}")
        print("gating count: could not run")
        sys.exit(2)
