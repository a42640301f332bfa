#!/usr/bin/env python3
import argparse
import re
import sys

from report_format import CannotRun, list_table, pending_key, read_pending, read_tsv

RATIO_DOMAINS = ["clk_core", "clk_half", "clk_quarter"]


def read_lef_sizes(paths):
    sizes = {}
    spacers = set()
    blocks = set()
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CannotRun(f"{path}: {error.strerror}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                raise CannotRun(f"{path}: macro {name} has no SIZE")
            sizes[name] = float(size.group(1)) * float(size.group(2))
            if re.search(r"^\s*CLASS\s+CORE\s+SPACER", body, re.M):
                spacers.add(name)
            if re.search(r"^\s*CLASS\s+BLOCK", body, re.M):
                blocks.add(name)
    return sizes, spacers, blocks


def read_def_areas(path, sizes, spacers, blocks):
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    units = None
    die = None
    rows = []
    cell_area = 0.0
    spare_area = 0.0
    macro_area = 0.0
    cells = 0
    spares = 0
    macros = 0
    unplaced = 0
    counted = 0
    declared = None
    in_components = False
    statement = ""
    with handle:
        for line in handle:
            if in_components:
                statement += line
                if ";" not in line:
                    continue
                text, statement = statement.strip(), ""
                if text.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                match = re.match(r"-\s+(\S+)\s+(\S+)", text)
                if not match:
                    raise CannotRun(f"{path}: component not understood: {text[:80]}")
                master = match.group(2)
                if master not in sizes:
                    raise CannotRun(f"{path}: no LEF size for {master}")
                counted += 1
                if not re.search(r"\+\s+(PLACED|FIXED|COVER)", text):
                    unplaced += 1
                if master in spacers:
                    continue
                if master in blocks:
                    macro_area += sizes[master]
                    macros += 1
                elif match.group(1).startswith("spare_"):
                    spare_area += sizes[master]
                    spares += 1
                else:
                    cell_area += sizes[master]
                    cells += 1
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append(fields)
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                in_components = True
    if units is None or die is None or len(die) != 4:
        raise CannotRun(f"{path} has no UNITS or rectangular DIEAREA")
    if not rows:
        raise CannotRun(f"{path} has no ROW statements")
    if declared is None or in_components or counted != declared:
        raise CannotRun(f"{path}: COMPONENTS declares {declared} and holds {counted}")
    if unplaced:
        raise CannotRun(f"{path}: {unplaced} components are not placed")
    row_boxes = []
    for fields in rows:
        site_x, site_y = float(fields[3]), float(fields[4])
        count_x, count_y = int(fields[7]), int(fields[9])
        step_x = float(fields[11])
        site_width = step_x if step_x > 0 else 0.0
        row_boxes.append((site_x, site_y, site_x + count_x * site_width, site_y))
    site_height = sorted({box[1] for box in row_boxes})
    row_height = site_height[1] - site_height[0] if len(site_height) > 1 else 0.0
    left = min(box[0] for box in row_boxes) / units
    right = max(box[2] for box in row_boxes) / units
    bottom = min(box[1] for box in row_boxes) / units
    top = (max(box[1] for box in row_boxes) + row_height) / units
    core_area = (right - left) * (top - bottom)
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    return {
        "cells": cells,
        "macros": macros,
        "cell_area": cell_area,
        "spares": spares,
        "spare_area": spare_area,
        "macro_area": macro_area,
        "core": (left, bottom, right, top),
        "core_area": core_area,
        "die": (die_width, die_height),
    }


def read_bench_figures(path):
    figures = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"bench log {path}: {error.strerror}")
    with handle:
        for line in handle:
            match = re.match(r"\s*FIGURE\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                try:
                    figures[match.group(1)] = int(match.group(2))
                except ValueError:
                    raise CannotRun(f"bench log {path}: figure not understood: {line.strip()}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Table of the targets that sign-off does not measure.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--arrival", required=True, help="figures written by the clock arrival report")
    parser.add_argument("--bench-log", help="log of the sustained testbench run")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--utilization-band", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--aspect-tolerance", type=float, required=True)
    parser.add_argument("--insertion-limit", type=float, required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--tti-in-limit", type=int, required=True)
    parser.add_argument("--tti-out-limit", type=int, required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--pending-prefix", default="", help="key prefix of a derivative's rows, such as sbr3/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, spacers, blocks = read_lef_sizes(args.lef)
    layout = read_def_areas(args.layout, sizes, spacers, blocks)
    arrival_header, arrival_rows = read_tsv(args.arrival)
    if arrival_rows:
        raise CannotRun(f"{args.arrival} holds rows that are not figures")
    measured = arrival_header.pop("layout", None)
    if measured != args.layout:
        raise CannotRun(f"{args.arrival} was measured on {measured}, not on {args.layout}")
    arrival = {}
    for key, value in arrival_header.items():
        try:
            arrival[key] = float(value)
        except ValueError:
            raise CannotRun(f"{args.arrival}: {key} is not a number")

    rows = []

    def judge(key, target, figure, passed, source):
        rows.append((key, target, figure, passed, source))

    # Spare cells count in utilization, and stay out of the logic cell count.
    utilization = (layout["cell_area"] + layout["spare_area"] + layout["macro_area"]) / layout["core_area"]
    low = args.utilization - args.utilization_band
    high = args.utilization + args.utilization_band
    if layout["spares"]:
        logic_only = (layout["cell_area"] + layout["macro_area"]) / layout["core_area"]
        spare_text = (f", {layout['spares']} spare cells of {layout['spare_area']:.0f} um2;"
                      f" {100 * logic_only:.1f}% without them")
    else:
        spare_text = ", no spare cells"
    judge("utilization", f"{100 * args.utilization:.0f}% (band {100 * low:.0f}% to {100 * high:.0f}%)",
          f"{100 * utilization:.1f}% ({layout['cells']} logic cells of {layout['cell_area']:.0f} um2, "
          f"{layout['macros']} macros{spare_text})",
          low <= utilization <= high, "layout")
    width, height = layout["die"]
    ratio = width / height
    judge("aspect", f"{args.aspect:.2f} +/- {args.aspect_tolerance:.2f}, long side west to east", f"{ratio:.3f} ({width:.1f} x {height:.1f} um)",
          width > height and abs(ratio - args.aspect) <= args.aspect_tolerance, "layout")

    for domain in RATIO_DOMAINS:
        key = f"insertion_{domain}_ns"
        if key not in arrival:
            raise CannotRun(f"{args.arrival} has no {key}")
        judge(f"insertion/{domain}", f"at most {args.insertion_limit:.1f} ns", f"{arrival[key]:.3f} ns",
              arrival[key] <= args.insertion_limit, "clock arrival")
    for domain in RATIO_DOMAINS + ["hclk", "ratio_domains"]:
        key = f"skew_{domain}_ns"
        if key not in arrival:
            raise CannotRun(f"{args.arrival} has no {key}")
        judge(f"skew/{domain}", f"at most {args.skew_limit:.1f} ns", f"{arrival[key]:.3f} ns",
              arrival[key] <= args.skew_limit, "clock arrival")

    if args.bench_log:
        figures = read_bench_figures(args.bench_log)
        for name, limit in (("tti_in_cycles", args.tti_in_limit), ("tti_out_cycles", args.tti_out_limit)):
            if name not in figures:
                raise CannotRun(f"bench log {args.bench_log} prints no FIGURE {name}")
            judge(f"throughput/{name}", f"at most {limit} cycles", str(figures[name]), figures[name] <= limit,
                  "bench log")
    else:
        for name in ("tti_in_cycles", "tti_out_cycles"):
            judge(f"throughput/{name}", "", "not measured", None, "no bench log given")

    pending = read_pending(args.pending, args.pending_prefix)
    table = []
    failures = 0
    open_rows = 0
    for key, target, figure, passed, source in rows:
        if passed:
            verdict = "pass"
        else:
            listed = pending_key(pending, f"targets/{key}")
            if listed:
                verdict = "pending"
                open_rows += 1
            else:
                verdict = "not run" if passed is None else "fail"
                failures += 1
            print(f"{verdict.upper()}: targets/{key} {figure} against {target or 'its limit'}")
        table.append([key, target or "-", figure, verdict, source])
    text = ["Targets", "=======", "",
            f"Layout ``{args.layout}``. Clock figures from ``{args.arrival}``"
            + (f", throughput from ``{args.bench_log}``." if args.bench_log else ", no bench log given."), ""]
    text += list_table("Targets that sign-off does not measure", ["target", "limit", "figure", "result", "source"],
                       table)
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    print(f"table written to {args.out}")
    if failures:
        print(f"targets: {failures} not met or not measured")
        return 1
    if open_rows:
        print(f"targets: open, {open_rows} misses on the pending list")
        return 0
    print("targets: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL: {error}")
        print("targets: could not run")
        sys.exit(2)
