#!/usr/bin/env python3
"""Checks that a block's GDS opens, with one top cell on the outline of its DEF."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell", required=True)
    options = parser.parse_args()

    with open(options.def_file) as handle:
        head = handle.read(1 << 16)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head).groups()]

    layout = db.Layout()
    layout.read(options.gds)
    tops = [cell.name for cell in layout.top_cells()]
    faults = []
    if tops != [options.cell]:
        faults.append(f"top cells {tops}, expected {options.cell}")
    else:
        box = layout.top_cell().dbbox()
        # Shapes may reach past the die by less than a pin's length
        if abs(box.left - die[0]) > 0.1 or abs(box.bottom - die[1]) > 0.1 \
                or abs(box.right - die[2]) > 0.1 or abs(box.top - die[3]) > 0.1:
            faults.append(f"bounding box {box}, the DEF's die is {die}")
    print(f"GDS {options.gds}: top cells {' '.join(tops)}, {layout.cells()} cells, "
          f"{len(list(layout.layer_indexes()))} layers, bounding box {layout.top_cell().dbbox() if tops else 'none'}")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print("FAIL GDS")
        return 1
    print("PASS GDS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
