#!/usr/bin/env python3
"""Clock insertion of the outlines' timing models at one corner, compared between them."""

import argparse
import sys

from views_liberty import LibertyError, Model
from views_port_timing import Drivers

CLOCKS = ("clk", "axil_clk")
DRIVER = ("BUFx2_ASAP7_75t_R", "Y")


def tree_path(model, clock, kind, slew):
    arcs = model.arcs_of(clock, kind)
    if len(arcs) != 1:
        raise LibertyError(f"{model.path}: {len(arcs)} {kind} arcs on {clock}, expected one")
    return arcs[0]["tables"]["cell_rise"].at(input_net_transition=slew)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", action="append", required=True, help="OUTLINE=Liberty model")
    parser.add_argument("--cells", nargs="+", required=True, help="Liberty of the driving cell at this corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, default=15.0, help="ps")
    options = parser.parse_args()

    drivers = Drivers(options.cells)
    rows = {}
    try:
        for entry in options.model:
            outline, path = entry.split("=", 1)
            model = Model(path)
            if model.time_unit != "1ps":
                raise LibertyError(f"{path} is in {model.time_unit}, not ps")
            for clock in CLOCKS:
                load = float(model.pins[clock].attributes["capacitance"])
                delay, slew = drivers.drive(*DRIVER, 0.0, load)
                rows[outline, clock] = (delay, slew, tree_path(model, clock, "min_clock_tree_path", slew),
                                        tree_path(model, clock, "max_clock_tree_path", slew))
    except (LibertyError, OSError, KeyError, ValueError) as error:
        print(f"FAIL clock insertion {options.corner}: {error}")
        return 1

    print(f"clock insertion {options.corner}: clock tree paths at the slew of a {DRIVER[0]}, "
          f"outlines within {options.tolerance:.0f} ps")
    print(f"  {'outline':<9} {'clock':<9} {'slew_ps':>7} {'driver_ps':>9} {'min_ps':>7} {'max_ps':>7}")
    for (outline, clock), (delay, slew, least, most) in rows.items():
        print(f"  {outline:<9} {clock:<9} {slew:7.1f} {delay:9.1f} {least:7.1f} {most:7.1f}")
    failed = []
    for clock in CLOCKS:
        for index, kind in ((2, "min"), (3, "max")):
            values = [rows[key][index] for key in rows if key[1] == clock]
            spread = max(values) - min(values)
            print(f"  {clock} {kind}: {spread:.1f} ps between outlines")
            if spread > options.tolerance:
                failed.append(f"{clock} {kind}")
    if failed:
        print(f"FAIL clock insertion {options.corner}: {', '.join(failed)}")
        return 1
    print(f"PASS clock insertion {options.corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
