#!/usr/bin/env python3
"""Compares an ECO layout's DEF with the DEF of its start: cells and wires."""

import argparse
import json
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


def statements(path, section):
    """The statements of one DEF section, each as a list of its lines."""
    inside = False
    current = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            if not inside:
                inside = text.startswith(section + " ") and text.endswith(";")
                continue
            if text == "END " + section:
                return
            if current is None:
                if not text.startswith("- "):
                    continue
                current = []
            current.append(text)
            if text.endswith(";"):
                yield current
                current = None
    if not inside:
        raise SystemExit(f"{path}: no {section} section")
    raise SystemExit(f"{path}: {section} has no end")


def components(path):
    cells = {}
    for lines in statements(path, "COMPONENTS"):
        words = " ".join(lines).split()
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                place = (words[index], int(words[index + 2]), int(words[index + 3]), words[index + 5])
        cells[name] = (master, place)
    if not cells:
        raise SystemExit(f"{path}: no components")
    return cells


def nets(path):
    """Each net's pins and the set of its wire segments."""
    found = {}
    for lines in statements(path, "NETS"):
        text = " ".join(lines)
        name = text.split()[1]
        pins = frozenset(re.findall(r"\( (\S+ \S+) \)", text.split(" + ", 1)[0]))
        segments = []
        for line in lines:
            text = line.rstrip(" ;")
            for keyword in ("+ ROUTED ", "+ FIXED ", "+ COVER ", "+ NOSHIELD ", "NEW "):
                position = text.find(keyword)
                if position >= 0:
                    segments.append(text[position + len(keyword):].strip())
                    break
        found[name] = (pins, frozenset(segments))
    if not found:
        raise SystemExit(f"{path}: no nets")
    return found


def compare(start_path, eco_path):
    start_cells = components(start_path)
    eco_cells = components(eco_path)
    result = {"cells": {"added": [], "removed": [], "resized": [], "moved": []},
              "fill": {"added": 0, "removed": 0},
              "nets": {"added": [], "removed": [], "rerouted": [], "reconnected": []}}
    for name, (master, place) in eco_cells.items():
        if name not in start_cells:
            if FILL.match(master):
                result["fill"]["added"] += 1
            else:
                result["cells"]["added"].append([name, master])
            continue
        start_master, start_place = start_cells[name]
        if FILL.match(master) or FILL.match(start_master):
            if (master, place) != (start_master, start_place):
                result["fill"]["added"] += 1
                result["fill"]["removed"] += 1
            continue
        if master != start_master:
            result["cells"]["resized"].append([name, start_master, master])
        if place != start_place:
            result["cells"]["moved"].append([name, list(start_place or ()), list(place or ())])
    for name, (master, place) in start_cells.items():
        if name not in eco_cells:
            if FILL.match(master):
                result["fill"]["removed"] += 1
            else:
                result["cells"]["removed"].append([name, master])

    start_nets = nets(start_path)
    eco_nets = nets(eco_path)
    for name, (pins, segments) in eco_nets.items():
        if name not in start_nets:
            result["nets"]["added"].append(name)
            continue
        start_pins, start_segments = start_nets[name]
        if segments != start_segments:
            result["nets"]["rerouted"].append(name)
        if pins != start_pins:
            result["nets"]["reconnected"].append(name)
    result["nets"]["removed"] = sorted(name for name in start_nets if name not in eco_nets)
    for group in result.values():
        for value in group.values():
            if isinstance(value, list):
                value.sort()
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start database")
    parser.add_argument("eco", help="DEF of the ECO layout")
    parser.add_argument("--out", required=True, help="comparison (JSON)")
    parser.add_argument("--rerouted", help="file for the names of the nets whose wires changed, new nets too")
    args = parser.parse_args()

    result = compare(args.start, args.eco)
    with open(args.out, "w") as out:
        json.dump(result, out, indent=1)
    if args.rerouted:
        with open(args.rerouted, "w") as out:
            for name in sorted(result["nets"]["rerouted"] + result["nets"]["added"]):
                out.write(name + "\n")
    cells = result["cells"]
    print(f"eco compare: cells added {len(cells['added'])}, removed {len(cells['removed'])}, "
          f"resized {len(cells['resized'])}, moved {len(cells['moved'])}; fill added {result['fill']['added']}, "
          f"removed {result['fill']['removed']}; nets rerouted {len(result['nets']['rerouted'])}, "
          f"added {len(result['nets']['added'])}, removed {len(result['nets']['removed'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
