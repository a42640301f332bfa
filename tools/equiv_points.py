import argparse
import json
import re
import sys


def fail(message, status=2):
    print(f"FAIL: {message}")
    sys.exit(status)


def point_name(entry):
    if isinstance(entry, str):
        return entry
    if isinstance(entry, dict):
        for key in ("point", "compare_point", "name", "signal"):
            if isinstance(entry.get(key), str):
                return entry[key]
    fail(f"unparsed difference in the report: {json.dumps(entry)[:200]}")


# Register and port names as the RTL gives them: escapes, the cell suffix and the frame dropped.
def bare(name):
    name = name.replace("\\", "").strip()
    name = re.sub(r"@\d+$", "", name)
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return name


parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--expect", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

try:
    with open(arguments.report) as handle:
        report = json.load(handle)
    comparison = report["comparison"]
    verdict = report["verdict"]
    differences = comparison["differences"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"{arguments.report} cannot be read: {error}")
if verdict != "NOT EQUIVALENT" and not differences:
    fail(f"the verdict is {verdict}, with no difference")
if comparison.get("differences_truncated"):
    fail("the report holds only part of the differences")

found = sorted({bare(point_name(entry)) for entry in differences})
with open(arguments.expect) as handle:
    expected = sorted({line.strip() for line in handle if line.strip() and not line.startswith("#")})
if not expected:
    fail(f"{arguments.expect} lists no point")

with open(arguments.out, "w") as out:
    for name in found:
        out.write(name + "\n")
missing = [name for name in expected if name not in found]
extra = [name for name in found if name not in expected]
print(f"verdict {verdict}: {len(found)} points differ, {len(expected)} expected")
for name in missing:
    print(f"expected to differ, not reported: {name}")
for name in extra:
    print(f"differs, not expected: {name}")
if missing or extra:
    sys.exit(1)
print("the points that differ are exactly the expected ones")
