#!/usr/bin/env python3
"""Edit list of a functional ECO: the new synthesis's changed cones, placed into a routed netlist."""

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
MACRO = re.compile(r"^fakeram7_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
WORDS = 16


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

    def link(self, functions):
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
    return [point for point, output in zip(common, outputs) if output not in constant]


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


def build_edits(layout, new, functions, chains, outline, work):
    """The layout's points are compared with the patched synthesis's; the changed
    ones and the added registers get the new cones, cut wherever a net of the
    layout already carries the same function."""
    scan_ports = {port for port in layout.outputs if port.startswith("scan_out")}
    layout_points = {point: net for point, net in roots(layout).items() if point[5:] not in scan_ports}
    new_points = {point: net for point, net in roots(new).items() if point[5:] not in scan_ports}

    added_registers = sorted(name for name, (master, _) in new.cells.items()
                             if kind_of(master) in ("register", "gate") and name not in layout.cells)
    for point in layout_points:
        if point not in new_points and not point.startswith("port:"):
            owner = point.split("/")[0]
            if kind_of(layout.cells[owner][0]) in ("register", "gate") and owner not in new.cells:
                raise PatchError(f"the change removes {owner}")
    changed = differing_points(layout, new, layout_points, new_points, functions, work)
    if any(point.startswith("port:") for point in changed):
        raise PatchError(f"outputs change: {[p for p in changed if p.startswith('port:')]}")

    # Logic of the layout that only the changed pins read is dead
    rewired = {tuple(point.split("/")) for point in changed}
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
        for output in (pins[p] for p in functions[master]["outputs"] if p in pins):
            for load in layout.loads.get(output, []):
                if load not in rewired and load[0] not in dead:
                    live = True
        if live:
            continue
        dead.add(cell)
        candidates.extend(pins[p] for p in functions[master]["inputs"] if p in pins)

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
            inputs = [pin for pin in functions[master]["inputs"] if pin in pins]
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

    def cone_copy(refused):
        copied = {}
        boundary = {}
        pending = [net for point, net in new_points.items()
                   if point in changed or point.split("/")[0] in added_registers]
        for name in added_registers:
            master, pins = new.cells[name]
            pending.extend(net for pin, net in pins.items() if pin != "CLK" and pin in functions[master]["inputs"])
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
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
            for input_pin in functions[master]["inputs"]:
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

    refused = set()
    for attempt in range(4):
        copied, boundary = cone_copy(refused)
        nets = set()

        def reference(net):
            while isinstance(boundary.get(net), tuple):
                net = boundary[net][1]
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
        chain_of = {row["register"]: row for row in chains}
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
            if kind == "register":
                domain = clock_domain(new, cell)[0]
                row = chain_of.get(cell)
                if row is None:
                    raise PatchError(f"new flop {cell} has no row in the chain table")
                if row["domain"] != domain:
                    raise PatchError(f"chain table puts {cell} on {row['domain']}, its clock is {domain}")
                edits["scan"].append({"inst": cell, "chain": int(row["chain"])})
        extra = sorted({row["register"] for row in chains} - set(added_registers))
        if extra:
            raise PatchError(f"chain table lists flops that the change does not add: {extra[:5]}")
        for point in changed:
            cell, pin = point.split("/")
            edits["rewire"].append({"inst": cell, "pin": pin, "net": reference(new_points[point])})
        edits["nets"] = sorted(nets)

        # The layout with the edits must equal the patched synthesis at every point
        patched = apply_edits(layout, edits)
        patched.link(functions)
        left = differing_points(patched, new, {p: n for p, n in roots(patched).items() if p in new_points},
                                new_points, functions, work)
        if not left:
            break
        # Reused nets behind the points that differ are copied in the next try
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
                pending.extend(pins[pin] for pin in functions[master]["inputs"])
        suspects = {net for net in behind if isinstance(boundary.get(net), str) and new.driver[net][0] != "port"
                    and kind_of(new.cells[new.driver[net][0]][0]) == "logic"}
        refused |= suspects
        print(f"eco patch: {len(left)} points differ with {len(copied)} copied cells; "
              f"{len(suspects)} reused nets behind them are copied in the next try")
    else:
        raise PatchError(f"the patched layout still differs at {left[:5]}")
    summary = {"changed": changed, "added_registers": added_registers, "copied_cells": len(copied),
               "removed_cells": len(dead), "new_nets": len(nets),
               "reused_nets": len({ref for ref in boundary.values() if isinstance(ref, str)})}
    return edits, summary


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
        raise PatchError(f"reference {ref} is not a net")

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
    parser.add_argument("--chains", required=True, help="chain table of the added flops")
    parser.add_argument("--pins", help="pin table with the release's chain map, to write the chain table")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--out", required=True, help="edit list (JSON)")
    parser.add_argument("--check", action="store_true", help="prove the edit list in --out instead of writing it")
    options = parser.parse_args()

    try:
        libraries = [line.strip() for line in open(options.liberty) if line.strip()]
        functions = read_functions(libraries)
        new = Netlist(options.patched)
        layout = Netlist(options.layout)
        for netlist in (new, layout):
            netlist.link(functions)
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
            patched.link(functions)
            new_points = {p: n for p, n in roots(new).items() if not p.startswith("port:scan_out")}
            left = differing_points(patched, new, {p: n for p, n in roots(patched).items() if p in new_points},
                                    new_points, functions, os.path.dirname(os.path.abspath(options.out)))
            added = {entry["name"] for entry in edits["add"]}
            missing = sorted(name for name, (master, _) in new.cells.items()
                             if kind_of(master) in ("register", "gate") and name not in layout.cells
                             and name not in added)
            if left or missing:
                print(f"FAIL eco patch {options.outline}: the edited layout differs from the patched synthesis at "
                      f"{len(left)} points ({', '.join(left[:3])}), {len(missing)} added registers missing")
                return 1
            print(f"PASS eco patch {options.outline}: the edited layout equals the patched synthesis at "
                  f"{len(new_points)} points")
            return 0
        edits, summary = build_edits(layout, new, functions, read_chains(options.chains), options.outline,
                                     os.path.dirname(os.path.abspath(options.out)))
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
    for point in summary["changed"]:
        print(f"  changed {point}")
    print(f"PASS eco patch {options.outline}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
