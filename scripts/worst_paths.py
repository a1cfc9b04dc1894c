#!/usr/bin/env python3
"""Five worst setup paths at SS and hold paths at FF from a sign-off run."""

import argparse
import pathlib
import re
import sys

PATH = re.compile(
    r"^Startpoint: (?P<start>\S+).*?^Endpoint: (?P<end>\S+).*?^Path Group: (?P<group>.+?)$"
    r".*?^\s+(?P<slack>-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)",
    re.M | re.S,
)


def read_paths(report, mode):
    text = report.read_text()
    blocks = text.count("Startpoint:")
    paths = [
        (float(match["slack"]) * 1000.0, mode, match["start"], match["end"], match["group"])
        for match in PATH.finditer(text)
    ]
    if blocks == 0 or len(paths) != blocks:
        raise SystemExit(f"{report}: {blocks} paths, {len(paths)} read")
    return paths


def table(title, paths, count):
    rows = sorted(paths)[:count]
    header = ("slack (ps)", "mode", "group", "start point", "end point")
    cells = [(f"{slack:.1f}", mode, group, start, end) for slack, mode, start, end, group in rows]
    widths = [max(len(str(row[index])) for row in [header, *cells]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in cells:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="output folder of a sign-off run")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    modes = sorted(path.name for path in (args.run / "timing").glob("*") if path.is_dir())
    if not modes:
        raise SystemExit(f"{args.run}: no timing reports")
    setup = []
    hold = []
    for mode in modes:
        for corner, name, paths in (("SS", "setup.rpt", setup), ("FF", "hold.rpt", hold)):
            report = args.run / "timing" / mode / corner / name
            if not report.is_file():
                raise SystemExit(f"{report}: missing")
            paths.extend(read_paths(report, mode))
    table(f"Worst setup paths at SS ({args.run})", setup, args.count)
    table(f"Worst hold paths at FF ({args.run})", hold, args.count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
