import argparse
import sys


def read(path):
    rows = {}
    order = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"FAIL: {path}:{number}: {len(fields)} fields, not 4")
            rows[fields[0]] = fields[1:]
            order.append(fields[0])
    if not rows:
        sys.exit(f"FAIL: {path} holds no leg")
    return rows, order


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
before, _ = read(arguments.before)
after, order = read(arguments.after)

# LEGS
# The release's worst path is found on the released layout and read by its end points after.
lines = []
for leg in order:
    if leg == "worst":
        continue
    old = before.get("worst" if leg == "release worst" else leg)
    if old is None:
        sys.exit(f"FAIL: leg {leg} is not in {arguments.before}")
    new = after[leg]
    change = "-" if "none" in (old[0], new[0]) else f"{float(new[0]) - float(old[0]):+.4f}"
    lines.append((leg, old[0], new[0], change, new[1], new[2]))
lines.append(("worst after", "-", after["worst"][0], "-", after["worst"][1], after["worst"][2]))

header = ("leg", "before (ns)", "after (ns)", "change", "start", "end")
widths = [max(len(str(row[i])) for row in lines + [header]) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
with open(arguments.out, "w") as out:
    out.write(rule + "\n")
    out.write("  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip() + "\n")
    out.write(rule + "\n")
    for row in lines:
        out.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    out.write(rule + "\n")
print(open(arguments.out).read(), end="")
