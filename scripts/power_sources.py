#!/usr/bin/env python3
"""IR-drop sources of a routed block, as a sign-off TOML fragment."""

import argparse
import re
import sys

# The chip's M8 straps run east-west in VDD/VSS pairs, 2 um wide with a 2 um
# gap, one pair every 40 um of height with its first centre 20 um above the
# block's origin. Each crossing with one of our M7 straps of the same net
# feeds the grid at its centre. The pair puts both rails within 4 um of each
# other everywhere, the south band included.
STRAP_LAYER = "M7"
CHIP_LAYER = "M8"
PITCH_UM = 40.0
PAIR_CENTRE_UM = 20.0
WIDTH_UM = 2.0
GAP_UM = 2.0
OFFSET_UM = (WIDTH_UM + GAP_UM) / 2
FIRST_UM = {"VDD": PAIR_CENTRE_UM - OFFSET_UM, "VSS": PAIR_CENTRE_UM + OFFSET_UM}


def special_nets(text):
    """Yields (net name, body) for each entry of the SPECIALNETS section."""
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section is None:
        sys.exit("power sources: the DEF has no SPECIALNETS section")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            yield match.group(1), entry


def straps(body, units):
    """Vertical wires on the strap layer as (x, low y, high y) in um."""
    found = []
    for piece in re.split(r"\b(?:NEW|ROUTED|FIXED|COVER)\b", body):
        words = piece.split()
        if not words or words[0] != STRAP_LAYER:
            continue
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
        if len(points) != 2:
            continue
        (x1, y1), (x2, y2) = points
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if x1 != x2:
            continue
        low, high = sorted((int(y1), int(y2)))
        found.append((int(x1) / units, low / units, high / units))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="TOML fragment to write")
    parser.add_argument("--check", action="store_true", help="compare with --out and write nothing")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    sources = {}
    for name, body in special_nets(text):
        if name not in FIRST_UM:
            continue
        points = []
        for x, low, high in sorted(straps(body, units)):
            y = FIRST_UM[name]
            while y <= high:
                if y >= low:
                    points.append((x, y))
                y += PITCH_UM
        sources[name] = points

    for name in FIRST_UM:
        if not sources.get(name):
            sys.exit(f"power sources: no {STRAP_LAYER} strap of {name} in {args.def_file}")

    command = f"python3 scripts/power_sources.py --def {args.def_file} --out {args.out}"
    lines = [
        f"# Written by {command}",
        f"# {STRAP_LAYER} straps under the chip's {CHIP_LAYER} straps ({WIDTH_UM:g} um wide, in pairs every "
        f"{PITCH_UM:g} um): VDD at",
        f"# y = {FIRST_UM['VDD']:g} um and VSS at y = {FIRST_UM['VSS']:g} um, then every {PITCH_UM:g} um of height",
        "",
        "[power]",
    ]
    for name in FIRST_UM:
        lines.append(f"sources.{name} = [")
        for x, y in sources[name]:
            lines.append(f'  ["{STRAP_LAYER}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    text = "\n".join(lines) + "\n"
    if args.check:
        with open(args.out) as handle:
            if handle.read() != text:
                sys.exit(f"power sources: {args.out} does not match {args.def_file}; run without --check")
        print(f"power sources: {args.out} matches {args.def_file}")
        return
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"power sources: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS points in {args.out}")


if __name__ == "__main__":
    main()
