#!/usr/bin/env python3
"""Report of an ECO layout against its start, which fails on routing violations or a negative slack."""

import argparse
import collections
import csv
import json
import pathlib
import re
import sys

SESSIONS = ("func_SS", "func_FF", "shift_SS", "shift_FF")
STEPS = {
    "all": ("1_edit", "2_route", "3_repair_func", "4_repair_shift", "5_fill"),
    "metal": ("1_edit", "2_route", "3_hold_func", "4_hold_shift"),
}


def names(path):
    return {line.strip() for line in path.read_text().splitlines() if line.strip()}


def timing(folder, session):
    path = folder / f"timing_{session}.tsv"
    header, values = path.read_text().splitlines()[:2]
    row = dict(zip(header.split("\t"), values.split("\t")))
    return {key: float(row[key]) for key in ("setup_ps", "hold_ps", "setup_tns_ps", "hold_tns_ps")}


def count(path, pattern):
    match = re.search(pattern, path.read_text(), re.M)
    if not match:
        raise ValueError(f"{path}: no line '{pattern}'")
    return int(match.group(1))


def empty_list(path):
    """True where the edit records hold no more than the outline and the mode."""
    kinds = [line.split("\t")[0] for line in path.read_text().splitlines() if line.strip()]
    if kinds[:2] != ["outline", "mode"]:
        raise ValueError(f"{path}: the records do not start with the outline and the mode")
    return len(kinds) == 2


