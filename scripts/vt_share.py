#!/usr/bin/env python3
"""SLVT share of the functional standard cells in a netlist or DEF, spare cells aside."""

import argparse
import glob
import os
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def read_classes(paths):
    """LEF class of every macro: CORE, CORE WELLTAP, BLOCK and so on."""
    classes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    classes[master] = ""
                elif words[0] == "CLASS" and master is not None and not classes[master]:
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return classes


def def_masters(path):
    """Name and master of every component."""
    masters = []
    expected = None
    ended = False
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if expected is None:
                if words[:1] == ["COMPONENTS"]:
                    expected = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                ended = True
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                if statement[0] != "-":
                    sys.exit(f"FAIL SLVT share: cannot read component {' '.join(statement)}")
                masters.append((statement[1], statement[2]))
                statement = []
    if expected is None or not ended:
        sys.exit(f"FAIL SLVT share: {path} has no complete COMPONENTS section")
    if len(masters) != expected:
        sys.exit(f"FAIL SLVT share: {path} lists {expected} components, {len(masters)} read")
    return masters


def netlist_masters(path, classes):
    masters = []
    with open(path) as lines:
        for line in lines:
            found = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if not found or found.group(1) == "module":
                continue
            if found.group(1) not in classes and FLAVOUR.search(found.group(1)) is None:
                sys.exit(f"FAIL SLVT share: cannot read instance line: {line.strip()}")
            masters.append((found.group(2).lstrip("\\"), found.group(1)))
    if not masters:
        sys.exit(f"FAIL SLVT share: no instance in {path}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, percent")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    classes = read_classes(sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
                           + sorted(glob.glob(os.path.join(platform, "fakeram7_*.lef"))))
    path = arguments.def_file or arguments.netlist
    if not os.path.isfile(path):
        sys.exit(f"FAIL SLVT share: no file {path}")
    masters = def_masters(path) if arguments.def_file else netlist_masters(path, classes)

    # Logic cells only: macros, taps, fillers and decaps carry no function.
    # The spare cells are counted apart, because the limit is on the
    # functional cells.
    logic = ("CORE", "CORE TIEHIGH", "CORE TIELOW")
    counts = {}
    spares = {}
    skipped = 0
    for name, master in masters:
        if master not in classes:
            sys.exit(f"FAIL SLVT share: {master} is in no LEF")
        if classes[master] not in logic:
            skipped += 1
            continue
        found = FLAVOUR.search(master)
        if found is None:
            sys.exit(f"FAIL SLVT share: {master} has no threshold flavour in its name")
        flavour = NAMES[found.group(1)]
        tally = spares if name.startswith("spare_") else counts
        tally[flavour] = tally.get(flavour, 0) + 1

    total = sum(counts.values())
    spare_total = sum(spares.values())
    if not total:
        sys.exit(f"FAIL SLVT share: no logic cell in {path}")
    print(f"{path}: {total} logic cells and {spare_total} spare cells, {skipped} macros and physical cells left out")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        if flavour in counts or flavour in spares:
            print(f"  {flavour:<5} {counts.get(flavour, 0):>7} {100.0 * counts.get(flavour, 0) / total:6.2f}%"
                  f"   spare {spares.get(flavour, 0):>5}")
    share = 100.0 * counts.get("SLVT", 0) / total
    with_spares = 100.0 * (counts.get("SLVT", 0) + spares.get("SLVT", 0)) / (total + spare_total)
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict} SLVT share: {share:.2f}% of cells, limit {arguments.limit:g}%, spare cells left out")
    print(f"SLVT share with the spare cells: {with_spares:.2f}% of {total + spare_total} cells, not judged")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
