#!/usr/bin/env python3
"""Writes a copy of a timing model with one pin's late arcs made slower."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--add", type=float, required=True, help="ps added to every late value of the pin")
    options = parser.parse_args()

    with open(options.liberty) as handle:
        lines = handle.read().split("\n")
    start = next((number for number, line in enumerate(lines) if line.strip() == f'pin("{options.pin}") {{'), None)
    if start is None:
        raise SystemExit(f"no pin {options.pin} in {options.liberty}")
    changed = 0
    depth = 0
    early = False
    for number in range(start, len(lines)):
        line = lines[number]
        if line.strip().startswith("timing()"):
            end = number
            level = 0
            while True:
                level += lines[end].count("{") - lines[end].count("}")
                if level == 0 and end > number:
                    break
                end += 1
            early = any("sdf_cond" in lines[index] for index in range(number, end))
        if not early and re.match(r'\s*(values\(|")', line) and re.search(r"\d", line):
            lines[number] = re.sub(r"-?\d+(?:\.\d+)?", lambda match: f"{float(match.group()) + options.add:g}", line)
            changed += 1
        depth += line.count("{") - line.count("}")
        if depth == 0:
            break
    if not changed:
        raise SystemExit(f"pin {options.pin} has no late values to change")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
