import argparse
import sys


def table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def literal(name):
    return "``" + name.replace("\\", "") + "``" if name != "-" else "open"


parser = argparse.ArgumentParser()
parser.add_argument("plan")
arguments = parser.parse_args()

# ROWS
spares, pins, nets, notes = [], [], [], []
with open(arguments.plan) as handle:
    for number, line in enumerate(handle, 1):
        line = line.rstrip("\n")
        if line.startswith("# Passed over"):
            notes.append(line[2:])
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        kind = fields[0]
        if kind == "spare" and len(fields) == 6:
            spares.append(fields[1:])
        elif kind == "pin" and len(fields) == 5:
            pins.append(fields[1:])
        elif kind == "route" and len(fields) == 2:
            nets.append(fields[1])
        else:
            sys.exit(f"FAIL: {arguments.plan}:{number}: unparsed row")
if not (spares and pins and nets):
    sys.exit(f"FAIL: {arguments.plan} lacks spares, pins or nets")

# TABLES
print(table(("spare", "cell", "group", "x (um)", "y (um)"),
            [(name, cell.replace("sg13g2_", ""), group, x, y) for name, cell, group, x, y in spares]))
print()
print(table(("instance", "pin", "leaves", "joins"),
            [(literal(inst), pin, literal(old), literal(new)) for inst, pin, old, new in pins]))
print()
print(f"{len(nets)} nets are routed again:")
print()
for name in nets:
    print(f"- {literal(name)}")
for note in notes:
    print()
    print(note + ".")
