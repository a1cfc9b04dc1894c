#!/usr/bin/env python3
"""Need of a metal-only edit list by spare master, against the free spares near a macro's pins."""

import argparse
import collections
import json
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_floorplan import platform_lefs, read_def  # noqa: E402

KIND = re.compile(r"x[0-9]+(p[0-9]+)?_")


def kind(master):
    """A spare of another drive strength stands in for the master, as the ECO stage takes it."""
    return KIND.sub("_", master).replace("_ASAP7_75t_L", "").replace("_ASAP7_75t_R", "")


def lef_sizes_and_pins(paths, macro_master):
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro == macro_master:
                pin = words[1]
            elif words[0] == "RECT" and pin and macro == macro_master and pin not in pins:
                x0, y0, x1, y1 = map(float, words[1:5])
                pins[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


def place(point, origin, size, orient):
    x, y = point
    width, height = size
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    return origin[0] + x, origin[1] + y


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edits", required=True, help="edit list of the change (edits.json)")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that the change starts from")
    parser.add_argument("--spares", required=True, help="spare table")
    parser.add_argument("--macro", required=True, help="instance whose pins the change drives")
    parser.add_argument("--pins", required=True, help="pin names, such as wd_in[56:63]")
    parser.add_argument("--radius", type=float, nargs="+", default=[40.0, 70.0], help="um, Manhattan")
    parser.add_argument("--hold-buffers", type=int, default=0, help="spare buffers budgeted for hold at the pins")
    args = parser.parse_args()

    design = read_def(args.def_path)
    edits = json.load(open(args.edits))
    if edits.get("mode") != "metal":
        sys.exit(f"eco supply: {args.edits} is not a metal-only edit list")

    found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", args.pins)
    if not found:
        sys.exit(f"eco supply: pins {args.pins!r} are not NAME[LOW:HIGH]")
    low, high = sorted((int(found.group(2)), int(found.group(3))))
    pin_names = [f"{found.group(1)}[{bit}]" for bit in range(low, high + 1)]

    macro_name = args.macro.replace("[", "\\[").replace("]", "\\]")
    if macro_name not in design.components:
        sys.exit(f"eco supply: no instance {args.macro} in {args.def_path}")
    macro_master, _, (mx, my, orient) = design.components[macro_name]
    sizes, lef_pins = lef_sizes_and_pins(platform_lefs([]), macro_master)
    missing = [name for name in pin_names if name not in lef_pins]
    if missing:
        sys.exit(f"eco supply: {macro_master} has no pins {missing}")
    pins = [place(lef_pins[name], (mx, my), sizes[macro_master], orient) for name in pin_names]

    # Spares of the table, each with its distance to the nearest pin
    rows = [line.rstrip("\n").split(",") for line in open(args.spares) if not line.startswith("#")]
    if rows[0] != ["name", "cluster", "master", "clock", "x", "y", "orient"]:
        sys.exit(f"eco supply: {args.spares} has no spare table header")
    spares = []
    clusters = collections.defaultdict(list)
    for name, cluster, master, clock, x, y, spare_orient in rows[1:]:
        if master.startswith("TIE"):
            continue
        if name not in design.components or design.components[name][0] != master:
            sys.exit(f"eco supply: spare {name} ({master}) is not in {args.def_path}")
        width, height = sizes[master]
        centre = (float(x) + width / 2, float(y) + height / 2)
        distance = min(abs(centre[0] - px) + abs(centre[1] - py) for px, py in pins)
        spares.append((distance, name, cluster, kind(master)))
        clusters[cluster].append(distance)

    need = collections.Counter(kind(cell["master"]) for cell in edits["add"])
    if args.hold_buffers:
        need["BUF"] += args.hold_buffers
    kinds = sorted(set(need) | {spare[3] for spare in spares})

    print(f"eco supply: {sum(need.values())} spare cells needed "
          f"({len(edits['add'])} for the edit list, {args.hold_buffers} hold buffers budgeted), "
          f"distances Manhattan from the nearest of {args.macro}/{args.pins}")
    header = ["master", "need"] + [f"<= {radius:g} um" for radius in args.radius] + ["all"]
    print("  " + "".join(f"{word:>12}" for word in header))
    short = {radius: 0 for radius in args.radius}
    for name in kinds:
        counts = [sum(1 for spare in spares if spare[3] == name and spare[0] <= radius) for radius in args.radius]
        total = sum(1 for spare in spares if spare[3] == name)
        for radius, count in zip(args.radius, counts):
            short[radius] += max(0, need[name] - count)
        if need[name] or any(counts):
            print("  " + "".join(f"{word:>12}" for word in [name, need[name], *counts, total]))
    for radius in args.radius:
        print(f"eco supply: within {radius:g} um the spares fall short by {short[radius]} cells")

    print("eco supply: clusters by distance")
    for cluster, distances in sorted(clusters.items(), key=lambda item: min(item[1]))[:6]:
        print(f"  {cluster:<12} {min(distances):6.1f} to {max(distances):6.1f} um, {len(distances)} spares")


if __name__ == "__main__":
    main()
