#!/usr/bin/env python3
import argparse
import os
import sys

from report_format import CannotRun, list_table, pending_key, read_pending, read_tsv

RATIO_DOMAINS = ["clk_core", "clk_half", "clk_quarter"]
DOMAINS = RATIO_DOMAINS + ["hclk"]
JUDGED_CORNER = "slow"


def read_corner(path):
    header, rows = read_tsv(path)
    for key in ("corner", "parasitics", "clocks", "layout"):
        if key not in header:
            raise CannotRun(f"{path} has no {key} line")
    pins = {domain: {"register": [], "macro": [], "port": []} for domain in DOMAINS}
    for fields in rows:
        if len(fields) != 6 or fields[0] != "pin" or fields[2] not in ("register", "macro") \
                or fields[3] not in ("port", "core"):
            raise CannotRun(f"{path}: row not understood: {' '.join(fields)}")
        _, domain, kind, side, arrival, name = fields
        if domain not in pins:
            raise CannotRun(f"{path}: pin {name} is on clock {domain}, which the report does not know")
        pins[domain][kind].append((float(arrival), name))
        if kind == "register" and side == "port":
            pins[domain]["port"].append((float(arrival), name))
    for domain in DOMAINS:
        if not pins[domain]["register"]:
            raise CannotRun(f"{path} has no register on {domain}")
    return header, pins


def read_reference(path):
    """Mean arrivals of the released layout, from its own figures file."""
    if not os.path.exists(path):
        raise CannotRun(f"reference {path} does not exist")
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise CannotRun(f"{path}: line not understood: {line.strip()}")
            figures[fields[0]] = fields[1]
    for domain in RATIO_DOMAINS:
        if f"mean_register_{domain}_ns" not in figures:
            raise CannotRun(f"reference {path} has no mean_register_{domain}_ns")
    return figures


def spread(values):
    return max(values) - min(values)


