import argparse
import sys

# Ports by interface, the direction of their paths, and the clock that must time them.
INTERFACES = [
    ("dec inputs", ["dec_valid", "dec_llr", "dec_tag", "dec_last"], "clk_core"),
    ("dec_ready", ["dec_ready"], "clk_core"),
    ("can outputs", ["can_valid", "can_chip_i", "can_chip_q", "can_tag"], "clk_quarter"),
    ("can_ready", ["can_ready"], "clk_quarter"),
    ("can_phase", ["can_phase"], "clk_core"),
    ("ahb inputs", ["ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready"], "hclk"),
    ("ahb outputs", ["ahb_hreadyout", "ahb_hrdata", "ahb_hresp"], "hclk"),
]


PRINTED_PROBLEMS = 20


class CannotRun(Exception):
    pass


def read_slacks(path):
    """{port: (check, slack or None, start clock, end clock)} from a port slack file."""
    slacks = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in ("setup", "hold"):
            raise CannotRun(f"{path} line {number} is unparsed: {line}")
        port, check, slack, start, end = fields
        if slack == "-":
            slacks[port] = (check, None, None, None)
            continue
        try:
            slacks[port] = (check, float(slack), start, end)
        except ValueError:
            raise CannotRun(f"{path} line {number} has no slack: {line}")
    if not slacks:
        raise CannotRun(f"{path} lists no ports")
    return slacks


def base_name(port):
    return port.split("[", 1)[0]


def compare(flat, model, corner, tolerance, problems):
    rows = []
    for interface, names, clock in INTERFACES:
        ports = sorted(port for port in flat if base_name(port) in names)
        if not ports:
            raise CannotRun(f"the flat block has no {interface} ports")
        check = flat[ports[0]][0]
        timed = [port for port in ports if flat[port][1] is not None]
        label = f"{interface}, {check} at {corner}"
        if not timed:
            problems.append(f"{label}: the flat block has no timed path")
        worst_flat = worst_model = None
        largest = 0.0
        model_timed = 0
        for port in ports:
            if port not in model:
                raise CannotRun(f"the model top has no port {port}")
            _, flat_slack, flat_start, flat_end = flat[port]
            _, model_slack, model_start, model_end = model[port]
            if model_slack is not None:
                model_timed += 1
                worst_model = model_slack if worst_model is None else min(worst_model, model_slack)
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                side = "model" if flat_slack is None else "flat block"
                problems.append(f"{label}: {port} is timed only in the {side}")
                continue
            worst_flat = flat_slack if worst_flat is None else min(worst_flat, flat_slack)
            if (flat_start, flat_end) != (model_start, model_end):
                problems.append(
                    f"{label}: {port} runs from {model_start} to {model_end} in the model, "
                    f"from {flat_start} to {flat_end} in the flat block")
            if clock not in (flat_start, flat_end):
                problems.append(f"{label}: {port} is not timed on {clock} in the flat block")
            difference = model_slack - flat_slack
            if abs(difference) > abs(largest):
                largest = difference
            if abs(difference) > tolerance:
                problems.append(
                    f"{label}: {port} has {model_slack:.3f} ns of slack in the model and "
                    f"{flat_slack:.3f} ns in the flat block, {difference * 1000:+.0f} ps apart")
        if timed and model_timed == 0:
            problems.append(f"{label}: the model has no timed path")
        rows.append([
            interface, check, clock, f"{len(timed)}/{len(ports)}",
            "-" if worst_flat is None else f"{worst_flat:.3f}",
            "-" if worst_model is None else f"{worst_model:.3f}",
            f"{largest * 1000:+.0f}",
        ])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Port slacks of the timing models against the flat block.")
    parser.add_argument("--flat-slow", required=True)
    parser.add_argument("--flat-fast", required=True)
    parser.add_argument("--model-slow", required=True)
    parser.add_argument("--model-fast", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    arguments = parser.parse_args()

    tolerance = arguments.tolerance_ps / 1000
    problems = []
    try:
        rows = []
        for corner in ("slow", "fast"):
            flat = read_slacks(getattr(arguments, f"flat_{corner}"))
            model = read_slacks(getattr(arguments, f"model_{corner}"))
            rows += compare(flat, model, corner, tolerance, problems)
    except CannotRun as error:
        print(f"FAIL: {error}")
        print("model check: could not run")
        return 2

    header = ["interface", "check", "clock", "timed", "flat ns", "model ns", "largest diff ps"]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    for problem in problems[:PRINTED_PROBLEMS]:
        print(problem)
    if len(problems) > PRINTED_PROBLEMS:
        print(f"and {len(problems) - PRINTED_PROBLEMS} more")
    if problems:
        print(f"MODEL CHECK FAIL: {len(problems)} disagreements beyond {arguments.tolerance_ps:.0f} ps or untimed interfaces")
        return 1
    print(f"MODEL CHECK PASS: every timed port within {arguments.tolerance_ps:.0f} ps of the flat block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
