import argparse
import json
import re
import sys


def fail(message, status=2):
    print(f"FAIL: {message}")
    sys.exit(status)


# Cell name -> name of its Q net, from a reference netlist of word-level cells.
def register_names(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    names = {}
    for match in re.finditer(r"\)\s+(\S+)\s+\((.*?)\);", text, re.S):
        q = re.search(r"\.Q\(\s*\\?(\S+?)\s*\)", match.group(2))
        if q:
            names[match.group(1).lstrip("\\")] = q.group(1)
    if not names:
        fail(f"{path} holds no register")
    return names


# The points of the sweep's open list, as RTL register or port names.
def points(path, reference):
    try:
        report = json.load(open(path))
        reasons = report["reasons"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path} cannot be read: {error}")
    names = register_names(reference)
    found = set()
    for reason in reasons:
        if reason.get("code") != "points-left":
            fail(f"{path}: the sweep ended otherwise: {reason.get('code')} {reason.get('detail')}")
        if "0 are not decided" not in reason.get("detail", ""):
            fail(f"{path}: points are left undecided: {reason.get('detail')}")
        for item in reason["objects"]:
            match = re.fullmatch(r"differs (\S+?)(\[\d+\])?(:.*)?", item)
            if not match:
                fail(f"{path}: unparsed point {item}")
            cell, bit = match.group(1), match.group(2) or ""
            found.add(names.get(cell, cell) + bit)
    if not found:
        fail(f"{path} lists no point")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("released", help="sweep against the released reference")
parser.add_argument("released_reference")
parser.add_argument("control", help="sweep against the patched reference")
parser.add_argument("control_reference")
parser.add_argument("--expect", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

released = points(arguments.released, arguments.released_reference)
control = points(arguments.control, arguments.control_reference)
with open(arguments.expect) as handle:
    expected = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
if not expected:
    fail(f"{arguments.expect} lists no point")

# Points that differ against the patched reference too come from the sweep's register pairs, since
# the whole proof shows the netlist equal to the patched RTL.
changed = released - control
with open(arguments.out, "w") as out:
    for name in sorted(released):
        out.write(f"{name}\t{'sweep' if name in control else 'eco'}\n")
print(f"{len(released)} points differ from the released RTL, {len(control)} of them also from the patched RTL")
failed = False
for name in sorted(expected - changed):
    print(f"expected to differ, not found: {name}")
    failed = True
for name in sorted(changed - expected):
    print(f"differs, not expected: {name}")
    failed = True
for name in sorted(control & expected):
    print(f"differs from the patched RTL too: {name}")
    failed = True
if failed:
    sys.exit(1)
print(f"the {len(changed)} points that the ECO changes are exactly the expected ones")
