#!/usr/bin/env python3
"""Checks an ECO edit list and writes it as tab-separated records for the layout scripts."""

import argparse
import json
import re
import sys

SECTIONS = ("outline", "mode", "remove", "disconnect", "nets", "add", "rewire", "clock", "scan")
REFERENCE = re.compile(r"^(net|pin|port):(\S+)$|^tie:low$")
NAME = re.compile(r"^\S+$")


class EditError(Exception):
    pass


def name_of(value, where):
    if not isinstance(value, str) or not NAME.match(value):
        raise EditError(f"{where}: {value!r} is not a name")
    return value


def reference(value, where):
    if not isinstance(value, str):
        raise EditError(f"{where}: {value!r} is not a reference")
    match = REFERENCE.match(value)
    if not match:
        raise EditError(f"{where}: {value!r} is not net:NAME, pin:INST/PIN, port:NAME or tie:low")
    if value == "tie:low":
        return "tie", "low"
    kind, target = match.groups()
    if kind == "pin" and "/" not in target.strip("/"):
        raise EditError(f"{where}: {value!r} names no pin")
    return kind, target


def keys(entry, required, where, optional=()):
    if not isinstance(entry, dict):
        raise EditError(f"{where}: not an object")
    missing = [key for key in required if key not in entry]
    unknown = [key for key in entry if key not in required and key not in optional]
    if missing or unknown:
        raise EditError(f"{where}: missing {missing}, unknown {unknown}")


def records(edits, outline):
    keys(edits, ("outline",), "edit list", SECTIONS[1:])
    if edits["outline"] != outline:
        raise EditError(f"edit list is for outline {edits['outline']!r}, not {outline!r}")
    mode = edits.get("mode", "all")
    if mode not in ("all", "metal"):
        raise EditError(f"mode {mode!r} is not all or metal")
    for section in SECTIONS[2:]:
        if not isinstance(edits.get(section, []), list):
            raise EditError(f"{section}: not a list")
    # In metal mode no cell goes and no chain changes: the spare flops are on theirs
    if mode == "metal" and (edits.get("remove") or edits.get("scan")):
        raise EditError("a metal-only edit list removes cells or links chains")
    if mode == "all" and edits.get("disconnect"):
        raise EditError("disconnect is for metal mode, where no cell is removed")

    lines = [("outline", outline), ("mode", mode)]
    removed = [name_of(name, "remove") for name in edits.get("remove", [])]
    nets = [name_of(name, "nets") for name in edits.get("nets", [])]
    for group, names in (("remove", removed), ("nets", nets)):
        repeated = sorted({name for name in names if names.count(name) > 1})
        if repeated:
            raise EditError(f"{group}: named twice: {repeated}")
    lines += [("remove", name) for name in removed]
    for number, point in enumerate(edits.get("disconnect", [])):
        if not isinstance(point, str) or not re.match(r"^\S+/\w+$", point):
            raise EditError(f"disconnect[{number}]: {point!r} is not INST/PIN")
        lines.append(("disconnect", *point.rsplit("/", 1)))
    lines += [("net", name) for name in nets]

    added = {}
    for number, cell in enumerate(edits.get("add", [])):
        where = f"add[{number}]"
        keys(cell, ("name", "master", "pins"), where)
        name = name_of(cell["name"], where)
        if name in added:
            raise EditError(f"{where}: {name} is added twice")
        if name in removed:
            raise EditError(f"{where}: {name} is also removed")
        if not isinstance(cell["pins"], dict) or not cell["pins"]:
            raise EditError(f"{where}: no pins")
        added[name] = set(cell["pins"])
        lines.append(("add", name, name_of(cell["master"], where)))
        for pin, value in cell["pins"].items():
            lines.append(("pin", name, name_of(pin, where), *reference(value, f"{where}.{pin}")))

    for number, change in enumerate(edits.get("rewire", [])):
        where = f"rewire[{number}]"
        keys(change, ("inst", "pin", "net"), where)
        inst = name_of(change["inst"], where)
        if inst in removed or inst in added:
            raise EditError(f"{where}: {inst} is removed or new, so it has no pin to move")
        lines.append(("rewire", inst, name_of(change["pin"], where), *reference(change["net"], where)))

    clocked = set()
    for number, clock in enumerate(edits.get("clock", [])):
        where = f"clock[{number}]"
        keys(clock, ("inst", "pin", "source"), where)
        inst = name_of(clock["inst"], where)
        pin = name_of(clock["pin"], where)
        if inst not in added:
            raise EditError(f"{where}: {inst} is not a new cell")
        if pin in added[inst] or (inst, pin) in clocked:
            raise EditError(f"{where}: {inst}/{pin} is connected twice")
        clocked.add((inst, pin))
        source = clock["source"]
        if isinstance(source, dict) and set(source) == {"port"}:
            lines.append(("clock", inst, pin, "port", name_of(source["port"], where)))
        elif isinstance(source, dict) and set(source) == {"inst", "pin"}:
            lines.append(("clock", inst, pin, "inst", name_of(source["inst"], where), name_of(source["pin"], where)))
        else:
            raise EditError(f"{where}: source must be {{port}} or {{inst, pin}}")

    scanned = set()
    for number, flop in enumerate(edits.get("scan", [])):
        where = f"scan[{number}]"
        keys(flop, ("inst", "chain"), where)
        inst = name_of(flop["inst"], where)
        if inst not in added:
            raise EditError(f"{where}: {inst} is not a new cell")
        if inst in scanned:
            raise EditError(f"{where}: {inst} is given two chains")
        if not isinstance(flop["chain"], int) or isinstance(flop["chain"], bool) or flop["chain"] < 0:
            raise EditError(f"{where}: chain {flop['chain']!r} is not an index")
        if added[inst] & {"SE", "SI"}:
            raise EditError(f"{where}: {inst} has SE or SI in its pins, which the chain sets")
        scanned.add(inst)
        lines.append(("scan", inst, str(flop["chain"])))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edits", help="edit list (JSON)")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--out", required=True, help="records, one a line, fields parted by tabs")
    args = parser.parse_args()

    try:
        with open(args.edits) as source:
            edits = json.load(source)
        lines = records(edits, args.outline)
    except (OSError, ValueError, EditError) as error:
        print(f"FAIL edit list {args.edits}: {error}")
        return 1

    with open(args.out, "w") as out:
        for line in lines:
            out.write("\t".join(line) + "\n")
    counts = {kind: sum(1 for line in lines if line[0] == kind)
              for kind in ("remove", "disconnect", "net", "add", "rewire", "clock", "scan")}
    print(f"edit list {args.edits}: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
