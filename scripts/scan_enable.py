import argparse
import sys


def read_report(path):
    header = {}
    rows = []
    unreached = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# unreached"):
                unreached.append(fields[1])
            elif line.startswith("#"):
                words = line[1:].strip().split("\t")
                if len(words) % 2:
                    raise ValueError(f"{path}:{number}: unparsed header {line.strip()}")
                header.update(zip(words[0::2], words[1::2]))
            elif len(fields) == 3 and fields[0] in ("rise", "fall"):
                rows.append((fields[0], fields[1], float(fields[2])))
            else:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()}")
    for key in ("corner", "check", "scan_enable_pins", "unreached"):
        if key not in header:
            raise ValueError(f"{path}: no {key} in the header")
    return header, rows, unreached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    failures = []
    lines = [
        "Scan enable timing",
        "==================",
        "",
        "scan_en is freed from case analysis under the shift constraints, so that its",
        "rise into shift and its fall into capture are timed at every SCE pin.",
        "",
        "======  =====  ==========  =====  ====  =============  ====================================",
        "corner  check  transition  pins   miss  worst slack    worst pin",
        "======  =====  ==========  =====  ====  =============  ====================================",
    ]
    checks = set()
    for path in args.reports:
        try:
            header, rows, unreached = read_report(path)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            print("scan enable timing: could not run")
            return 2
        corner, check = header["corner"], header["check"]
        checks.add(check)
        pins = int(header["scan_enable_pins"])
        if int(header["unreached"]):
            failures.append(f"{corner} {check}: {header['unreached']} SCE pins are not reached from scan_en, such as {unreached[:3]}")
        for transition in ("rise", "fall"):
            chosen = [row for row in rows if row[0] == transition]
            if not chosen:
                failures.append(f"{corner} {check}: no {transition} path from scan_en")
                continue
            worst = min(chosen, key=lambda row: row[2])
            misses = sum(1 for row in chosen if row[2] < 0)
            if misses:
                failures.append(f"{corner} {check} {transition}: {misses} SCE pins miss, worst {worst[2]:+.3f} ns at {worst[1]}")
            lines.append(f"{corner:<6}  {check:<5}  {transition:<10}  {pins:<5}  {misses:<4}  {worst[2]:>+10.3f} ns  {worst[1]}")
    lines.append(lines[6])
    for needed in ("setup", "hold"):
        if needed not in checks:
            failures.append(f"no {needed} report was given")
    lines.append("")
    lines.extend(f"FAIL: {failure}" for failure in failures)
    lines.append("SCAN ENABLE " + ("FAIL" if failures else "PASS"))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
