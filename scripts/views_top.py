#!/usr/bin/env python3
"""Writes a top module that holds one instance of the block, every pin on a port."""

import argparse
import re
import sys

from views_check_lef import read_lef


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    macros = read_lef(options.lef)
    if options.cell not in macros:
        raise SystemExit(f"no MACRO {options.cell} in {options.lef}")
    buses = {}
    for name, pin in macros[options.cell]["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(pin["direction"])
        if direction is None:
            raise SystemExit(f"pin {name} is {pin['direction']}")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": direction, "bits": []})
        if bit is not None:
            entry["bits"].append(bit)

    lines = [f"module {options.top} ("]
    lines.append(",\n".join(f"  {name}" for name in sorted(buses)))
    lines.append(");")
    for name, entry in sorted(buses.items()):
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        lines.append(f"  {entry['direction']} {width}{name};")
    lines.append(f"  {options.cell} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(buses)))
    lines.append("  );")
    lines.append("endmodule")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
