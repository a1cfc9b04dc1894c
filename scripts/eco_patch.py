#!/usr/bin/env python3
"""Edit list of a functional ECO: the new synthesis's changed cones placed into a routed netlist, or, in
metal mode, the difference at each changed point mapped onto spare cells."""

import argparse
import collections
import csv
import gzip
import json
import os
import random
import subprocess
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF[HL]QN|SDF[HL])x\d+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\d+\w*_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_\w+$")
MACRO = re.compile(r"^fakeram7_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
WORDS = 16

# A kept net's driver is compared under this name of its own, and its loads
# read the net as a source
DRIVE = "$drive"


class PatchError(Exception):
    pass


# Liberty functions

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    pin = None
                    functions.setdefault(cell, {"outputs": {}, "inputs": set(), "driven": set()})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell and pin:
                    if found.group(1) == "input":
                        functions[cell]["inputs"].add(pin)
                    else:
                        functions[cell]["driven"].add(pin)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions[cell]["outputs"][pin] = found.group(1)
    return functions


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            value = expression()
            if take() != ")":
                raise PatchError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            value = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            value = ("pin", token)
        else:
            raise PatchError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def term():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, primary())
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = ("xor", value, term())
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, xor_term())
        return value

    tree = expression()
    if position != len(tokens):
        raise PatchError(f"trailing tokens in function {text!r}")
    return tree