def summary(values):
    if not values:
        return ["-", "-", "-"]
    return [f"{min(values):.3f}", f"{sum(values) / len(values):.3f}", f"{max(values):.3f}"]


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew from one arrival list per corner.")
    parser.add_argument("--insertion-limit", type=float, required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--pending-prefix", default="", help="key prefix of a derivative's rows, such as sbr3/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--figures", help="figures of the judged corner, for the targets table")
    parser.add_argument("--reference", help="figures of the released layout, whose mean arrivals are held")
    parser.add_argument("--mean-tolerance", type=float, default=0.15)
    parser.add_argument("corners", nargs="+", help="per-corner arrival lists")
    args = parser.parse_args()

    corners = [read_corner(path) for path in args.corners]
    reference = read_reference(args.reference) if args.reference else None
    names = [header["corner"] for header, _ in corners]
    if JUDGED_CORNER not in names:
        raise CannotRun(f"no {JUDGED_CORNER} corner among {', '.join(args.corners)}")
    pending = read_pending(args.pending, args.pending_prefix)
    text = ["Clock arrival", "=============", ""]
    first = corners[0][0]
    text += [
        f"Layout ``{first['layout']}``, clocks {first['clocks']}.",
        f"Insertion is the late rising arrival at each register and macro clock pin, with the derates of the SDC,",
        f"from the clock's own port (``clk_core`` for the divided clocks). The {JUDGED_CORNER} corner is judged against",
        f"{args.insertion_limit:.1f} ns of insertion and {args.skew_limit:.1f} ns of skew, and the others are for information.",
        "",
    ]
    misses = []
    figures = {}
    header = ["domain", "registers", "register min / mean / max (ns)", "macro pins", "macro min / mean / max (ns)",
              "spread (ns)"]
    for name, (corner_header, pins) in zip(names, corners):
        rows = []
        ratio_values = []
        judged = name == JUDGED_CORNER
        for domain in DOMAINS:
            registers = [arrival for arrival, _ in pins[domain]["register"]]
            macros = [arrival for arrival, _ in pins[domain]["macro"]]
            values = registers + macros
            domain_spread = spread(values)
            rows.append([domain, str(len(registers)), " / ".join(summary(registers)), str(len(macros)),
                         " / ".join(summary(macros)), f"{domain_spread:.3f}"])
            if domain in RATIO_DOMAINS:
                ratio_values += values
            if judged:
                ports = [arrival for arrival, _ in pins[domain]["port"]]
                figures[f"mean_register_{domain}_ns"] = sum(registers) / len(registers)
                if ports:
                    figures[f"mean_port_register_{domain}_ns"] = sum(ports) / len(ports)
                    figures[f"port_registers_{domain}"] = len(ports)
                figures[f"insertion_{domain}_ns"] = max(values)
                figures[f"skew_{domain}_ns"] = domain_spread
                if domain in RATIO_DOMAINS and max(values) > args.insertion_limit:
                    latest = max(pins[domain]["register"] + pins[domain]["macro"])
                    misses.append((f"clock_arrival/insertion/{domain}",
                                   f"{domain} insertion {max(values):.3f} ns at {latest[1]}, limit {args.insertion_limit:.1f}"))
                if domain_spread > args.skew_limit:
                    misses.append((f"clock_arrival/skew/{domain}",
                                   f"{domain} spread {domain_spread:.3f} ns, limit {args.skew_limit:.1f}"))
        across = spread(ratio_values)
        rows.append(["three ratio domains", str(sum(len(pins[d]["register"]) for d in RATIO_DOMAINS)), "-",
                     str(sum(len(pins[d]["macro"]) for d in RATIO_DOMAINS)), "-", f"{across:.3f}"])
        if judged:
            figures["skew_ratio_domains_ns"] = across
            if across > args.skew_limit:
                misses.append(("clock_arrival/skew/ratio_domains",
                               f"spread across the ratio domains {across:.3f} ns, limit {args.skew_limit:.1f}"))
        if judged and reference:
            mean_rows = []
            for domain in RATIO_DOMAINS:
                for label, key in (("registers", f"mean_register_{domain}_ns"),
                                   ("port registers", f"mean_port_register_{domain}_ns")):
                    if key not in figures and key not in reference:
                        mean_rows.append([domain, label, "none", "none", "-"])
                        continue
                    if key not in figures or key not in reference:
                        raise CannotRun(f"{domain} has {label} in only one of this layout and the reference")
                    before = float(reference[key])
                    shift = figures[key] - before
                    mean_rows.append([domain, label, f"{before:.3f}", f"{figures[key]:.3f}", f"{shift:+.3f}"])
                    if abs(shift) > args.mean_tolerance:
                        misses.append((f"clock_arrival/mean/{domain}/{label.replace(' ', '_')}",
                                       f"{domain} mean arrival at its {label} {figures[key]:.3f} ns, "
                                       f"{shift:+.3f} from the reference's {before:.3f}, tolerance {args.mean_tolerance:.2f}"))
            mean_table = list_table(f"Mean arrival against ``{reference.get('layout', args.reference)}``",
                                    ["domain", "sinks", "reference (ns)", "this layout (ns)", "shift (ns)"], mean_rows)
        text += [f"{name.capitalize()} corner", "-" * (len(name) + 7), "",
                 f"Parasitics {corner_header['parasitics']}.", ""]
        text += list_table(f"Clock arrival at the {name} corner", header, rows)
        if judged and reference:
            text += mean_table
        if judged:
            extremes = []
            for domain in DOMAINS:
                every = sorted(pins[domain]["register"] + pins[domain]["macro"])
                extremes.append([domain, f"``{every[0][1]}``", f"{every[0][0]:.3f}",
                                 f"``{every[-1][1]}``", f"{every[-1][0]:.3f}"])
            text += list_table(f"Earliest and latest pins at the {name} corner",
                               ["domain", "earliest pin", "ns", "latest pin", "ns"], extremes)

    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    print(f"report written to {args.out}")
    if args.figures:
        with open(args.figures, "w") as handle:
            handle.write(f"layout\t{first['layout']}\n")
            for key, value in figures.items():
                handle.write(f"{key}\t{value:.4f}\n")
    open_misses = 0
    for key, message in misses:
        listed = pending_key(pending, key)
        if listed:
            print(f"pending: {key} {message} (listed as {listed})")
            open_misses += 1
        else:
            print(f"FAIL: {key} {message}")
    if len(misses) > open_misses:
        print(f"clock arrival report: {len(misses) - open_misses} targets missed")
        return 1
    if open_misses:
        print(f"clock arrival report: open, {open_misses} misses on the pending list")
        return 0
    print("clock arrival report: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL: {error}")
        print("clock arrival report: could not run")
        sys.exit(2)
