#!/usr/bin/env python3
"""Turns a block's written SDC into one that times each port from the clock pin."""

import argparse
import re
import sys

from views_constraints import commands

DELAY = re.compile(r"^(set_(?:input|output)_delay) (-?[0-9.]+) (.*)$")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{[^}]*\}\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("out")
    parser.add_argument("--model", action="store_true",
                        help="for a top around the timing model, which already holds the macro derates")
    options = parser.parse_args()

    kept = []
    delays = 0
    for _, line in commands(options.sdc):
        name = line.split()[0]
        if name == "set_driving_cell":
            continue
        if options.model and (name == "current_design" or (name == "set_timing_derate" and "get_lib_cells" in line)):
            continue
        match = DELAY.match(line)
        if match:
            line = f"{match.group(1)} 0 {REFERENCE.sub('', match.group(3))}"
            delays += 1
        if options.model and ("get_pins" in line or "get_cells" in line or "get_lib_cells" in line):
            raise SystemExit(f"{options.sdc}: names an object inside the block: {line}")
        kept.append(line)
    if not delays:
        raise SystemExit(f"{options.sdc}: no port delays")
    with open(options.out, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
