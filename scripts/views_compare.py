#!/usr/bin/env python3
"""Compares port slacks of the block with those of a top around its timing model."""

import argparse
import csv
import sys

from views_constraints import ConstraintError, Constraints


def read_slacks(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"FAIL {path}: no ports")
    return {row["port"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="port slacks of the block")
    parser.add_argument("--model", required=True, help="port slacks of the top around the model")
    parser.add_argument("--sdc", required=True, help="the block's written SDC")
    parser.add_argument("--label", required=True)
    # Between a table's load points a long output wire is not linear, which
    # showed as 1.6 ps on one port of the second outline
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    options = parser.parse_args()

    try:
        constraints = Constraints(options.sdc)
    except ConstraintError as error:
        print(f"FAIL {options.label}: {error}")
        return 1
    block = read_slacks(options.block)
    model = read_slacks(options.model)
    faults = []
    for port in sorted(set(block) ^ set(model)):
        faults.append(f"{port} is only in the {'block' if port in block else 'model'}")

    compared = 0
    skipped = {}
    worst = (0.0, "")
    for port in sorted(set(block) & set(model)):
        # The clock pins hold the block's internal paths on one side and
        # the model's own checks on the other
        if constraints.clock_of_port(port):
            skipped.setdefault("clock pins", []).append(port)
            continue
        # Pins without a budget, such as the resets, are bounded by path
        # delays that the model cannot carry
        if port not in constraints.delays:
            skipped.setdefault("no port budget", []).append(port)
            continue
        compared += 1
        for side, column in (("setup", "setup_ps"), ("hold", "hold_ps")):
            ours, theirs = block[port][column], model[port][column]
            if (ours == "none") != (theirs == "none"):
                faults.append(f"{port} {side}: block {ours}, model {theirs}")
                continue
            if ours == "none":
                continue
            difference = float(theirs) - float(ours)
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {side}")
            if abs(difference) > options.tolerance:
                faults.append(f"{port} {side}: block {ours} ps, model {theirs} ps")

    print(f"{options.label}: {compared} ports compared, largest difference {worst[0]:+.2f} ps ({worst[1] or 'none'})")
    for reason, ports in skipped.items():
        print(f"  not compared ({reason}): {' '.join(ports)}")
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"FAIL {options.label}: {len(faults)} ports differ by more than {options.tolerance} ps")
        return 1
    print(f"PASS {options.label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
