#!/usr/bin/env python3
"""Doctored copy of a final pqi DEF that breaks the spare table."""

import argparse
import os
import re
import shlex
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "scripts"))
sys.path.insert(0, os.path.join(HERE, "..", "cases", "floorplan_bad"))
from check_floorplan import REVISION_TIE, ScanChains, platform_lefs, read_def, read_lef  # noqa: E402
from make_rev2_bad import section  # noqa: E402

DOCTORED = """\
# Spare cells that break the spare table: spare_csr_east_3 one site east,
# spare_channel_b_2_20 missing, pin B of spare_centre_4_15 off its tie,
# spare_south_4_20 driving a net, an unlisted spare_rogue_0 in the east
# strip, the cells of u_csr far from their spares, the tie cell of
# revision bit 5 renamed, as a tie repair would leave it, the clock pin of
# spare_csr_west_0 on a gated leaf and that of spare_south_1_2 on the clock
# port's own net. Only the rows at
# the core edges, the macros, the keep-outs, the pins, the spare cells with
# their clock and scan-enable paths, three cells of u_csr and u_blob, and
# the revision's tie cells with their nets are kept.
"""
MOVED = "spare_csr_east_3"
MISSING = "spare_channel_b_2_20"
UNTIED = ("spare_centre_4_15", "B")
DRIVING = ("spare_south_4_20", "Y")
ROGUE = "spare_rogue_0"
GATED = "spare_csr_west_0"
ROOT = ("spare_south_1_2", "clk")
RENAMED = ("u_csr.u_revision.g_bit\\[5\\].g_zero.u_tie", "u_csr.tie_lo_5")
UNITS = ("u_csr.", "u_blob.")


def edge_rows(text):
    rows = []
    for line in re.findall(r"^ROW .*;$", text, re.M):
        words = line.split()
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        rows.append((x, y, x + count * step, line))
    return sorted({min(rows, key=lambda row: row[0])[3], min(rows, key=lambda row: row[1])[3],
                   max(rows, key=lambda row: row[1])[3], max(rows, key=lambda row: row[2])[3]})