def evaluate(tree, pins, mask):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], pins, mask) & mask
    left = evaluate(tree[1], pins, mask)
    right = evaluate(tree[2], pins, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Verilog netlists as written by synthesis and the layout tool

def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.assigns = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:]
        for statement in self.statements(body):
            self.read(statement)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.kept = set()

    @staticmethod
    def statements(body):
        statement = []
        escaped = False
        for token in re.finditer(r"\\\S+\s|[^;\\]+|;|\\", body):
            piece = token.group(0)
            if piece == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(piece)
        if "".join(statement).strip() not in ("", "endmodule"):
            raise PatchError("netlist ends inside a statement")

    def read(self, statement):
        if not statement or statement == "endmodule":
            return
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "wire", "inout"):
            found = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            names = [clean(n) for n in re.findall(r"\\\S+\s|[^,\s]+", found.group(5))]
            if keyword == "wire":
                return
            bits = [""]
            if found.group(2):
                high, low = int(found.group(3)), int(found.group(4))
                step = -1 if high >= low else 1
                bits = [f"[{i}]" for i in range(high, low + step, step)]
            for name in names:
                target = self.inputs if keyword == "input" else self.outputs
                target.extend(name + bit for bit in bits)
            return
        if keyword == "assign":
            found = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            self.assigns[clean(found.group(1))] = clean(found.group(2))
            return
        if keyword == "endmodule":
            return
        found = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise PatchError(f"cannot read statement: {statement[:120]}")
        master, name, connections = found.group(1), clean(found.group(2)), found.group(3)
        pins = {}
        for pin, value in self.connections(connections):
            value = value.strip()
            if value.startswith("{"):
                items = [clean(item) for item in re.findall(r"\\\S+\s|[^,{}\s]+", value)]
                for index, item in enumerate(items):
                    pins[f"{pin}[{len(items) - 1 - index}]"] = item
            elif value:
                pins[pin] = clean(value + " ")
        self.cells[name] = (master, pins)

    @staticmethod
    def connections(text):
        position = 0
        while True:
            start = text.find(".", position)
            if start < 0:
                return
            found = re.compile(r"\.(\w+)\s*\(").match(text, start)
            if not found:
                position = start + 1
                continue
            depth = 1
            index = found.end()
            while depth:
                if text[index] == "\\":
                    index = text.index(" ", index) if " " in text[index:] else len(text) - 1
                elif text[index] == "(":
                    depth += 1
                elif text[index] == ")":
                    depth -= 1
                index += 1
            yield found.group(1), text[found.end():index - 1]
            position = index

    def link(self, functions, kept=()):
        self.kept = set(kept)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            library = functions.get(master)
            if library is None:
                raise PatchError(f"no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in library["inputs"] or (MACRO.match(master) and base != "rd_out"):
                    self.loads[net].append((name, pin))
                elif base in library["driven"] or base in library["outputs"] or base == "rd_out":
                    if net in self.kept:
                        net += DRIVE
                    if net in self.driver:
                        raise PatchError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif base.startswith(("VDD", "VSS")):
                    continue
                else:
                    raise PatchError(f"{master}/{pin} has no direction")
        for target, source in self.assigns.items():
            self.loads[source].append(("assign", target))
            self.driver[target] = ("assign", source)
        for port in self.outputs:
            self.loads[port].append(("port", port))

    def output_net(self, net):
        return net + DRIVE if net in self.kept else net


def kept_ties(layout, new):
    """Nets that a tie cell drives in both netlists under one name, such as the revision's bits."""
    def tied(netlist, net):
        driver = netlist.driver.get(net)
        return driver is not None and driver[0] not in ("port", "assign") and TIE.match(netlist.cells[driver[0]][0])
    return {net for net in layout.driver if tied(layout, net) and tied(new, net)}


def kind_of(master):
    if SEQUENTIAL.match(master):
        return "register"
    if CLOCK_GATE.match(master):
        return "gate"
    if MACRO.match(master):
        return "macro"
    if PHYSICAL.match(master):
        return "physical"
    return "logic"


# Signatures: every register, macro output and input port takes the same
# random words in both netlists, and each root is compared by its value.

class Signatures:
    def __init__(self, netlist, functions, seed_values):
        self.netlist = netlist
        self.functions = functions
        self.values = {}
        self.seed_values = seed_values
        self.mask = (1 << (64 * WORDS)) - 1
        self.compiled = {}

    def source(self, key):
        if key not in self.seed_values:
            self.seed_values[key] = random.Random(key).getrandbits(64 * WORDS)
        return self.seed_values[key]

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = self.mask
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = self.source("undriven:" + current)
                stack.pop()
                continue
            cell, pin = driver
            if cell == "port":
                self.values[current] = self.source("port:" + pin)
                stack.pop()
                continue
            if cell == "assign":
                if pin in self.values:
                    self.values[current] = self.values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            master, pins = self.netlist.cells[cell]
            kind = kind_of(master)
            if kind == "register":
                self.values[current] = ~self.source("register:" + cell) & self.mask
                stack.pop()
                continue
            if kind in ("macro", "gate"):
                self.values[current] = self.source(f"{kind}:{cell}/{pin}")
                stack.pop()
                continue
            function = self.functions[master]["outputs"][pin]
            tree = self.compiled.setdefault(function, compile_function(function))
            needed = [pins[name] for name in self.tree_pins(tree) if pins.get(name) not in self.values]
            missing = [name for name in self.tree_pins(tree) if name not in pins]
            if missing:
                raise PatchError(f"{cell} ({master}) leaves {missing} open")
            if needed:
                stack.extend(needed)
                continue
            self.values[current] = evaluate(tree, {name: self.values[pins[name]] for name in self.tree_pins(tree)},
                                            self.mask)
            stack.pop()
        return self.values[net]

    @staticmethod
    def tree_pins(tree):
        if tree[0] == "pin":
            return [tree[1]]
        if tree[0] == "const":
            return []
        return [name for branch in tree[1:] for name in Signatures.tree_pins(branch)]


def roots(netlist):
    """Points that the change can alter: register data, clock-gate enables, macro inputs, outputs."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        kind = kind_of(master)
        if kind == "register":
            points[f"{name}/D"] = pins["D"]
        elif kind == "gate":
            for pin in ("ENA", "SE"):
                points[f"{name}/{pin}"] = pins[pin]
        elif kind == "macro":
            for pin, net in pins.items():
                if netlist.driver.get(net, (None, None))[0] != name:
                    points[f"{name}/{pin}"] = net
    for port in netlist.outputs:
        points[f"port:{port}"] = port
    for net in sorted(netlist.kept):
        points[f"tie:{net}"] = net + DRIVE
    return points


# Combinational comparison: both netlists are written as BLIF with every
# register, gate output, macro output and input port as a primary input of
# the same name, and every root as an output. ABC's multi-output miter,
# swept by fraig, leaves the outputs that differ (or that it could not
# prove equal) non-constant.

class Blif:
    def __init__(self, functions):
        self.functions = functions
        self.sources = {}
        self.tables = {}

    def source(self, key):
        return self.sources.setdefault(key, f"s{len(self.sources)}")

    def table(self, function, pins):
        key = (function, tuple(pins))
        if key not in self.tables:
            tree = compile_function(function)
            rows = []
            for value in range(1 << len(pins)):
                bits = {pin: (value >> index) & 1 for index, pin in enumerate(pins)}
                if evaluate(tree, bits, 1):
                    rows.append("".join(str(bits[pin]) for pin in pins))
            self.tables[key] = rows
        return self.tables[key]

    def write(self, netlist, points, path):
        names = {}
        lines = []
        inputs = set()

        def net_name(net):
            if net not in names:
                names[net] = f"n{len(names)}"
            return names[net]

        pending = list(points.values())
        done = set()
        while pending:
            net = pending.pop()
            if net in done:
                continue
            done.add(net)
            out = net_name(net)
            if net in ("1'b0", "1'h0"):
                lines.append(f".names {out}")
                continue
            if net in ("1'b1", "1'h1"):
                lines.append(f".names {out}\n1")
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                key = self.source("undriven:" + net)
                inputs.add(key)
                lines.append(f".names {key} {out}\n1 1")
                continue
            cell, pin = driver
            if cell == "port":
                key = self.source("port:" + pin)
                inputs.add(key)
                lines.append(f".names {key} {out}\n1 1")
                continue
            if cell == "assign":
                lines.append(f".names {net_name(pin)} {out}\n1 1")
                pending.append(pin)
                continue
            master, pins = netlist.cells[cell]
            kind = kind_of(master)
            if kind == "register":
                key = self.source("register:" + cell)
                inputs.add(key)
                lines.append(f".names {key} {out}\n0 1")
                continue
            if kind in ("macro", "gate"):
                key = self.source(f"{kind}:{cell}/{pin}")
                inputs.add(key)
                lines.append(f".names {key} {out}\n1 1")
                continue
            function = self.functions[master]["outputs"][pin]
            used = sorted(set(Signatures.tree_pins(compile_function(function))))
            rows = self.table(function, used)
            header = " ".join([net_name(pins[name]) for name in used] + [out])
            lines.append(f".names {header}" + "".join(f"\n{row} 1" for row in rows))
            pending.extend(pins[name] for name in used)
        return names, lines, inputs

    def save(self, path, names, lines, inputs, points, all_inputs):
        with open(path, "w") as handle:
            handle.write(".model cones\n")
            handle.write(".inputs " + " ".join(sorted(all_inputs)) + "\n")
            handle.write(".outputs " + " ".join(f"o{index:06d}" for index in range(len(points))) + "\n")
            handle.write("\n".join(lines) + "\n")
            for index, net in enumerate(points):
                handle.write(f".names {names[net]} o{index:06d}\n1 1\n")
            handle.write(".end\n")


def differing_points(old, new, old_points, new_points, functions, work):
    common = sorted(point for point in new_points if point in old_points)
    blif = Blif(functions)
    old_names, old_lines, old_inputs = blif.write(old, {p: old_points[p] for p in common}, None)
    new_names, new_lines, new_inputs = blif.write(new, {p: new_points[p] for p in common}, None)
    everything = old_inputs | new_inputs
    blif.save(f"{work}/released.blif", old_names, old_lines, old_inputs, [old_points[p] for p in common], everything)
    blif.save(f"{work}/patched.blif", new_names, new_lines, new_inputs, [new_points[p] for p in common], everything)
    result = subprocess.run(["yosys-abc", "-c", f"miter -m {work}/released.blif {work}/patched.blif; strash; "
                             f"fraig; write_blif {work}/miter.blif"], capture_output=True, text=True, timeout=1800)
    with open(f"{work}/abc.log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(f"{work}/miter.blif"):
        raise PatchError(f"ABC failed, see {work}/abc.log")
    text = open(f"{work}/miter.blif").read()
    outputs = re.search(r"^\.outputs(.*?)(?<!\\)$", text, re.M | re.S).group(1).replace("\\\n", " ").split()
    if len(outputs) != len(common):
        raise PatchError(f"the miter has {len(outputs)} outputs for {len(common)} points")
    constant = set(re.findall(r"^\.names (\S+)\n 0$", text, re.M))
    left = [point for point, output in zip(common, outputs) if output not in constant]
    if not left:
        return left

    # fraig gives up on cones that it cannot prove in a few backtracks, such
    # as a multiplier's that synthesis built anew in another form: 276 such
    # points, most in u_hfilter, on the frame_mark trial. Points whose signatures
    # differ have changed. The rest go to iprove, which proves them all or
    # names one that differs, as a read of one address does that random
    # words rarely hit; that point counts as changed and the rest go again.
    shared = {}
    old_signatures = Signatures(old, functions, shared)
    new_signatures = Signatures(new, functions, shared)
    changed = [point for point in left
               if old_signatures.net(old_points[point]) != new_signatures.net(new_points[point])]
    alike = [point for point in left if point not in changed]
    rounds = 0
    while alike:
        rounds += 1
        blif = Blif(functions)
        old_names, old_lines, old_inputs = blif.write(old, {p: old_points[p] for p in alike}, None)
        new_names, new_lines, new_inputs = blif.write(new, {p: new_points[p] for p in alike}, None)
        everything = old_inputs | new_inputs
        blif.save(f"{work}/released_alike.blif", old_names, old_lines, old_inputs, [old_points[p] for p in alike],
                  everything)
        blif.save(f"{work}/patched_alike.blif", new_names, new_lines, new_inputs, [new_points[p] for p in alike],
                  everything)
        result = subprocess.run(["yosys-abc", "-c", f"miter -m {work}/released_alike.blif {work}/patched_alike.blif; "
                                 "strash; iprove"], capture_output=True, text=True, timeout=3600)
        with open(f"{work}/abc_alike.log", "a") as handle:
            handle.write(result.stdout + result.stderr)
        found = re.search(r"^SATISFIABLE \(output = (\d+)\)", result.stdout, re.M)
        if result.returncode == 0 and re.search(r"^UNSATISFIABLE", result.stdout, re.M):
            print(f"eco patch: {len(alike)} points that fraig left and random words cannot tell apart are proved "
                  f"equal ({rounds} rounds)")
            break
        if result.returncode == 0 and found and int(found.group(1)) < len(alike):
            changed.append(alike.pop(int(found.group(1))))
            continue
        print(f"eco patch: {len(alike)} points that fraig left are not proved, see {work}/abc_alike.log")
        changed += alike
        break
    return sorted(changed)


# Edit list

def scan_twin(master):
    found = re.match(r"^DFF([HL])QN(x\d+)(_ASAP7_75t_\w+)$", master)
    if not found:
        raise PatchError(f"no scan twin for {master}")
    return f"SDF{found.group(1)}{found.group(2)}{found.group(3)}"


def clock_domain(netlist, cell):
    master, pins = netlist.cells[cell]
    net = pins["CLK"]
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            raise PatchError(f"clock of {cell} is undriven")
        if driver[0] == "port":
            return driver[1], driver
        gate_master, gate_pins = netlist.cells[driver[0]]
        if kind_of(gate_master) != "gate":
            raise PatchError(f"clock of {cell} comes from {driver[0]} ({gate_master})")
        net = gate_pins["CLK"]


def build_edits(layout, new, functions, chains, outline, work, mode="all", masters=None, spares=()):
    """The layout's points are compared with the patched synthesis's; the changed
    ones and the added registers get the new cones, cut wherever a net of the
    layout already carries the same function."""
    scan_ports = {port for port in layout.outputs if port.startswith("scan_out")}
    # Spare cells are no part of the design until a change takes them
    layout_points = {point: net for point, net in roots(layout).items()
                     if point[5:] not in scan_ports and point.split("/")[0] not in spares}
    new_points = {point: net for point, net in roots(new).items() if point[5:] not in scan_ports}

    added_registers = sorted(name for name, (master, _) in new.cells.items()
                             if kind_of(master) in ("register", "gate") and name not in layout.cells)
    # A register that the patched synthesis drops, since nothing reads it
    # any more, stays placed in metal mode. The proof then shows that no
    # point of the patched synthesis reads it.
    dropped = set()
    for point in layout_points:
        if point not in new_points and not point.startswith("port:"):
            owner = point.split("/")[0]
            if kind_of(layout.cells[owner][0]) in ("register", "gate") and owner not in new.cells:
                if mode != "metal":
                    raise PatchError(f"the change removes {owner}")
                dropped.add(owner)
    if dropped:
        print(f"eco patch: {len(dropped)} registers that the patched synthesis drops stay in place unread: "
              + ", ".join(sorted(dropped)[:4]) + (" and more" if len(dropped) > 4 else ""))
    changed = differing_points(layout, new, layout_points, new_points, functions, work)
    if any(point.startswith("port:") for point in changed):
        raise PatchError(f"outputs change: {[p for p in changed if p.startswith('port:')]}")

    # Nothing differs and nothing is added: the list is empty, and the
    # comparison above covers every point
    if not changed and not added_registers:
        print(f"eco patch {outline}: every one of {len(new_points)} points equals the layout's and no register "
              "is added, so the edit list is empty")
        edits = {"outline": outline, "remove": [], "nets": [], "add": [], "rewire": [], "clock": [], "scan": []}
        if mode == "metal":
            edits.update(mode="metal", disconnect=[])
        summary = {"changed": [], "added_registers": [], "copied_cells": 0, "removed_cells": 0, "new_nets": 0,
                   "reused_nets": 0, "spares": {}}
        return edits, summary

    # Logic of the layout that only the changed pins read is dead
    rewired = {tuple(point.split("/")) for point in changed if "/" in point}
    dead = set()
    candidates = [layout_points[point] for point in changed]
    while candidates:
        net = candidates.pop()
        driver = layout.driver.get(net)
        if driver is None or driver[0] in ("port", "assign"):
            continue
        cell = driver[0]
        master, pins = layout.cells[cell]
        if cell in dead or kind_of(master) != "logic":
            continue
        live = False
        for output in (layout.output_net(pins[p]) for p in functions[master]["outputs"] if p in pins):
            for load in layout.loads.get(output, []):
                if load not in rewired and load[0] not in dead:
                    live = True
        if live:
            continue
        dead.add(cell)
        candidates.extend(pins[p] for p in sorted(functions[master]["inputs"]) if p in pins)

    # Functions of the layout's live nets, by signature
    shared = {}
    layout_signatures = Signatures(layout, functions, shared)
    new_signatures = Signatures(new, functions, shared)
    mask = layout_signatures.mask
    clock_like = set()
    for name, (master, pins) in layout.cells.items():
        if kind_of(master) in ("register", "gate", "macro") and "CLK" in pins:
            clock_like.add(pins["CLK"])
        if "SE" in pins:
            clock_like.add(pins["SE"])
    # A net behind a string of buffers or inverters (hold buffers, repair's
    # rebuffering) is late: a copied cone takes its function from the
    # string's start instead, or copies the inverter, unless a port's buffer
    # tree is the only source of it.
    def string_of(net):
        depth = 0
        while True:
            driver = layout.driver.get(net)
            if driver is None or driver[0] == "port":
                return depth, True
            if driver[0] == "assign":
                net = driver[1]
                continue
            master, pins = layout.cells[driver[0]]
            inputs = [pin for pin in sorted(functions[master]["inputs"]) if pin in pins]
            if kind_of(master) != "logic" or len(inputs) != 1:
                return depth, False
            depth += 1
            net = pins[inputs[0]]

    by_signature = {}
    for net, driver in layout.driver.items():
        if driver[0] in ("port", "assign"):
            continue
        master = layout.cells[driver[0]][0]
        if driver[0] in dead or net in clock_like or kind_of(master) in ("gate", "physical"):
            continue
        value = layout_signatures.net(net)
        ones = bin(value).count("1")
        if ones < 16 or ones > 64 * WORDS - 16:
            continue
        depth, from_port = string_of(net)
        if depth > 1 and not from_port:
            continue
        rank = (depth, 0 if kind_of(master) in ("register", "macro") else 1, len(layout.loads.get(net, [])), net)
        if value not in by_signature or rank < by_signature[value][0]:
            by_signature[value] = (rank, net)

    def cone_copy(refused, rewires=True):
        copied = {}
        boundary = {}
        pending = [net for point, net in new_points.items()
                   if point in changed and rewires or point.split("/")[0] in added_registers]
        for name in added_registers:
            master, pins = new.cells[name]
            pending.extend(net for pin, net in pins.items() if pin != "CLK" and pin in functions[master]["inputs"])
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in new.kept:
                boundary[net] = "net:" + net
                continue
            driver = new.driver.get(net)
            if driver is None:
                raise PatchError(f"net {net} of the new netlist has no driver")
            cell, pin = driver
            if cell == "assign":
                boundary[net] = ("alias", pin)
                pending.append(pin)
                continue
            if cell != "port":
                master, pins = new.cells[cell]
                if kind_of(master) in ("register", "gate") and cell in added_registers:
                    continue
            value = new_signatures.net(net)
            if value in by_signature and net not in refused:
                boundary[net] = "net:" + by_signature[value][1]
                continue
            if cell == "port":
                raise PatchError(f"input {pin} has no buffered net in the layout")
            if kind_of(master) in ("register", "gate", "macro"):
                raise PatchError(f"{cell}/{pin} feeds the change but has no net in the layout")
            copied[cell] = (master, pins)
            for input_pin in sorted(functions[master]["inputs"]):
                pending.append(pins[input_pin])
        return copied, boundary

    def new_net_name(net):
        unit = re.match(r"^(u_[a-z0-9_]+)\.(.*)$", net)
        if unit:
            return f"{unit.group(1)}.eco_{unit.group(2).strip('_')}"
        return f"eco_{net.strip('_')}"

    def new_cell_name(cell):
        unit = re.match(r"^(u_[a-z0-9_]+)\.(.*)$", cell)
        if unit:
            return f"{unit.group(1)}.eco_cell_{unit.group(2).strip('_')}"
        return f"eco_cell_{cell.strip('_')}"

    def suspect_nets(left, copied, boundary):
        behind = set()
        pending = [new_points[point] for point in left]
        while pending:
            net = pending.pop()
            if net in behind:
                continue
            behind.add(net)
            driver = new.driver.get(net)
            if driver and driver[0] in copied:
                master, pins = copied[driver[0]]
                pending.extend(pins[pin] for pin in sorted(functions[master]["inputs"]))
        return {net for net in behind if isinstance(boundary.get(net), str) and net not in new.kept
                and new.driver[net][0] != "port" and kind_of(new.cells[new.driver[net][0]][0]) == "logic"}

    if mode == "metal":
        refused = set()
        for attempt in range(4):
            copied, boundary = cone_copy(refused, rewires=False)
            edits, counts, kinds = metal_patch(layout, new, functions, changed, new_points, added_registers, copied,
                                               boundary, masters, outline, work, new_net_name)
            patched = apply_edits(layout, edits)
            patched.link(functions, layout.kept)
            left = differing_points(patched, new, {p: n for p, n in roots(patched).items() if p in new_points},
                                    new_points, functions, work)
            if not left:
                break
            suspects = suspect_nets(left, copied, boundary)
            refused |= suspects
            print(f"eco patch: {len(left)} points differ on {sum(counts.values())} spare cells; "
                  f"{len(suspects)} reused nets behind them are copied in the next try")
        else:
            raise PatchError(f"the patch on spare cells still differs at {left[:5]}")
        summary = {"changed": changed, "added_registers": added_registers, "copied_cells": len(copied),
                   "removed_cells": 0, "new_nets": len(edits["nets"]), "reused_nets": 0, "spares": dict(counts),
                   "kinds": kinds}
        return edits, summary

    refused = set()
    for attempt in range(4):
        copied, boundary = cone_copy(refused)
        nets = set()

        def reference(net):
            while isinstance(boundary.get(net), tuple):
                net = boundary[net][1]
            if net in new.kept:
                return "net:" + net
            if net in boundary:
                return boundary[net]
            name = new_net_name(net)
            if name in layout.driver or name in layout.loads:
                raise PatchError(f"new net {name} clashes with the layout")
            nets.add(name)
            return f"net:{name}"

        edits = {"outline": outline, "remove": sorted(dead), "nets": [], "add": [], "rewire": [], "clock": [],
                 "scan": []}
        for cell, (master, pins) in sorted(copied.items()):
            name = new_cell_name(cell)
            if name in layout.cells:
                raise PatchError(f"new cell {name} clashes with the layout")
            edits["add"].append({"name": name, "master": master,
                                 "pins": {pin: reference(net) for pin, net in sorted(pins.items())}})
        chain_of = {row["register"]: row for row in chains or []}
        for cell in added_registers:
            master, pins = new.cells[cell]
            kind = kind_of(master)
            entry = {"name": cell, "master": scan_twin(master) if kind == "register" else master, "pins": {}}
            for pin, net in sorted(pins.items()):
                if pin != "CLK":
                    entry["pins"][pin] = reference(net)
            edits["add"].append(entry)
            driver = new.driver[pins["CLK"]]
            if driver[0] == "port":
                edits["clock"].append({"inst": cell, "pin": "CLK", "source": {"port": driver[1]}})
            elif driver[0] in added_registers:
                entry["pins"]["CLK"] = reference(pins["CLK"])
            else:
                edits["clock"].append({"inst": cell, "pin": "CLK", "source": {"inst": driver[0], "pin": driver[1]}})
            if kind == "register" and mode == "all":
                domain = clock_domain(new, cell)[0]
                row = chain_of.get(cell)
                if row is None:
                    raise PatchError(f"new flop {cell} has no row in the chain table")
                if row["domain"] != domain:
                    raise PatchError(f"chain table puts {cell} on {row['domain']}, its clock is {domain}")
                edits["scan"].append({"inst": cell, "chain": int(row["chain"])})
        extra = sorted({row["register"] for row in chains or []} - set(added_registers))
        if extra:
            raise PatchError(f"chain table lists flops that the change does not add: {extra[:5]}")
        for point in changed:
            if point.startswith("tie:"):
                continue
            cell, pin = point.split("/")
            edits["rewire"].append({"inst": cell, "pin": pin, "net": reference(new_points[point])})
        edits["nets"] = sorted(nets)

        # The layout with the edits must equal the patched synthesis at every point
        patched = apply_edits(layout, edits)
        patched.link(functions, layout.kept)
        left = differing_points(patched, new, {p: n for p, n in roots(patched).items() if p in new_points},
                                new_points, functions, work)
        if not left:
            break
        # Reused nets behind the points that differ are copied in the next try
        suspects = suspect_nets(left, copied, boundary)
        refused |= suspects
        print(f"eco patch: {len(left)} points differ with {len(copied)} copied cells; "
              f"{len(suspects)} reused nets behind them are copied in the next try")
    else:
        raise PatchError(f"the patched layout still differs at {left[:5]}")
    summary = {"changed": changed, "added_registers": added_registers, "copied_cells": len(copied),
               "removed_cells": len(dead), "new_nets": len(nets),
               "reused_nets": len({ref for ref in boundary.values() if isinstance(ref, str)}), "spares": {}}
    return edits, summary


# Metal mode: every new cell is a spare. A changed point of the layout keeps
# its old net and takes only the difference, new = old | d, old & ~d or
# old ^ d, and the difference and the new registers' inputs are collapsed,
# factored and mapped onto the spare masters by ABC.

def read_spares(path):
    """Names of the spare table's cells, and how many cells each master has."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3 or not lines[0].startswith("# Generated by "):
        raise PatchError(f"{path} is no spare table")
    rows = list(csv.DictReader(lines[1:]))
    if not rows or any(not row.get("name") or not row.get("master") for row in rows):
        raise PatchError(f"{path} lists no spare, or one without a name or master")
    return {row["name"] for row in rows}, collections.Counter(row["master"] for row in rows)


def spare_genlib(masters, functions, path):
    """A genlib of the spare gates, each at an area that grows as the table has fewer of it,
    so that the mapping leans on the gates that every cluster has most of; the flop,
    inverter and buffer masters."""
    lines = []
    most = max(count for master, count in masters.items() if not SEQUENTIAL.match(master))
    flop = inverter = buffer = None
    for master in sorted(masters):
        if master not in functions:
            raise PatchError(f"no Liberty cell for the spare master {master}")
        if SEQUENTIAL.match(master):
            flop = master
            continue
        outputs = functions[master]["outputs"]
        if TIE.match(master) or len(outputs) != 1:
            continue
        (output, function), = outputs.items()
        pins = sorted(functions[master]["inputs"])
        tree = compile_function(function)
        terms = []
        for value in range(1 << len(pins)):
            bits = {pin: (value >> index) & 1 for index, pin in enumerate(pins)}
            if evaluate(tree, bits, 1):
                terms.append("*".join(pin if bits[pin] else f"!{pin}" for pin in pins))
        if len(pins) == 1 and terms == [pins[0]]:
            buffer = buffer or master
        if len(pins) == 1 and terms == [f"!{pins[0]}"]:
            inverter = inverter or master
        formula = "+".join(terms) if terms else "CONST0"
        lines.append(f"GATE {master} {most / masters[master]:g} {output}={formula}; PIN * UNKNOWN 1 999 1 0 1 0")
    if flop is None or inverter is None or buffer is None:
        raise PatchError("the spare masters lack a scan flop, an inverter or a buffer")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return flop, inverter, buffer


class PatchNetwork:
    """A BLIF network whose inputs are nets of the layout or of the patch."""

    def __init__(self, functions):
        self.functions = functions
        self.inputs = {}
        self.lines = []
        self.outputs = []
        self.count = 0

    def node(self):
        self.count += 1
        return f"w{self.count}"

    def input(self, reference):
        if reference not in self.inputs:
            self.inputs[reference] = f"i{len(self.inputs)}"
        return self.inputs[reference]

    def cell(self, master, pins, output, name_of):
        function = self.functions[master]["outputs"][output]
        used = sorted(set(Signatures.tree_pins(compile_function(function))))
        header = " ".join([name_of(pins[pin]) for pin in used])
        out = self.node()
        if not used:
            self.lines.append(f".names {out}" + ("\n1" if function.strip() == "1" else ""))
            return out
        table = Blif(self.functions).table(function, used)
        self.lines.append(f".names {header} {out}" + "".join(f"\n{row} 1" for row in table))
        return out

    def gate(self, rows, *names):
        out = self.node()
        self.lines.append(f".names {' '.join(names)} {out}" + "".join(f"\n{row}" for row in rows))
        return out

    def output(self, key, name):
        self.outputs.append((key, name))

    def save(self, path):
        with open(path, "w") as handle:
            handle.write(".model patch\n")
            handle.write(".inputs " + " ".join(self.inputs.values()) + "\n")
            handle.write(".outputs " + " ".join(f"o{index}" for index in range(len(self.outputs))) + "\n")
            handle.write("\n".join(self.lines) + "\n")
            for index, (key, name) in enumerate(self.outputs):
                handle.write(f".names {name} o{index}\n1 1\n")
            handle.write(".end\n")


def cone_writer(netlist, network, source):
    """Writes a netlist's logic into the network up to the nets that `source` names as inputs."""
    names = {}

    def name_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0", "1'b1", "1'h1"):
                names[current] = network.gate(["1"] if current.endswith("1") else [], )
                stack.pop()
                continue
            reference = source(current)
            if reference is not None:
                names[current] = network.input(reference)
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver[0] == "assign":
                if driver[1] in names:
                    names[current] = names[driver[1]]
                    stack.pop()
                else:
                    stack.append(driver[1])
                continue
            master, pins = netlist.cells[driver[0]]
            function = network.functions[master]["outputs"][driver[1]]
            needed = [pins[pin] for pin in sorted(set(Signatures.tree_pins(compile_function(function))))
                      if pins[pin] not in names]
            if needed:
                stack.extend(needed)
                continue
            names[current] = network.cell(master, pins, driver[1], lambda item: names[item])
            stack.pop()
        return names[net]

    return name_of


def run_abc(script, work, stem):
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, timeout=3600)
    with open(f"{work}/{stem}.log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or re.search(r"^(Error|Cannot)", result.stdout + result.stderr, re.M):
        raise PatchError(f"ABC failed, see {work}/{stem}.log")


def read_mapped(path):
    """Gates, plain nodes and output names of a mapped BLIF."""
    text = open(path).read().replace("\\\n", " ")
    gates = []
    nodes = {}
    outputs = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[0] == ".outputs":
            outputs += words[1:]
        elif words[0] == ".gate":
            gates.append((words[1], dict(word.split("=", 1) for word in words[2:])))
        elif words[0] == ".names":
            rows = []
            while index < len(lines) and lines[index].strip() and not lines[index].startswith("."):
                rows.append(lines[index].split())
                index += 1
            nodes[words[-1]] = (words[1:-1], rows)
    return gates, nodes, outputs


def metal_patch(layout, new, functions, changed, new_points, added_registers, copied, boundary, masters,
                outline, work, new_net_name):
    flop, inverter, buffer = spare_genlib(masters, functions, f"{work}/spares.genlib")
    layout_nets = set(layout.driver) | set(layout.loads)
    rectified = [point for point in changed if "/" in point and point.split("/")[0] not in added_registers]
    for name in added_registers:
        if kind_of(new.cells[name][0]) != "register":
            raise PatchError(f"{name} ({new.cells[name][0]}) has no spare master")
        if not re.match(r"^(DFFH|SDFH)", new.cells[name][0]):
            raise PatchError(f"{name} ({new.cells[name][0]}) has no spare of its clock edge")

    # Outputs of the added flops are nets of the patch
    flop_outputs = {}
    for name in added_registers:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if pin in functions[master]["driven"] or pin in functions[master]["outputs"]:
                flop_outputs[net] = "net:" + new_net_name(net)

    def layout_source(net):
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "port":
            return "net:" + net
        if driver[0] == "assign":
            return None
        return "net:" + net if kind_of(layout.cells[driver[0]][0]) != "logic" else None

    def new_source(net):
        if net in flop_outputs:
            return flop_outputs[net]
        if net in new.kept:
            return "net:" + net
        driver = new.driver.get(net)
        if driver is None:
            if net in layout_nets:
                return "net:" + net
            raise PatchError(f"net {net} of the new netlist has no driver")
        cell, pin = driver
        if cell == "port":
            return "net:" + pin
        if cell == "assign":
            return None
        master = new.cells[cell][0]
        if kind_of(master) == "logic":
            return None
        if cell not in layout.cells:
            raise PatchError(f"{cell} feeds the change but is neither in the layout nor added")
        return "net:" + layout.cells[cell][1][pin]

    def copied_source(net):
        while isinstance(boundary.get(net), tuple):
            net = boundary[net][1]
        if net in flop_outputs:
            return flop_outputs[net]
        if net in new.kept:
            return "net:" + net
        if isinstance(boundary.get(net), str):
            return boundary[net]
        driver = new.driver.get(net)
        if driver is None or driver[0] not in copied:
            return new_source(net)
        return None

    # The relation of each changed point's old and new function
    network = PatchNetwork(functions)
    old_cone = cone_writer(layout, network, layout_source)
    new_cone = cone_writer(new, network, new_source)
    for point in rectified:
        cell, pin = point.split("/")
        old = old_cone(layout.cells[cell][1][pin])
        now = new_cone(new_points[point])
        network.output(("old_only", point), network.gate(["10 1"], old, now))
        network.output(("new_only", point), network.gate(["01 1"], old, now))
    relation = {}
    if rectified:
        network.save(f"{work}/relation.blif")
        run_abc(f"read_blif {work}/relation.blif; collapse; strash; write_blif {work}/relation_out.blif", work,
                "abc_relation")
        gates, nodes, outputs = read_mapped(f"{work}/relation_out.blif")
        for (key, name), output in zip(network.outputs, outputs):
            fanins, rows = nodes.get(output, (None, None))
            relation[key] = fanins == [] and rows in ([], [["0"]])

    # The patch: the new flops' inputs from their copied cones, and at each
    # changed point its old net with the difference
    network = PatchNetwork(functions)
    old_cone = cone_writer(layout, network, layout_source)
    new_cone = cone_writer(new, network, new_source)
    copied_cone = cone_writer(new, network, copied_source)
    kinds = {}
    for name in added_registers:
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if pin != "CLK" and pin in functions[master]["inputs"]:
                network.output(("register", f"{name}/{pin}"), copied_cone(net))
    for point in rectified:
        cell, pin = point.split("/")
        here = network.input(f"point:{point}")
        difference = network.gate(["10 1", "01 1"], old_cone(layout.cells[cell][1][pin]), new_cone(new_points[point]))
        if relation[("old_only", point)]:
            kinds[point] = "or"
            fixed = network.gate(["1- 1", "-1 1"], here, difference)
        elif relation[("new_only", point)]:
            kinds[point] = "and"
            fixed = network.gate(["10 1"], here, difference)
        else:
            kinds[point] = "xor"
            fixed = network.gate(["10 1", "01 1"], here, difference)
        network.output(("point", point), fixed)
    network.save(f"{work}/patch.blif")
    # A change of revision ties alone leaves the patch with no output, on
    # which ABC stops on an assertion
    gates, nodes, outputs = [], {}, []
    if network.outputs:
        run_abc(f"read_genlib {work}/spares.genlib; read_blif {work}/patch.blif; collapse; sop; fx; strash; "
                f"dc2; dch; map; topo; write_blif {work}/patch_mapped.blif", work, "abc_patch")
        gates, nodes, outputs = read_mapped(f"{work}/patch_mapped.blif")

    # Names of the patch's cells and nets. ABC leaves a plain node only for
    # a constant or for an output that is another net.
    unit = re.match(r"^(u_[a-z0-9_]+)\.", (rectified or added_registers or ["eco"])[0])
    stem = f"{unit.group(1)}.eco_spare" if unit else "eco_spare"
    inputs = {name: reference for reference, name in network.inputs.items()}
    for point in rectified:
        cell, pin = point.split("/")
        inputs[network.inputs[f"point:{point}"]] = "net:" + layout.cells[cell][1][pin]
    alias = {}
    constants = {}
    for name, (fanins, rows) in nodes.items():
        if not fanins and rows in ([], [["0"]], [["1"]]):
            constants[name] = rows == [["1"]]
        elif len(fanins) == 1 and rows == [["1", "1"]]:
            alias[name] = fanins[0]
        else:
            raise PatchError(f"ABC left a node {name} that is no spare gate")
    refs = {}

    def reference(name):
        seen = set()
        while name in alias and name not in seen:
            seen.add(name)
            name = alias[name]
        if name in inputs:
            return inputs[name]
        if name not in refs:
            refs[name] = f"net:{stem}_n{len(refs) + 1}"
        return refs[name]

    cells = []
    counts = collections.Counter()
    for master, pins in gates:
        cells.append({"name": f"{stem}_{len(cells) + 1}", "master": master,
                      "pins": {pin: reference(net) for pin, net in pins.items()}})
        counts[master] += 1
    for name, high in sorted(constants.items()):
        spare = inverter if high else buffer
        cells.append({"name": f"{stem}_{len(cells) + 1}", "master": spare, "pins": {"A": "tie:low", "Y": reference(name)}})
        counts[spare] += 1
    point_nets = {}
    register_nets = {}
    for output, ((kind, what), name) in zip(outputs, network.outputs):
        (point_nets if kind == "point" else register_nets)[what] = reference(output)

    edits = {"outline": outline, "mode": "metal", "remove": [], "disconnect": [], "nets": [], "add": cells,
             "rewire": [], "clock": [], "scan": []}
    for name in added_registers:
        master, pins = new.cells[name]
        entry = {"name": name, "master": flop, "pins": {}}
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            entry["pins"][pin] = flop_outputs[net] if net in flop_outputs else register_nets[f"{name}/{pin}"]
        edits["add"].append(entry)
        counts[flop] += 1
        driver = new.driver[pins["CLK"]]
        if driver[0] != "port":
            raise PatchError(f"{name} is clocked through {driver[0]}; a spare flop keeps its own leaf")
        edits["clock"].append({"inst": name, "pin": "CLK", "source": {"port": driver[1]}})
    for point in rectified:
        cell, pin = point.split("/")
        edits["rewire"].append({"inst": cell, "pin": pin, "net": point_nets[point]})

    # A kept net that changes its tie takes a spare on the cluster's tie-low
    for point in changed:
        if not point.startswith("tie:"):
            continue
        net = point[4:]
        old_driver = layout.driver[net + DRIVE]
        new_driver = new.driver[net + DRIVE]
        level = functions[new.cells[new_driver[0]][0]]["outputs"][new_driver[1]].strip()
        spare = inverter if level == "1" else buffer
        edits["disconnect"].append(f"{old_driver[0]}/{old_driver[1]}")
        edits["add"].append({"name": new_driver[0], "master": spare, "pins": {"A": "tie:low", "Y": "net:" + net}})
        counts[spare] += 1

    known = layout_nets | {net[:-len(DRIVE)] for net in layout.driver if net.endswith(DRIVE)}
    used = {ref for cell in edits["add"] for ref in cell["pins"].values()} | {change["net"] for change in edits["rewire"]}
    edits["nets"] = sorted(ref[4:] for ref in used if ref.startswith("net:") and ref[4:] not in known)
    for name in edits["nets"]:
        if name in layout.cells:
            raise PatchError(f"new net {name} clashes with the layout")
    short = {master: count for master, count in counts.items() if count > masters.get(master, 0)}
    if short:
        raise PatchError("the patch needs more spares than the table has: "
                         + ", ".join(f"{count} {master} of {masters.get(master, 0)}" for master, count in short.items()))
    return edits, counts, kinds


def apply_edits(layout, edits):
    """The layout's netlist as the edit list leaves it, for the proof."""
    patched = Netlist.__new__(Netlist)
    patched.inputs = list(layout.inputs)
    patched.outputs = list(layout.outputs)
    patched.assigns = dict(layout.assigns)
    patched.cells = {name: (master, dict(pins)) for name, (master, pins) in layout.cells.items()}
    patched.driver = {}
    patched.loads = collections.defaultdict(list)
    for name in edits["remove"]:
        del patched.cells[name]

    def net_of(ref):
        kind, _, value = ref.partition(":")
        if kind == "net":
            return value
        if ref == "tie:low":
            return "1'b0"
        raise PatchError(f"reference {ref} is not a net")

    for point in edits.get("disconnect", []):
        cell, pin = point.rsplit("/", 1)
        patched.cells[cell][1][pin] = f"$open:{point}"

    for entry in edits["add"]:
        patched.cells[entry["name"]] = (entry["master"], {pin: net_of(ref) for pin, ref in entry["pins"].items()})
    for entry in edits["rewire"]:
        patched.cells[entry["inst"]][1][entry["pin"]] = net_of(entry["net"])
    for entry in edits["clock"]:
        patched.cells[entry["inst"]][1][entry["pin"]] = "eco_clock_" + entry["inst"]
    for entry in edits["scan"]:
        patched.cells[entry["inst"]][1]["SE"] = "scan_en"
        patched.cells[entry["inst"]][1]["SI"] = "scan_en"
    return patched


def chain_table(old, new, pins_path):
    """Added flops to chains: each domain's new flops in name order, dealt over its chains in index order."""
    chains = collections.defaultdict(list)
    with open(pins_path) as handle:
        for row in csv.reader(line for line in handle if not line.startswith("#")):
            found = re.match(r"^chain\[(\d+)\]$", row[0]) if row else None
            if found:
                chains[row[8]].append((int(found.group(1)), int(row[9])))
    rows = []
    added = sorted(name for name, (master, _) in new.cells.items()
                   if kind_of(master) == "register" and name not in old.cells)
    dealt = collections.Counter()
    for name in added:
        domain = clock_domain(new, name)[0]
        if domain not in chains:
            raise PatchError(f"{name} is on {domain}, which has no chain")
        ordered = sorted(chains[domain], key=lambda chain: (chain[1], chain[0]))
        index, _ = ordered[dealt[domain] % len(ordered)]
        dealt[domain] += 1
        rows.append({"register": name, "domain": domain, "chain": index})
    return rows, chains


def read_chains(path):
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="final netlist of the routed release")
    parser.add_argument("--liberty", required=True, help="file listing the Liberty files, one a line")
    parser.add_argument("--chains", help="chain table of the added flops, for all-layer mode")
    parser.add_argument("--pins", help="pin table with the release's chain map, to write the chain table")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--out", required=True, help="edit list (JSON)")
    parser.add_argument("--check", action="store_true", help="prove the edit list in --out instead of writing it")
    parser.add_argument("--mode", choices=("all", "metal"), default="all",
                        help="new cells in every layer, or spare cells alone")
    parser.add_argument("--spares", default="flow/spares.csv", help="spare table, for metal mode")
    options = parser.parse_args()
    if options.mode == "all" and not options.chains:
        parser.error("all-layer mode needs --chains")

    try:
        spares, masters = read_spares(options.spares) if os.path.exists(options.spares) or options.mode == "metal" \
            else (set(), None)
        libraries = [line.strip() for line in open(options.liberty) if line.strip()]
        functions = read_functions(libraries)
        new = Netlist(options.patched)
        layout = Netlist(options.layout)
        for netlist in (new, layout):
            netlist.link(functions)
        kept = kept_ties(layout, new)
        for netlist in (new, layout):
            netlist.link(functions, kept)
        if options.pins:
            rows, base = chain_table(layout, new, options.pins)
            with open(options.chains, "w") as handle:
                handle.write(f"# Generated by python3 scripts/eco_patch.py --pins {options.pins} ...; "
                             "the chain that takes each flop that the change adds, in both outlines\n")
                writer = csv.DictWriter(handle, fieldnames=["register", "domain", "chain"], lineterminator="\n")
                writer.writeheader()
                writer.writerows(rows)
            lengths = collections.Counter(row["chain"] for row in rows)
            for domain, entries in sorted(base.items()):
                print(f"eco chains {domain}: " + ", ".join(f"{index}:{length}+{lengths[index]}"
                                                          for index, length in sorted(entries)))
        if options.check:
            edits = json.load(open(options.out))
            patched = apply_edits(layout, edits)
            patched.link(functions, kept)
            new_points = {p: n for p, n in roots(new).items() if not p.startswith("port:scan_out")}
            left = differing_points(patched, new, {p: n for p, n in roots(patched).items() if p in new_points},
                                    new_points, functions, os.path.dirname(os.path.abspath(options.out)))
            added = {entry["name"] for entry in edits["add"]}
            missing = sorted(name for name, (master, _) in new.cells.items()
                             if kind_of(master) in ("register", "gate") and name not in layout.cells
                             and name not in added)
            foreign = []
            if options.mode == "metal":
                foreign = sorted({entry["master"] for entry in edits["add"] if entry["master"] not in masters})
                if edits.get("mode") != "metal" or edits.get("remove"):
                    foreign.append("a list not in metal mode")
            if left or missing or foreign:
                print(f"FAIL eco patch {options.outline}: the edited layout differs from the patched synthesis at "
                      f"{len(left)} points ({', '.join(left[:3])}), {len(missing)} added registers missing"
                      + (f", not on spare masters: {', '.join(foreign)}" if foreign else ""))
                return 1
            print(f"PASS eco patch {options.outline}: the edited layout equals the patched synthesis at "
                  f"{len(new_points)} points" + (", every new cell on a spare master" if options.mode == "metal" else ""))
            return 0
        edits, summary = build_edits(layout, new, functions, read_chains(options.chains) if options.chains else None,
                                     options.outline, os.path.dirname(os.path.abspath(options.out)), options.mode,
                                     masters, spares)
    except (PatchError, OSError, KeyError, ValueError) as error:
        print(f"FAIL eco patch: {error}")
        return 1

    with open(options.out, "w") as handle:
        json.dump(edits, handle, indent=1)
        handle.write("\n")
    print(f"eco patch {options.outline}: {len(summary['changed'])} changed points, "
          f"{len(summary['added_registers'])} added registers and gates, {summary['copied_cells']} copied cells, "
          f"{summary['removed_cells']} dead cells, {summary['new_nets']} new nets, "
          f"{summary['reused_nets']} nets of the layout reused")
    if summary["spares"]:
        print(f"eco patch {options.outline}: on spare masters, {sum(summary['spares'].values())} cells: "
              + ", ".join(f"{count} {master}" for master, count in sorted(summary["spares"].items())))
    for point in summary["changed"]:
        print(f"  changed {point}" + (f", new = old {summary['kinds'][point]} difference"
                                      if point in summary.get("kinds", {}) else ""))
    print(f"PASS eco patch {options.outline}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
