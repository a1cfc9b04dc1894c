#!/usr/bin/env python3
"""Doctored copy of a placed pqi_rev2 DEF that breaks the pin table rules."""

import argparse
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from check_floorplan import ScanChains, platform_lefs, read_def, read_lef  # noqa: E402

DOCTORED = """\
# A second outline that breaks the pin table: the core one site too wide on
# the east, ref_data[3] and ref_data[4] swapped, ref_valid 0.128 um too
# high, axil_awvalid 0.144 um east, rec_tvalid 0.036 um wide, and the scan
# chains 7 and 8 on each other's scan pins. Only the rows at the core edges,
# the macros, the keep-outs, the pins and those two chains with their clock
# paths are kept.
"""
SWAPPED = (7, 8)


def statements(lines):
    words = []
    for line in lines:
        words.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(words)
            words = []
    if words:
        raise ValueError("statement without its semicolon")


def section(text, name):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not found:
        raise ValueError(f"no {name} section")
    return list(statements(found.group(2).splitlines()))


def edge_rows(text):
    rows = []
    for line in re.findall(r"^ROW .*;$", text, re.M):
        words = line.split()
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        rows.append((x, y, x + count * step, line))
    keep = {min(rows, key=lambda row: row[0])[3], min(rows, key=lambda row: row[1])[3],
            max(rows, key=lambda row: row[1])[3]}
    east = max(rows, key=lambda row: row[2])[3]
    widened = re.sub(r" DO (\d+) ", lambda found: f" DO {int(found.group(1)) + 1} ", east)
    return sorted(keep - {east}) + [widened]


def doctor_pins(pins):
    places = {}
    for pin in pins:
        name = pin.split()[1]
        places[name] = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", pin)
    for name in ("ref_data[3]", "ref_data[4]", "ref_valid", "axil_awvalid", "rec_tvalid"):
        if not places.get(name):
            raise ValueError(f"{name} is not placed")

    def moved(pin, x, y):
        return re.sub(r"\+ (FIXED|PLACED) \( -?\d+ -?\d+ \)", lambda found: f"+ {found.group(1)} ( {x} {y} )", pin)

    result = []
    for pin in pins:
        name = pin.split()[1]
        x, y = (int(value) for value in places[name].groups()) if places[name] else (None, None)
        if name in ("ref_data[3]", "ref_data[4]"):
            other = places["ref_data[4]" if name == "ref_data[3]" else "ref_data[3]"]
            pin = moved(pin, x, other.group(2))
        elif name == "ref_valid":
            pin = moved(pin, x, y + 128)
        elif name == "axil_awvalid":
            pin = moved(pin, x + 144, y)
        elif name == "rec_tvalid":
            pin = pin.replace("( -12 -42 ) ( 12 42 )", "( -18 -42 ) ( 18 42 )")
        result.append(pin)
    return result


def swapped_chains(path, components, nets):
    """Cells and nets of the two chains, with the scan pins of each given to the other."""
    design = read_def(path)
    scan = ScanChains(design, read_lef(platform_lefs([]))[0])
    first, second = SWAPPED
    for index in SWAPPED:
        if index in scan.broken or len(scan.domains[index]) != 1:
            raise ValueError(f"chain {index} is not whole")
    if (scan.domains[first], len(scan.chains[first])) == (scan.domains[second], len(scan.chains[second])):
        raise ValueError(f"chains {first} and {second} have the same domain and length")

    cells = set()
    kept_nets = set()
    for index in SWAPPED:
        cells.update(scan.routes[index]["cells"])
        kept_nets.update(scan.routes[index]["nets"])
        for flop in scan.chains[index]:
            clock_cells, clock_nets = scan.clock_path(scan.pins_of.get((flop, "CLK")))[1:]
            cells.update(clock_cells)
            kept_nets.update(clock_nets)

    names = {}
    for kind in ("scan_in", "scan_out"):
        names[f"{kind}[{first}]"] = f"{kind}[{second}]"
        names[f"{kind}[{second}]"] = f"{kind}[{first}]"
    kept_components = [component for component in components if component.split()[1] in cells]
    kept = []
    for net in nets:
        words = net.split()
        if words[1] not in kept_nets:
            continue
        result = ["-", names.get(words[1], words[1])]
        index = 2
        while words[index] == "(":
            instance, pin = words[index + 1], words[index + 2]
            if instance == "PIN":
                result += ["(", "PIN", names.get(pin, pin), ")"]
            elif instance in cells:
                result += ["(", instance, pin, ")"]
            index += 4
        kept.append(" ".join(result + words[index:]))
    return kept_components, kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed pqi_rev2 DEF")
    parser.add_argument("--out", required=True, help="doctored DEF to write")
    arguments = parser.parse_args()

    with open(arguments.def_file) as layout:
        text = layout.read()
    header = re.search(r"\A(.*?^DIEAREA .*?;\n)", text, re.M | re.S)
    if not header:
        raise SystemExit("no DIEAREA")
    components = section(text, "COMPONENTS")
    macros = [component for component in components if component.split()[2].startswith("fakeram7_")]
    blockages = section(text, "BLOCKAGES")
    pins = doctor_pins(section(text, "PINS"))
    chain_cells, nets = swapped_chains(arguments.def_file, components, section(text, "NETS"))

    command = " ".join(shlex.quote(word) for word in ["python3", "tests/cases/floorplan_bad/make_rev2_bad.py"] + sys.argv[1:])
    lines = [f"# Generated by {command}", DOCTORED.rstrip("\n"), header.group(1).rstrip("\n")]
    lines += edge_rows(text)
    for name, entries in (("COMPONENTS", macros + chain_cells), ("BLOCKAGES", blockages), ("PINS", pins), ("NETS", nets)):
        lines.append(f"{name} {len(entries)} ;")
        lines += [f"    {entry}" for entry in entries]
        lines.append(f"END {name}")
    lines += ["END DESIGN"]
    with open(arguments.out, "w") as layout:
        layout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