def moved(component, dx, dy):
    return re.sub(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                  lambda found: f"+ {found.group(1)} ( {int(found.group(2)) + dx} {int(found.group(3)) + dy} )", component)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final pqi DEF")
    parser.add_argument("--out", required=True, help="doctored DEF to write")
    arguments = parser.parse_args()

    with open(arguments.def_file) as layout:
        text = layout.read()
    header = re.search(r"\A(.*?^DIEAREA .*?;\n)", text, re.M | re.S)
    if not header:
        raise SystemExit("no DIEAREA")
    components = section(text, "COMPONENTS")
    nets = section(text, "NETS")

    # Spare cells with the buffers on their clock and scan-enable paths
    design = read_def(arguments.def_file)
    scan = ScanChains(design, read_lef(platform_lefs([]))[0])
    spares = {name for name in design.components if name.startswith("spare_")}
    for name in (MOVED, MISSING, UNTIED[0], DRIVING[0]):
        if name not in spares:
            raise SystemExit(f"{name} is not in the DEF")
    cells = set(spares)
    kept_nets = set()
    for name in spares:
        for pin in ("L", "D", "A", "B", "A1", "A2"):
            if (name, pin) in scan.pins_of:
                kept_nets.add(scan.pins_of[(name, pin)])
        for pin in ("CLK", "SE"):
            if (name, pin) in scan.pins_of:
                path_cells, path_nets = scan.clock_path(scan.pins_of[(name, pin)])[1:]
                cells.update(path_cells)
                kept_nets.update(path_nets)
    # Three cells of each unit nearest its median place stand for the unit
    for unit in UNITS:
        placed = [(name, location) for name, (master, status, location) in sorted(design.components.items())
                  if name.startswith(unit) and status == "PLACED"]
        middle = [sorted(location[axis] for name, location in placed)[len(placed) // 2] for axis in (0, 1)]
        placed.sort(key=lambda entry: abs(entry[1][0] - middle[0]) + abs(entry[1][1] - middle[1]))
        cells.update(name for name, location in placed[:3])
    cells.discard(MISSING)

    # The revision's tie cells with their nets and loads
    for name in design.components:
        if REVISION_TIE.match(name):
            for pin in ("L", "H"):
                if (name, pin) in scan.pins_of:
                    net = scan.pins_of[(name, pin)]
                    kept_nets.add(net)
                    cells.update(instance for instance, pin in design.nets[net] if instance != "PIN")
    if RENAMED[0] not in cells:
        raise SystemExit(f"{RENAMED[0]} is not in the DEF")

    # Two clock pins taken off their leaves: one onto the first gated leaf,
    # one onto the port's net
    gated = next((net for net in sorted(design.nets) if (driver := scan.driver(net))
                  and scan.master_of(driver[0]).name.startswith("ICG") and scan.clock_root(net) == "clk"), None)
    if gated is None or scan.pins_of.get((ROOT[0], "CLK")) == ROOT[1]:
        raise SystemExit("no gated leaf, or the clock tree is not built")
    path_cells, path_nets = scan.clock_path(gated)[1:]
    cells.update(path_cells)
    kept_nets.update(path_nets + [ROOT[1]])
    moves = {(GATED, "CLK"): gated, (ROOT[0], "CLK"): ROOT[1]}

    core_x = int(design.die[2] * design.units)
    kept_components = []
    for component in components:
        name = component.split()[1]
        if component.split()[2].startswith("fakeram7_"):
            kept_components.append(component)
        elif name in cells:
            if name == MOVED:
                component = moved(component, 54, 0)
            elif name.startswith("u_csr."):
                component = re.sub(r"\+ PLACED \( -?\d+ -?\d+ \)", "+ PLACED ( 30024 600210 )", component)
            kept_components.append(component.replace(f"- {RENAMED[0]} ", f"- {RENAMED[1]} "))
    template = next(component for component in components if component.split()[1] == UNTIED[0])
    row_y = int(re.search(r"\( -?\d+ (-?\d+) \)", template).group(1))
    kept_components.append(f"- {ROGUE} INVx1_ASAP7_75t_L + FIXED ( {core_x - 10044} {row_y} ) N ;")

    kept = []
    for net in nets:
        words = net.split()
        if words[1] not in kept_nets:
            continue
        result = ["-", words[1]]
        index = 2
        while words[index] == "(":
            instance, pin = words[index + 1], words[index + 2]
            if (instance == "PIN" or instance in cells) and (instance, pin) != UNTIED \
                    and moves.get((instance, pin), words[1]) == words[1]:
                result += ["(", RENAMED[1] if instance == RENAMED[0] else instance, pin, ")"]
            index += 4
        result += [word for (instance, pin), net in moves.items() if net == words[1] for word in ("(", instance, pin, ")")]
        use = words[words.index("USE"):words.index("USE") + 2] if "USE" in words[index:] else []
        kept.append(" ".join(result + (["+"] + use if use else []) + [";"]))
    kept.append(f"- spare_stray ( {DRIVING[0]} {DRIVING[1]} ) ( {ROGUE} A ) + USE SIGNAL ;")

    command = " ".join(shlex.quote(word) for word in ["python3", "tests/floorplan/make_spares_bad.py"] + sys.argv[1:])
    # the source's own comment lines name the tool that wrote it
    kept_header = "\n".join(line for line in header.group(1).splitlines() if not line.startswith("#"))
    lines = [f"# Generated by {command}", DOCTORED.rstrip("\n"), kept_header]
    lines += edge_rows(text)
    for name, entries in (("COMPONENTS", kept_components), ("BLOCKAGES", section(text, "BLOCKAGES")),
                          ("PINS", section(text, "PINS")), ("NETS", kept)):
        lines.append(f"{name} {len(entries)} ;")
        lines += [f"    {entry}" for entry in entries]
        lines.append(f"END {name}")
    lines += ["END DESIGN"]
    with open(arguments.out, "w") as layout:
        layout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
