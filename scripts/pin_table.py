#!/usr/bin/env python3
import argparse
import os
import re
import sys
from decimal import ROUND_HALF_UP, Decimal

from report_format import CannotRun, list_table

# CLOCK OF EACH PORT
# The stitching keeps the hclk flops in the last chain alone, so its scan ports belong to hclk.
CLOCK_RULES = [
    (r"clk_core|hclk", "clock input"),
    (r"rst_core_n", "asynchronous"),
    (r"hresetn|ahb_\w+", "hclk"),
    (r"dec_\w+", "clk_core"),
    (r"can_phase", "clk_core"),
    (r"can_\w+", "clk_quarter"),
    (r"scan_(in|out)\[15\]", "hclk"),
    (r"scan_(in|out)\[\d+\]", "clk_core"),
    (r"scan_en|test_mode", "static"),
]

EDGES = ["north", "west", "east", "south"]
EDGE_TITLES = {
    "north": "North edge, west to east",
    "west": "West edge, south to north",
    "east": "East edge, south to north",
    "south": "South edge, west to east",
}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}

# Pins of one run may sit up to this far (um) off an even pitch, since each is snapped to a track.
PITCH_TOLERANCE = 0.5

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


def clock_of(name):
    base, _ = split_bus(name)
    for pattern, clock in CLOCK_RULES:
        if re.fullmatch(pattern, name) or re.fullmatch(pattern, base):
            return clock
    raise CannotRun(f"pin {name} matches no clock rule")


def split_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# READING THE DEF
def read_pins(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    design = None
    units = None
    die = None
    declared = None
    statements = []
    current = []
    inside = False
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if len(points) != 2:
                        raise CannotRun(f"{path} line {number}: only a rectangular DIEAREA is understood")
                    (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in points]
                    die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                elif re.match(r"PINS\s+\d+\s*;", text):
                    declared = int(text.split()[1])
                    inside = True
                continue
            if text == "END PINS":
                break
            current.append((number, text))
            if text.endswith(";"):
                statements.append(current)
                current = []
        else:
            if inside:
                raise CannotRun(f"{path} ends inside its PINS section")
            raise CannotRun(f"{path} has no PINS section")
    if current:
        raise CannotRun(f"{path} line {current[0][0]}: pin statement without its closing semicolon")
    for value, what in ((design, "DESIGN"), (units, "UNITS DISTANCE MICRONS"), (die, "DIEAREA")):
        if value is None:
            raise CannotRun(f"{path} has no {what} line before its pins")
    pins = [parse_pin(path, statement) for statement in statements]
    if len(pins) != declared:
        raise CannotRun(f"{path} declares {declared} pins and holds {len(pins)}")
    return design, units, die, pins


def parse_pin(path, statement):
    first_line = statement[0][0]
    tokens = " ".join(text for _, text in statement).replace("(", " ( ").replace(")", " ) ").split()
    if tokens[-1] != ";" and tokens[-1].endswith(";"):
        tokens[-1:] = [tokens[-1][:-1], ";"]
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise CannotRun(f"{path} line {first_line}: pin statement not understood")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "special": False, "ports": []}
    port = None
    position = 2

    def take(count):
        nonlocal position
        if position + count > len(tokens) - 1:
            raise CannotRun(f"{path} line {first_line}: pin {pin['name']} ends early")
        values = tokens[position:position + count]
        position += count
        return values

    def point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")":
            raise CannotRun(f"{path} line {first_line}: pin {pin['name']} has a malformed point")
        try:
            return int(x), int(y)
        except ValueError:
            raise CannotRun(f"{path} line {first_line}: pin {pin['name']} has a point that is not whole numbers")

    def new_port():
        entry = {"shapes": [], "place": None}
        pin["ports"].append(entry)
        return entry

    while position < len(tokens) - 1:
        plus, keyword = take(2)
        if plus != "+":
            raise CannotRun(f"{path} line {first_line}: pin {pin['name']}: '{plus} {keyword}' not understood")
        if keyword == "NET":
            take(1)
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = take(1)[0]
        elif keyword == "USE":
            pin["use"] = take(1)[0]
        elif keyword == "PORT":
            port = new_port()
        elif keyword == "LAYER":
            if port is None or port["place"] is not None:
                port = new_port()
            layer = take(1)[0]
            while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                take(2)
            (x1, y1), (x2, y2) = point(), point()
            port["shapes"].append((layer, x1, y1, x2, y2))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None or port["place"] is not None:
                raise CannotRun(f"{path} line {first_line}: pin {pin['name']} is placed before it has a shape")
            x, y = point()
            orientation = take(1)[0]
            if orientation not in ORIENTATIONS:
                raise CannotRun(f"{path} line {first_line}: pin {pin['name']} has orientation {orientation}")
            port["place"] = (x, y, orientation)
        else:
            raise CannotRun(f"{path} line {first_line}: pin {pin['name']}: '+ {keyword}' not understood")

    if not pin["ports"]:
        raise CannotRun(f"{path} line {first_line}: pin {pin['name']} has no shape")
    for entry in pin["ports"]:
        if not entry["shapes"] or entry["place"] is None:
            raise CannotRun(f"{path} line {first_line}: pin {pin['name']} has a port without shape or placement")
    if pin["direction"] not in DIRECTIONS:
        raise CannotRun(f"{path} line {first_line}: pin {pin['name']} has no known direction")
    return pin