def used_spares(folder, stems):
    rows = []
    for stem in stems:
        with open(folder / f"{stem}_spares.csv") as handle:
            for row in csv.DictReader(handle):
                if set(row) != {"spare", "cluster", "master", "patch_cell"}:
                    raise ValueError(f"{folder / stem}_spares.csv: columns {sorted(row)}")
                rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--mode", choices=tuple(STEPS), default="all", help="all-layer or metal-only ECO")
    parser.add_argument("--compare", required=True, type=pathlib.Path, help="eco_compare.py's result for the final DEF")
    parser.add_argument("--eco", required=True, type=pathlib.Path, help="folder of the ECO's steps")
    parser.add_argument("--edits", type=pathlib.Path, help="edit records, by default edits.tsv of --eco")
    parser.add_argument("--timing", required=True, type=pathlib.Path, help="folder of the ECO's timing sessions")
    parser.add_argument("--start-timing", required=True, type=pathlib.Path, help="folder of the start's timing sessions")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    steps = STEPS[args.mode]
    failures = []
    lines = [f"ECO of {args.outline}" + (", metal only" if args.mode == "metal" else ""), ""]
    try:
        result = json.loads(args.compare.read_text())
        empty = empty_list(args.edits or args.eco / "edits.tsv")
        edit_cells = names(args.eco / "1_edit_cells.txt")
        edit_nets = names(args.eco / "1_edit_nets.txt")
        route_violations = count(args.eco / "2_route.log", r"^eco route: (\d+) violations left")
        if args.mode == "metal":
            spares = used_spares(args.eco, ("1_edit", "3_hold_func", "4_hold_shift"))
            final_cells = set()
            final_violations = count(args.eco / "4_hold_shift.log", r"^eco hold shift: (\d+) violations")
            repairs = [line for stem in ("3_hold_func", "4_hold_shift")
                       for line in (args.eco / f"{stem}.rpt").read_text().splitlines()]
        else:
            spares = []
            final_cells = names(args.eco / "4_repair_shift_cells.txt")
            final_violations = count(args.eco / "5_fill.log", r"^eco fill: (\d+) violations")
            repairs = [line for stem in ("3_repair_func", "4_repair_shift")
                       for line in (args.eco / f"{stem}.rpt").read_text().splitlines()]
        eco_timing = {session: timing(args.timing, session) for session in SESSIONS}
        start_timing = {session: timing(args.start_timing, session) for session in SESSIONS}
        edit_report = (args.eco / "1_edit.rpt").read_text().splitlines()
        walls = [(stem, count(args.eco / f"{stem}.log", r"^wall (\d+) s$")) for stem in steps]
        walls += [(stem, count(args.timing / log, r"^wall (\d+) s$"))
                  for stem, log in (("final report", "flow.log"), ("GDS", "gds.log"))]
    except (OSError, ValueError, KeyError) as error:
        lines.append(f"FAIL the report cannot be made: {error}")
        args.out.write_text("\n".join(lines) + "\n")
        print(lines[-1])
        return 1

    # Moved and resized start cells are sign-off's to judge ([frozen]), so
    # they are counted here and not judged
    cells = result["cells"]
    added = {name for name, master in cells["added"]}
    unlisted = sorted(added - final_cells) if args.mode == "all" else []
    rerouted = set(result["nets"]["rerouted"])
    lines += [
        "Cells",
        f"  added      {len(added)}" + (f" ({len(added & edit_cells)} of the edit list, "
                                        f"{len(added - edit_cells)} by repair)" if args.mode == "all" else ""),
        f"  removed    {len(cells['removed'])}" + (f" ({', '.join(name for name, master in cells['removed'])})" if cells["removed"] else ""),
        f"  resized    {len(cells['resized'])}",
        f"  moved      {len(cells['moved'])}",
        f"  fill       {result['fill']['removed']} removed, {result['fill']['added']} added",
        "",
    ]
    if args.mode == "metal":
        by_master = collections.Counter(row["master"] for row in spares)
        by_cluster = collections.Counter(row["cluster"] for row in spares)
        holds = sum(1 for row in spares if row["patch_cell"].startswith("hold:"))
        lines += [
            f"Spares used: {len(spares)} ({len(spares) - holds} for the edit list, {holds} hold "
            + ("buffer)" if holds == 1 else "buffers)"),
            "  by master  " + (", ".join(f"{master} {number}" for master, number in sorted(by_master.items()))
                               or "none"),
            "  by cluster " + (", ".join(f"{cluster} {number}" for cluster, number in sorted(by_cluster.items()))
                               or "none"),
            "",
        ]
    lines += [
        "Nets",
        f"  rerouted   {len(rerouted) + len(result['nets']['added']) + len(result['nets']['removed'])} in all, "
        "new and removed ones counted",
        f"  changed    {len(rerouted)} start nets ({len(rerouted & edit_nets)} with other pins, "
        f"{len(rerouted - edit_nets)} moved by the router)",
        f"  added      {len(result['nets']['added'])}",
        f"  removed    {len(result['nets']['removed'])}",
        "",
        f"Router violations: {route_violations} after the ECO's detailed route, {final_violations} in the final check",
        "",
    ]
    if args.mode == "all":
        chain_table = [line for line in edit_report if re.match(r"^\s+\d+\s+\d+\s+\d+$", line)]
        grown = [line.split() for line in chain_table if line.split()[1] != line.split()[2]]
        lines.append("Scan chains changed (chain, flops before, after): "
                     + ", ".join(f"{index} {before}->{after}" for index, before, after in grown))
        lines += [line.strip() for line in edit_report if line.strip().startswith("clock gate ")]
        lines.append("")
    lines.append("Repair")
    lines += [f"  {line}" for line in repairs]
    lines.append("")
    lines.append("Wall time (s): " + ", ".join(f"{stem} {wall}" for stem, wall in walls)
                 + f", {sum(wall for stem, wall in walls)} in all")
    lines.append("")
    lines.append("Timing on the router's extraction (ps)")
    lines.append(f"  {'mode':6} {'corner':6} {'setup':>9} {'start':>9} {'hold':>9} {'start':>9}")
    for session in SESSIONS:
        mode, corner = session.split("_")
        now, then = eco_timing[session], start_timing[session]
        lines.append(f"  {mode:6} {corner:6} {now['setup_ps']:9.1f} {then['setup_ps']:9.1f} "
                     f"{now['hold_ps']:9.1f} {then['hold_ps']:9.1f}")
        if now["setup_ps"] < 0 or now["hold_ps"] < 0:
            failures.append(f"{mode} {corner} misses timing")
    lines.append("")

    # An empty edit list must leave the start as it was, repair included
    if empty:
        changes = [f"{len(value)} cells {kind}" for kind, value in cells.items() if value]
        changes += [f"{value} fill cells {kind}" for kind, value in result["fill"].items() if value]
        changes += [f"{len(value)} nets {kind}" for kind, value in result["nets"].items() if value]
        if spares:
            changes.append(f"{len(spares)} spares used")
        lines.insert(2, "Edit list: empty, so the layout must stay as the start")
        lines.insert(3, "")
        if changes:
            failures.append("the edit list is empty, but the layout changed: " + ", ".join(changes))
    if unlisted:
        failures.append(f"{len(unlisted)} new cells came from no step, such as {unlisted[0]}")
    if final_violations:
        failures.append(f"{final_violations} router violations")
    verdict = "PASS" if not failures else "FAIL: " + "; ".join(failures)
    lines.append(f"ECO {args.outline}: {verdict}")
    args.out.write_text("\n".join(lines) + "\n")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
