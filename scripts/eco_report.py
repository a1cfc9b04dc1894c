#!/usr/bin/env python3
"""Report of an ECO layout against its start, which fails on routing violations or a negative slack."""

import argparse
import json
import pathlib
import re
import sys

SESSIONS = ("func_SS", "func_FF", "shift_SS", "shift_FF")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--compare", required=True, type=pathlib.Path, help="eco_compare.py's result for the final DEF")
    parser.add_argument("--eco", required=True, type=pathlib.Path, help="folder of the ECO's steps")
    parser.add_argument("--timing", required=True, type=pathlib.Path, help="folder of the ECO's timing sessions")
    parser.add_argument("--start-timing", required=True, type=pathlib.Path, help="folder of the start's timing sessions")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    failures = []
    lines = [f"ECO of {args.outline}", ""]
    try:
        result = json.loads(args.compare.read_text())
        edit_cells = names(args.eco / "1_edit_cells.txt")
        final_cells = names(args.eco / "4_repair_shift_cells.txt")
        edit_nets = names(args.eco / "1_edit_nets.txt")
        route_violations = count(args.eco / "2_route.log", r"^eco route: (\d+) violations left")
        final_violations = count(args.eco / "5_fill.log", r"^eco fill: (\d+) violations")
        eco_timing = {session: timing(args.timing, session) for session in SESSIONS}
        start_timing = {session: timing(args.start_timing, session) for session in SESSIONS}
        repairs = [line for stem in ("3_repair_func", "4_repair_shift")
                   for line in (args.eco / f"{stem}.rpt").read_text().splitlines()]
        edit_report = (args.eco / "1_edit.rpt").read_text().splitlines()
        steps = [(stem, args.eco / f"{stem}.log") for stem in ("1_edit", "2_route", "3_repair_func", "4_repair_shift", "5_fill")]
        steps += [("final report", args.timing / "flow.log"), ("GDS", args.timing / "gds.log")]
        walls = [(stem, count(path, r"^wall (\d+) s$")) for stem, path in steps]
    except (OSError, ValueError, KeyError) as error:
        lines.append(f"FAIL the report cannot be made: {error}")
        args.out.write_text("\n".join(lines) + "\n")
        print(lines[-1])
        return 1

    # Moved and resized start cells are sign-off's to judge ([frozen]), so
    # they are counted here and not judged
    cells = result["cells"]
    added = {name for name, master in cells["added"]}
    unlisted = sorted(added - final_cells)
    rerouted = set(result["nets"]["rerouted"])

    lines += [
        "Cells",
        f"  added      {len(added)} ({len(added & edit_cells)} of the edit list, "
        f"{len(added - edit_cells)} by repair)",
        f"  removed    {len(cells['removed'])}" + (f" ({', '.join(name for name, master in cells['removed'])})" if cells["removed"] else ""),
        f"  resized    {len(cells['resized'])}",
        f"  moved      {len(cells['moved'])}",
        f"  fill       {result['fill']['removed']} removed, {result['fill']['added']} added",
        "",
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