def absolute_shapes(pin):
    shapes = []
    for entry in pin["ports"]:
        x, y, orientation = entry["place"]
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in entry["shapes"]:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return shapes


# EDGES AND RUNS
def place_signal_pin(pin, die, units):
    shapes = absolute_shapes(pin)
    layers = sorted({shape[0] for shape in shapes})
    if len(layers) != 1:
        raise CannotRun(f"pin {pin['name']} has shapes on {', '.join(layers)}")
    left, bottom, right, top = die
    touched = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 < left or y1 < bottom or x2 > right or y2 > top:
            raise CannotRun(f"pin {pin['name']} reaches outside the die")
        if x1 == left:
            touched.add("west")
        if x2 == right:
            touched.add("east")
        if y1 == bottom:
            touched.add("south")
        if y2 == top:
            touched.add("north")
    if len(touched) != 1:
        _, x1, y1, x2, y2 = shapes[0]
        where = f"({(x1 + x2) / 2 / units:.3f}, {(y1 + y2) / 2 / units:.3f}) um"
        if not touched:
            raise CannotRun(f"pin {pin['name']} at {where} lies on no edge of the die")
        raise CannotRun(f"pin {pin['name']} at {where} touches the {' and '.join(sorted(touched))} edges")
    edge = touched.pop()
    _, x1, y1, x2, y2 = shapes[0]
    along = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
    across = (x2 - x1, y2 - y1) if edge in ("north", "south") else (y2 - y1, x2 - x1)
    base, bit = split_bus(pin["name"])
    return {
        "name": pin["name"], "base": base, "bit": bit, "edge": edge, "layer": layers[0],
        "along": along / units, "size": (across[0] / units, across[1] / units),
        "direction": DIRECTIONS[pin["direction"]], "clock": clock_of(pin["name"]),
    }


def same_run(run, pin):
    last = run[-1]
    if (pin["base"], pin["layer"], pin["direction"], pin["clock"], pin["size"]) != \
            (last["base"], last["layer"], last["direction"], last["clock"], last["size"]):
        return False
    if pin["bit"] is None or last["bit"] is None or abs(pin["bit"] - last["bit"]) != 1:
        return False
    if len(run) >= 2:
        if pin["bit"] - last["bit"] != last["bit"] - run[-2]["bit"]:
            return False
        pitch = (last["along"] - run[0]["along"]) / (len(run) - 1)
        if abs(pin["along"] - last["along"] - pitch) > PITCH_TOLERANCE:
            return False
    return True


def edge_runs(pins):
    runs = []
    for pin in sorted(pins, key=lambda entry: entry["along"]):
        if runs and same_run(runs[-1], pin):
            runs[-1].append(pin)
        else:
            runs.append([pin])
    return runs


def microns(value):
    rounded = Decimal(repr(value)).quantize(Decimal("0.01"), rounding=ROUND_HALF_UP)
    return f"{rounded:,.2f}"


