#!/usr/bin/env python3
import argparse
import sys

from report_format import CannotRun, list_table, pending_key, read_pending, read_tsv

CLOCKS = ["clk_core", "clk_half", "clk_quarter", "hclk"]
PAIR_FIELDS = 10
EXCEPTION_FIELDS = 5
WORST_FIELDS = 6


def read_corner(path):
    header, rows = read_tsv(path)
    for key in ("corner", "parasitics", "clocks", "layout", "sdc"):
        if key not in header:
            raise CannotRun(f"{path} has no {key} line")
    pairs = {}
    exceptions = {}
    worst = {}
    for fields in rows:
        if fields[0] == "pair" and len(fields) == PAIR_FIELDS:
            launch, capture = fields[1], fields[2]
            pairs[(launch, capture)] = {
                "structural": fields[3] == "1",
                "setup": None if fields[4] == "-" else float(fields[4]),
                "setup_check": fields[5],
                "requirement": fields[6],
                "requirement_kind": fields[7],
                "hold": None if fields[8] == "-" else float(fields[8]),
                "hold_check": fields[9],
            }
        elif fields[0] == "exception" and len(fields) == EXCEPTION_FIELDS:
            exceptions.setdefault((fields[1], fields[2]), []).append((fields[3], fields[4]))
        elif fields[0] == "worst" and len(fields) == WORST_FIELDS:
            worst[(fields[1], fields[2], fields[3])] = (fields[4], fields[5])
        else:
            raise CannotRun(f"{path}: row not understood: {' '.join(fields)}")
    expected = [(a, b) for a in CLOCKS for b in CLOCKS if a != b]
    missing = [f"{a}->{b}" for a, b in expected if (a, b) not in pairs]
    if missing:
        raise CannotRun(f"{path} lacks the pairs {', '.join(missing)}")
    for launch, capture, check in worst:
        if (launch, capture) not in pairs:
            raise CannotRun(f"{path}: worst {check} path of {launch}->{capture} without its pair")
        pairs[(launch, capture)][f"{check}_points"] = worst[(launch, capture, check)]
    return header, pairs, exceptions


def removes_hold(text):
    if text.startswith("set_clock_groups"):
        return True
    return text.startswith("set_false_path") and "-setup" not in text


def slack_cell(slack, check, structural, excepted):
    if slack is None:
        if not structural:
            return "no paths"
        return "false path" if excepted else "missing"
    text = f"{slack:.3f}"
    if check not in ("setup", "hold"):
        text += f" ({check})"
    return text


def main():
    parser = argparse.ArgumentParser(description="Cross-domain timing table from one report per corner.")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--pending-prefix", default="", help="key prefix of a derivative's rows, such as sbr3/")
    parser.add_argument("--out", required=True)
    parser.add_argument("corners", nargs="+", help="per-corner reports, slow first")
    args = parser.parse_args()

    corners = []
    for path in args.corners:
        corners.append(read_corner(path))
    names = [header["corner"] for header, _, _ in corners]
    pending = read_pending(args.pending, args.pending_prefix)
    failures = []
    rows = []
    for launch in CLOCKS:
        for capture in CLOCKS:
            if launch == capture:
                continue
            pair = (launch, capture)
            lines = []
            for _, _, exceptions in corners:
                for place, text in exceptions.get(pair, []):
                    line = f"{place} ``{text}``"
                    if line not in lines:
                        lines.append(line)
            hold_excepted = any(removes_hold(text) for _, _, exceptions in corners
                                for _, text in exceptions.get(pair, []))
            structural = any(figures[pair]["structural"] for _, figures, _ in corners)
            first = corners[0][1][pair]
            if first["setup"] is None:
                requirement = "-"
            elif first["requirement_kind"] == "edges":
                requirement = first["requirement"]
            else:
                requirement = f"{first['requirement']} ({first['requirement_kind']})"
            setup_cells = []
            hold_cells = []
            for name, (_, figures, _) in zip(names, corners):
                figure = figures[pair]
                setup_cells.append(slack_cell(figure["setup"], figure["setup_check"], structural, False))
                hold_cells.append(slack_cell(figure["hold"], figure["hold_check"], structural, hold_excepted))
                if structural and figure["setup"] is None:
                    failures.append(f"{launch} -> {capture}: the design has paths, but none is timed for setup at {name}")
                if structural and figure["hold"] is None and not hold_excepted:
                    failures.append(f"{launch} -> {capture}: the design has paths, but none is timed for hold at {name}")
                for check in ("setup", "hold"):
                    slack = figure[check]
                    if slack is not None and slack < 0:
                        key = f"cross_domain/{launch}/{capture}/{check}/{name}"
                        listed = pending_key(pending, key)
                        if listed:
                            print(f"pending: {key} {slack:.3f} ns (listed as {listed})")
                        else:
                            start, end = figure.get(f"{check}_points", ("?", "?"))
                            failures.append(f"{key}: slack {slack:.3f} ns, {start} to {end}")
            rows.append([launch, capture, lines or "none", requirement] + setup_cells + hold_cells)

    header = ["launch", "capture", "exception", "requirement (ns)"]
    header += [f"setup {name} (ns)" for name in names] + [f"hold {name} (ns)" for name in names]
    first_header = corners[0][0]
    text = [
        "Cross-domain timing",
        "===================",
        "",
        f"Layout ``{first_header['layout']}`` with ``{first_header['sdc']}``, clocks {first_header['clocks']}.",
        "Parasitics: " + ", ".join(f"{name} {header['parasitics']}" for name, (header, _, _) in zip(names, corners)) + ".",
        "Each slack is the worst path between the two clocks. \"no paths\" means the design holds none,",
        "and \"false path\" means that an exception removes the check.",
        "",
    ]
    text += list_table("Paths between clocks", header, rows)
    worst_rows = []
    for launch in CLOCKS:
        for capture in CLOCKS:
            figure = corners[0][1].get((launch, capture))
            for check in ("setup", "hold"):
                if figure and figure[check] is not None:
                    start, end = figure[f"{check}_points"]
                    worst_rows.append([f"{launch} to {capture}", check, f"{figure[check]:.3f}", f"``{start}``",
                                       f"``{end}``"])
    text += list_table(f"Worst path of each pair at the {names[0]} corner",
                       ["clocks", "check", "slack (ns)", "startpoint", "endpoint"], worst_rows)
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    print(f"table written to {args.out}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"cross-domain report: {len(failures)} failures")
        return 1
    print("cross-domain report: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL: {error}")
        print("cross-domain report: could not run")
        sys.exit(2)
