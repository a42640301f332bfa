#!/usr/bin/env python3
import argparse
import re
import sys


def blocks(text):
    """Top-level TOML blocks, each from its table header to the next one."""
    parts = re.split(r"(?m)^(?=\[)", text)
    return [part for part in parts if part]


def main():
    parser = argparse.ArgumentParser(description="A sign-off configuration that measures power over the whole workload run.")
    parser.add_argument("--config", required=True, help="the design's sign-off configuration")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    config = open(args.config).read()
    match = re.search(r'(?m)^include = "([^"]+)"$', config)
    if not match:
        print(f"FAIL: {args.config} has no include line")
        return 2
    limits_path = match.group(1)
    limits = open(limits_path).read()

    # The window and the goal on it are left out. Every other table stays as it is.
    kept = []
    dropped = []
    for block in blocks(limits):
        header = block.splitlines()[0].strip()
        if header == "[power]" or (header == "[[goal]]" and re.search(r'(?m)^figure = "power_mw"', block)):
            dropped.append(header)
            continue
        kept.append(block)
    if dropped != ["[power]", "[[goal]]"]:
        print(f"FAIL: {limits_path} holds {dropped or 'no'} power tables, expected one window and one goal")
        return 2
    name = limits_path.rsplit("/", 1)[-1]
    out_limits = f"{args.out_dir}/{name}"
    with open(out_limits, "w") as handle:
        handle.write("".join(kept))

    out_config = f"{args.out_dir}/{args.config.rsplit('/', 1)[-1]}"
    with open(out_config, "w") as handle:
        handle.write(config.replace(match.group(0), f'include = "{out_limits}"', 1))
    print(f"wrote {out_config} and {out_limits}, without {', '.join(dropped)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