def run_row(run):
    first, last = run[0], run[-1]
    if len(run) == 1:
        bits = "" if first["bit"] is None else str(first["bit"])
        position = microns(first["along"])
        pitch = ""
    else:
        bits = f"{first['bit']} to {last['bit']}"
        position = f"{microns(first['along'])} to {microns(last['along'])}"
        gaps = [b["along"] - a["along"] for a, b in zip(run, run[1:])]
        low, high = min(gaps), max(gaps)
        pitch = microns(low) if high - low < 0.005 else f"{microns(low)} to {microns(high)}"
    size = f"{first['size'][0]:.2f} x {first['size'][1]:.2f}"
    return [f"``{first['base']}``", bits, first["layer"], size, position, pitch, first["direction"], first["clock"]]


# SUPPLY PINS
def supply_row(pin, units):
    shapes = absolute_shapes(pin)
    layers = sorted({shape[0] for shape in shapes})
    vertical = all(y2 - y1 > x2 - x1 for _, x1, y1, x2, y2 in shapes)
    horizontal = all(x2 - x1 > y2 - y1 for _, x1, y1, x2, y2 in shapes)
    if not vertical and not horizontal:
        raise CannotRun(f"supply pin {pin['name']} mixes vertical and horizontal shapes")
    across, along = ("x", "y") if vertical else ("y", "x")
    spans = [((x1, x2), (y1, y2)) if vertical else ((y1, y2), (x1, x2)) for _, x1, y1, x2, y2 in shapes]
    widths = sorted({round((high - low) / units, 3) for (low, high), _ in spans})
    centres = sorted((low + high) / 2 / units for (low, high), _ in spans)
    gaps = [b - a for a, b in zip(centres, centres[1:])]
    if gaps and max(gaps) - min(gaps) < 0.005:
        pitch = microns(gaps[0])
    elif gaps:
        pitch = f"{microns(min(gaps))} to {microns(max(gaps))}"
    else:
        pitch = ""
    start = min(low for _, (low, _) in spans) / units
    end = max(high for _, (_, high) in spans) / units
    return [f"``{pin['name']}``", pin["use"].lower(), ", ".join(layers), str(len(shapes)),
            ", ".join(microns(width) for width in widths), pitch,
            f"{across} {microns(centres[0])} to {microns(centres[-1])}",
            f"{along} {microns(start)} to {microns(end)}"]


def main():
    parser = argparse.ArgumentParser(description="Pin table of a routed block, by edge, from its DEF.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design, units, die, pins = read_pins(args.def_path)
    signals = []
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
        else:
            signals.append(place_signal_pin(pin, die, units))
    if not signals:
        raise CannotRun(f"{args.def_path} has no signal pins")
    if not supplies:
        raise CannotRun(f"{args.def_path} has no supply pins")

    source = os.path.relpath(args.def_path)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    text = [
        f".. Generated by scripts/pin_table.py from {source}. Do not edit.",
        "",
        f"The die of ``{design}`` is {microns(width)} x {microns(height)} um. Positions are pin centres in um",
        "from its lower-left corner, along the edge, and a bus is given as runs of consecutive bits at an even",
        "pitch (within one routing track). Shapes are the width along the edge by the depth into the die.",
        "",
    ]
    header = ["Pin", "Bits", "Layer", "Shape (um)", "Position (um)", "Pitch (um)", "Dir", "Clock"]
    counts = []
    for edge in EDGES:
        on_edge = [pin for pin in signals if pin["edge"] == edge]
        counts.append(f"{len(on_edge)} {edge}")
        if not on_edge:
            continue
        rows = [run_row(run) for run in edge_runs(on_edge)]
        text += list_table(f"{EDGE_TITLES[edge]} ({len(on_edge)} pins)", header, rows)
    supply_header = ["Net", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "Strap centres (um)",
                     "Strap extent (um)"]
    text += list_table("Supply pins", supply_header, [supply_row(pin, units) for pin in supplies])

    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    print(f"pin table: {len(signals)} signal pins ({', '.join(counts)}), {len(supplies)} supply pins, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL: {error}")
        print("pin table: could not run")
        sys.exit(2)
