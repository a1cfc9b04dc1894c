#!/usr/bin/env python3
"""Pins of a LEF abstract against a reference abstract: names, directions, uses, layers and shapes."""

import argparse
import sys


def read_pins(path, cell):
    pins = {}
    size = None
    inside = False
    pin = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == cell
                continue
            if not inside:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pins[pin].sort()
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                inside = False
            elif pin is not None and words[0] in ("DIRECTION", "USE", "LAYER", "RECT", "POLYGON", "SHAPE"):
                pins[pin].append(" ".join(words))
    if size is None:
        raise ValueError(f"{path} has no MACRO {cell} with a SIZE")
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--cell", default="pqi")
    options = parser.parse_args()

    try:
        size, pins = read_pins(options.lef, options.cell)
        reference_size, reference = read_pins(options.reference, options.cell)
    except (OSError, ValueError) as error:
        print(f"FAIL LEF pins: {error}")
        return 1
    problems = []
    if size != reference_size:
        problems.append(f"size {size[0]} x {size[1]} against {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(pins) | set(reference)):
        if name not in pins:
            problems.append(f"{name} missing")
        elif name not in reference:
            problems.append(f"{name} is new")
        elif pins[name] != reference[name]:
            problems.append(f"{name} differs")
    if problems:
        print(f"FAIL LEF pins: {len(problems)} differences from {options.reference}: {', '.join(problems[:5])}")
        return 1
    print(f"PASS LEF pins: {len(pins)} pins and the size {size[0]} x {size[1]} equal {options.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
