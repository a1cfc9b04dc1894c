#!/usr/bin/env python3
"""Port timing of the block's Liberty model against the port budgets.

The budgets count from the mean clock arrival at the block's registers,
while the model's arcs count from the clock pin. The mean arrival is taken
from the block itself at the same corner (late for inputs, early for
outputs) and added to each input's setup and taken off each clock-to-output.
Inputs are driven by the cell that the constraints name.
"""

import argparse
import csv
import sys

from views_constraints import ConstraintError, Constraints
from views_liberty import LibertyError, Model

COLUMNS = ["port", "direction", "budget_clock", "budget_ps", "arc_from", "driver_ps", "arc_ps",
           "insertion_ps", "input_budget_ps", "uncertainty_ps", "period_ps", "margin_ps", "note"]
MARGIN = COLUMNS.index("margin_ps")


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def worst(arc, names, **point):
    values = [arc["tables"][name].at(**point) for name in names if name in arc["tables"]]
    if not values:
        raise LibertyError(f"arc {arc['related']} -> {arc['pin']} has none of {names}")
    return max(values)


class Drivers:
    def __init__(self, paths):
        self.paths = paths
        self.cells = {}

    def find(self, name):
        if name not in self.cells:
            for path in self.paths:
                try:
                    self.cells[name] = Model(path, name)
                    break
                except LibertyError as error:
                    if "0 cells named" not in str(error):
                        raise
            else:
                raise LibertyError(f"no library holds the driving cell {name}")
        return self.cells[name]

    def drive(self, name, pin, transition, load):
        arcs = [arc for arc in self.find(name).arcs if arc["pin"] == pin and arc["type"] == "combinational"]
        if not arcs:
            raise LibertyError(f"driving cell {name} has no arc to {pin}")
        point = {"input_net_transition": transition, "total_output_net_capacitance": load}
        delay = max(worst(arc, ["cell_rise", "cell_fall"], **point) for arc in arcs)
        slew = max(worst(arc, ["rise_transition", "fall_transition"], **point) for arc in arcs)
        return delay, slew


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="the block's timing model")
    parser.add_argument("--sdc", required=True, help="the block's written SDC, which holds the budgets")
    parser.add_argument("--block", required=True, help="port slacks and macro marks of the block, port delays at 0")
    parser.add_argument("--clocks", required=True, help="clock arrival at the block's registers")
    parser.add_argument("--top", required=True, help="port slacks of a top around the model, port delays at 0")
    parser.add_argument("--signoff", required=True, help="port slacks of the block under its own SDC")
    parser.add_argument("--cells", nargs="+", required=True, help="Liberty that holds the driving cells")
    parser.add_argument("--table", required=True, help="table to write")
    parser.add_argument("--label", required=True)
    options = parser.parse_args()

    try:
        model = Model(options.liberty)
        constraints = Constraints(options.sdc)
        block = {row["port"]: row for row in read_table(options.block)}
        top = {row["port"]: row for row in read_table(options.top)}
        signoff = {row["port"]: row for row in read_table(options.signoff)}
        arrival = {row["clock"]: row for row in read_table(options.clocks)}
    except (LibertyError, ConstraintError, OSError, KeyError) as error:
        print(f"FAIL {options.label}: {error}")
        return 1
    if model.time_unit != "1ps" or [unit.lower() for unit in model.load_unit] != ["1", "ff"]:
        print(f"FAIL {options.label}: the model is in {model.time_unit} and {model.load_unit}, not ps and fF")
        return 1
    drivers = Drivers(options.cells)

    rows = []
    faults = []
    try:
        for clock in constraints.clocks:
            if clock not in arrival:
                raise LibertyError(f"no register arrival for {clock} in {options.clocks}")
        feeds = {}
        for arc in model.arcs:
            if arc["type"] == "combinational" and not arc["early"]:
                feeds.setdefault(arc["related"], []).append(arc)
        for port in sorted(model.pins):
            direction = model.direction(port)
            if constraints.clock_of_port(port):
                continue
            budget = constraints.delays.get(port)
            if port not in block or port not in top:
                faults.append(f"{port} is not in the reports of the block and the top")
                continue
            estimate = block[port]["macro"] == "yes"
            kind = "setup_rising" if direction == "input" else "rising_edge"
            arcs = model.arcs_of(port, kind, early=False)
            if direction == "output":
                arcs += model.arcs_of(port, "combinational", early=False)
            blank = [""] * 7
            if budget is None or "max" not in budget:
                if arcs:
                    rows.append([port, direction, "", "", *blank, "no budget", ""])
                continue
            if not arcs:
                # A port that the model leaves out must be untimed in the block too
                if block[port]["setup_ps"] != "none":
                    faults.append(f"{port} has no arc in the model, but a timed path in the block")
                rows.append([port, direction, budget["clock"], f"{budget['max']:.0f}", *blank, "no path", ""])
                continue

            capacitance = float(model.pins[port].attributes.get("capacitance", 0))
            load = constraints.loads.get(port, 0.0) + capacitance
            unbudgeted = float("inf")
            for arc in arcs:
                source = arc["related"]
                driver, slew, tree, upstream = 0.0, 0.0, 0.0, 0.0
                if arc["type"] == "combinational":
                    # Straight through the block, from an input's budget to
                    # this output's
                    given = constraints.delays.get(source)
                    if given is None or "max" not in given:
                        rows.append([port, direction, budget["clock"], f"{budget['max']:.0f}", source,
                                     *[""] * 6, "no input budget", ""])
                        continue
                    if source in constraints.drivers:
                        driver, slew = drivers.drive(*constraints.drivers[source],
                                                     constraints.loads.get(source, 0.0)
                                                     + float(model.pins[source].attributes.get("capacitance", 0)))
                    point = {"input_net_transition": slew, "total_output_net_capacitance": load}
                    value = worst(arc, ["cell_rise", "cell_fall"], **point) * constraints.derate["late"]
                    bare = worst(arc, ["cell_rise", "cell_fall"], input_net_transition=0.0,
                                 total_output_net_capacitance=load) * constraints.derate["late"]
                    # Both budgets count from the registers' mean arrival, late
                    # for the input and early for the output, as the block's
                    # own constraints count them
                    upstream = given["max"]
                    tree = (float(arrival[given["clock"]]["mean_late_ps"])
                            - float(arrival[budget["clock"]]["mean_early_ps"]))
                    period = constraints.separation(given["clock"], budget["clock"])
                    capture = budget["clock"]
                else:
                    related = constraints.clock_of_port(source)
                    if related is None:
                        raise LibertyError(f"{port} is timed against {source}, which is no clock")
                    if direction == "input":
                        if port in constraints.drivers:
                            driver, slew = drivers.drive(*constraints.drivers[port], load)
                        value = worst(arc, ["rise_constraint", "fall_constraint"],
                                      related_pin_transition=0.0, constrained_pin_transition=slew)
                        bare = worst(arc, ["rise_constraint", "fall_constraint"],
                                     related_pin_transition=0.0, constrained_pin_transition=0.0)
                        tree = float(arrival[budget["clock"]]["mean_late_ps"])
                        period = constraints.separation(budget["clock"], related)
                        capture = related
                    else:
                        # The model's delays are underated: the chip's derate
                        # applies to them as to any cell
                        bare = worst(arc, ["cell_rise", "cell_fall"], input_net_transition=0.0,
                                     total_output_net_capacitance=load) * constraints.derate["late"]
                        value = bare
                        tree = -float(arrival[budget["clock"]]["mean_early_ps"])
                        period = constraints.separation(related, budget["clock"])
                        capture = budget["clock"]
                launch = given["clock"] if arc["type"] == "combinational" else \
                    budget["clock"] if direction == "input" else related
                uncertainty = constraints.setup_uncertainty(launch, capture)
                margin = period - uncertainty - (budget["max"] + upstream + driver + value + tree)
                unbudgeted = min(unbudgeted, period - uncertainty - bare)
                rows.append([port, direction, budget["clock"], f"{budget['max']:.0f}", source,
                             f"{driver:.1f}", f"{value:.1f}", f"{tree:+.1f}", f"{upstream:.0f}", f"{uncertainty:.0f}",
                             f"{period:.0f}", f"{margin:.1f}", "estimate" if estimate else ""])
                if margin < 0:
                    what = {"input": "setup", "output": "clock to output"}[direction]
                    if arc["type"] == "combinational":
                        what = f"input budget {upstream:.0f} + path from {source}"
                    faults.append(f"{port} does not fit: budget {budget['max']:.0f} + driver {driver:.1f} + "
                                  f"{what} {value:.1f} {tree:+.1f} insertion + {uncertainty:.0f} uncertainty "
                                  f"> {period:.0f} ps ({source})")

            # An input that feeds outputs straight through has those paths
            # too in its slack
            if direction == "input":
                for arc in feeds.get(port, []):
                    target = constraints.delays.get(arc["pin"])
                    if target is None or "max" not in target:
                        continue
                    target_load = constraints.loads.get(arc["pin"], 0.0) \
                        + float(model.pins[arc["pin"]].attributes.get("capacitance", 0))
                    delay = worst(arc, ["cell_rise", "cell_fall"], input_net_transition=0.0,
                                  total_output_net_capacitance=target_load) * constraints.derate["late"]
                    unbudgeted = min(unbudgeted, constraints.separation(budget["clock"], target["clock"])
                                     - constraints.setup_uncertainty(budget["clock"], target["clock"]) - delay)

            # The timer, reading the same model with every port delay at 0,
            # must find the same worst arc
            timer = top[port]["setup_ps"]
            if timer == "none" or abs(float(timer) - unbudgeted) > 1.0:
                faults.append(f"{port}: this reading of the model gives {unbudgeted:.1f} ps of slack "
                              f"with no budget, the timer {timer}")
    except LibertyError as error:
        print(f"FAIL {options.label}: {error}")
        return 1

    with open(options.table, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    unchecked = ("no budget", "no path", "no input budget")
    timed = [row for row in rows if row[MARGIN] not in unchecked]
    if not timed:
        print(f"FAIL {options.label}: no port could be checked")
        return 1
    print(f"{options.label}: {len(timed)} arcs on {len({row[0] for row in timed})} ports; mean register arrival "
          + ", ".join(f"{name} {float(row['mean_late_ps']):.1f} late, {float(row['mean_early_ps']):.1f} early"
                      for name, row in arrival.items()) + " ps")
    groups = {}
    for row in timed:
        key = (row[0].split("_")[0], row[1], row[4])
        if key not in groups or float(row[MARGIN]) < float(groups[key][MARGIN]):
            groups[key] = row
    print(f"  {'tightest port':<16} {'dir':<6} {'budget':>13} {'arc from':<10} {'driver':>6} {'arc':>7} "
          f"{'insertion':>9} {'input':>5} {'unc':>4} {'period':>6} {'margin':>7} {'own SDC':>7}")
    for key in sorted(groups):
        row = groups[key]
        own = signoff.get(row[0], {}).get("setup_ps", "?")
        print(f"  {row[0]:<16} {row[1]:<6} {row[3] + ' ' + row[2]:>13} {row[4]:<10} {row[5]:>6} {row[6]:>7} "
              f"{row[7]:>9} {row[8]:>5} {row[9]:>4} {row[10]:>6} {row[11]:>7} {own:>7} {row[12]}")
    estimates = sorted({row[0] for row in timed if row[12]})
    print(f"  {len(estimates)} ports have a path that starts or ends at a macro, so their figures are estimates"
          + (f": {' '.join(estimates)}" if estimates else ""))
    untimed = [f"{row[0]} ({row[MARGIN]}{' from ' + row[4] if row[4] else ''})" for row in rows if row[MARGIN] in unchecked]
    if untimed:
        print(f"  not checked: {' '.join(untimed)}")
    # A port's own slack is its worst path, and an input that feeds an
    # output straight through has that path on the output's row
    tightest = {}
    for row in timed:
        tightest[row[0]] = min(tightest.get(row[0], float("inf")), float(row[MARGIN]))
    through = {row[4] for row in timed if row[4] in model.pins and not constraints.clock_of_port(row[4])}
    differences = [float(signoff[port]["setup_ps"]) - margin for port, margin in tightest.items()
                   if port not in through and signoff.get(port, {}).get("setup_ps", "none") != "none"]
    if differences:
        print(f"  the block under its own SDC has {min(differences):+.1f} to {max(differences):+.1f} ps "
              f"against these margins")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"FAIL {options.label}: {len(faults)} faults")
        return 1
    print(f"PASS {options.label}: every port fits, tightest margin {min(float(row[MARGIN]) for row in timed):.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
