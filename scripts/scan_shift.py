#!/usr/bin/env python3
"""Scan shift through every chain of a placed or routed netlist."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CELL_SUFFIX = re.compile(r"^(.*)_ASAP7_75t_([A-Z]+)$")
MINIMUM_WINDOW = 64


class Model:
    def __init__(self, ports, sequential):
        self.ports = ports
        self.sequential = sequential


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}


def tokens_of(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_name(words, index):
    """One connection: a net, a bit of a bus or a constant; None for anything wider."""
    word = words[index]
    if word == ")":
        return None, index
    if word == "{":
        depth = 0
        while True:
            if words[index] == "{":
                depth += 1
            elif words[index] == "}":
                depth -= 1
                if depth == 0:
                    return None, index + 1
            index += 1
    name = word[1:] if word.startswith("\\") else word
    index += 1
    if words[index] == "[":
        name += "[" + words[index + 1] + "]"
        index += 3
    return name, index


def read_netlist(path, top):
    """The top module's ports and instances. Without a name, the top is the one module that no other instantiates."""
    netlist = Netlist()
    words = tokens_of(path)
    starts = {words[index + 1]: index for index, word in enumerate(words[:-1]) if word == "module"}
    if top is None:
        tops = [name for name in starts if words.count(name) == 1]
        if len(tops) != 1:
            sys.exit(f"FAIL scan shift: {path} has {len(tops)} top modules ({', '.join(tops[:3])}), name one with --top")
        top = tops[0]
    if top not in starts:
        sys.exit(f"FAIL scan shift: {path} has no module {top}")
    netlist.top = top
    index = words.index(";", starts[top]) + 1

    while words[index] != "endmodule":
        word = words[index]
        if word in ("input", "output", "inout"):
            width = 1
            index += 1
            if words[index] in ("wire", "logic", "reg"):
                index += 1
            if words[index] == "[":
                width = abs(int(words[index + 1]) - int(words[index + 3])) + 1
                index += 5
            while words[index] != ";":
                if words[index] != ",":
                    netlist.ports[words[index].lstrip("\\")] = (word, width)
                index += 1
            index += 1
        elif word in ("wire", "supply0", "supply1"):
            index = words.index(";", index) + 1
        elif word == "assign":
            left, index = net_name(words, index + 1)
            right, index = net_name(words, index + 1)
            netlist.aliases[left] = right
            index = words.index(";", index) + 1
        else:
            master = word
            name = words[index + 1].lstrip("\\")
            index += 3
            pins = {}
            while words[index] != ")":
                if words[index] == ".":
                    pin = words[index + 1]
                    net, index = net_name(words, index + 3)
                    if net is not None:
                        pins[pin] = net
                    index += 1
                else:
                    index += 1
            netlist.instances[name] = (master, pins)
            index += 2
    return netlist


def read_models(paths):
    """Ports, directions and whether the body holds a sequential table, for every module in the files."""
    models = {}
    for path in paths:
        words = tokens_of(path)
        index = 0
        while True:
            try:
                index = words.index("module", index) + 1
            except ValueError:
                break
            name = words[index]
            order = []
            if words[index + 1] == "(":
                index += 2
                while words[index] != ")":
                    if words[index] != ",":
                        order.append(words[index])
                    index += 1
            end = words.index("endmodule", index)
            directions = {}
            sequential = False
            position = index
            while position < end:
                if words[position] in ("input", "output", "inout"):
                    kind = words[position]
                    position += 1
                    while words[position] != ";":
                        if words[position] != ",":
                            directions[words[position]] = kind
                        position += 1
                elif words[position].startswith("altos_"):
                    sequential = True
                position += 1
            models[name] = Model([(port, directions.get(port, "input")) for port in order], sequential)
            index = end
    return models


# Verilator evaluates the kit's sequential tables with blocking semantics, so
# a chain of flops shifts through in one edge. Flops and clock gates get these
# models instead, each keyed by the start of the cell name.
SEQUENTIAL = (
    ("SDFH", "QN D SE SI CLK", "always @(posedge CLK) state <= SE ? SI : D;\n  assign QN = ~state;"),
    ("SDFL", "QN D SE SI CLK", "always @(negedge CLK) state <= SE ? SI : D;\n  assign QN = ~state;"),
    ("DFFHQN", "QN D CLK", "always @(posedge CLK) state <= D;\n  assign QN = ~state;"),
    ("DFFLQN", "QN D CLK", "always @(negedge CLK) state <= D;\n  assign QN = ~state;"),
    ("ICG", "GCLK ENA SE CLK", "always_latch if (!CLK) state = ENA | SE;\n  assign GCLK = CLK & state;"),
)


def write_models(path, masters, models, macros):
    """Shells around the RVT models for other flavours, and own models for sequential cells."""
    missing = []
    shells = 0
    own = 0
    with open(path, "w") as out:
        for master in sorted(masters):
            if master in macros:
                continue
            found = CELL_SUFFIX.match(master)
            base = found.group(1) if found else master
            typical = f"{base}_ASAP7_75t_R"
            model = models.get(typical)
            if model is None:
                missing.append(master)
                continue
            names = [port for port, _ in model.ports]
            header = f"module {master} ({', '.join(names)});\n" if names else f"module {master};\n"
            declarations = "".join(f"  {direction} {port};\n" for port, direction in model.ports)
            if model.sequential:
                body = next((text for prefix, ports, text in SEQUENTIAL
                             if base.startswith(prefix) and sorted(ports.split()) == sorted(names)), None)
                if body is None:
                    missing.append(master)
                    continue
                out.write(f"{header}{declarations}  logic state;\n  {body}\nendmodule\n\n")
                own += 1
            elif master != typical:
                connections = ", ".join(f".{port}({port})" for port in names)
                instance = f"  {typical} base ({connections});\n" if names else ""
                out.write(f"{header}{declarations}{instance}endmodule\n\n")
                shells += 1
    return shells, own, missing


def cell_kind(master):
    found = CELL_SUFFIX.match(master)
    base = found.group(1) if found else master
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("SDF"):
        return "scan flop"
    return base


def trace_chains(netlist, models, count, scan_in, scan_out):
    """Walks back from each scan output to its scan input. Returns (flops, inversions, fault) per chain."""
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        found = CELL_SUFFIX.match(master)
        typical = f"{found.group(1)}_ASAP7_75t_R" if found else master
        directions = dict(models[typical].ports) if typical in models else {}
        for pin, net in pins.items():
            if directions.get(pin) == "output":
                drivers.setdefault(net, []).append((name, pin))

    inputs = {f"{port}[{bit}]" if width > 1 else port
              for port, (kind, width) in netlist.ports.items() if kind == "input" for bit in range(width)}

    chains = []
    for index in range(count):
        start = f"{scan_in}[{index}]"
        net = f"{scan_out}[{index}]"
        flops = []
        inversions = 0
        seen = set()
        fault = None
        while fault is None:
            while net in netlist.aliases:
                net = netlist.aliases[net]
            if net == start:
                break
            if net in inputs:
                fault = f"reaches input {net}"
                break
            if re.fullmatch(r"\d+'[bB][01]", net):
                fault = f"tied to {net}"
                break
            found = drivers.get(net, [])
            if len(found) != 1:
                fault = f"net {net} has {len(found)} drivers"
                break
            instance, pin = found[0]
            if instance in seen:
                fault = f"loops at {instance}"
                break
            seen.add(instance)
            master, pins = netlist.instances[instance]
            kind = cell_kind(master)
            if kind in ("inverter", "buffer"):
                inversions += kind == "inverter"
                net = pins.get("A", "")
            elif kind == "scan flop" and pin == "QN":
                flops.append(instance)
                inversions += 1
                net = pins.get("SI", "")
            else:
                fault = f"reaches {master} {instance}/{pin}"
        flops.reverse()
        chains.append((flops, inversions, fault))
    return chains


def def_design(path):
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) > 1:
                return words[1]
            if words[:1] in (["COMPONENTS"], ["END"]):
                break
    sys.exit(f"FAIL scan shift: {path} names no DESIGN")


def write_netlist_from_def(def_path, netlist_path, work):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeram7_*.lef")))
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as out:
        for lef in lefs:
            out.write(f"read_lef {lef}\n")
        out.write(f"read_def {os.path.abspath(def_path)}\n")
        out.write(f"write_verilog {os.path.abspath(netlist_path)}\n")
    if os.path.exists(netlist_path):
        os.remove(netlist_path)
    log = os.path.join(work, "write_netlist.log")
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(netlist_path):
        sys.exit(f"FAIL scan shift: no netlist written from {def_path}, see {log}")


def write_testbench(path, netlist, top, chain_count, cycles, period, hold, clocks, scan_in, scan_out):
    connections = []
    for port, (kind, width) in sorted(netlist.ports.items()):
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port == scan_in:
            connections.append(f".{port}(scan_in)")
        elif port == scan_out:
            connections.append(f".{port}(scan_out)")
        elif kind == "input":
            connections.append(f".{port}({width}'d{hold.get(port, 0)})")
        else:
            connections.append(f".{port}()")
    joined = ",\n    ".join(connections)
    with open(path, "w") as out:
        out.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic clock = 1'b1;
  logic [{chain_count - 1}:0] scan_in = '0;
  wire [{chain_count - 1}:0] scan_out;
  logic [{chain_count - 1}:0] patterns [0:{cycles - 1}];
  integer dump;

  {top} dut (
    {joined}
  );

  always #{period / 2:.3f} clock = ~clock;

  // Sample k is taken after k rising edges, then the next bit goes in
  initial begin
    $readmemh("patterns.hex", patterns);
    dump = $fopen("scan_out.hex", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      $fwrite(dump, "%h\\n", scan_out);
      scan_in = patterns[cycle];
    end
    @(negedge clock);
    $fwrite(dump, "%h\\n", scan_out);
    $fclose(dump);
    $finish;
  end
endmodule
""")


def arrival(samples, pattern, index, polarity, longest):
    """The delay in cycles after which chain index repeats the pattern, or None."""
    last = len(samples) - 1
    for delay in range(0, min(longest, last - MINIMUM_WINDOW) + 1):
        if all((samples[cycle] >> index & 1) == pattern[cycle - delay][index] ^ polarity
               for cycle in range(delay, last + 1)):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="placed or routed Verilog netlist")
    source.add_argument("--def", dest="def_file", help="placed or routed DEF, written out as a netlist first")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--top", help="top module, by default the DEF's design or the netlist's top")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--period-ns", type=float, default=10.0, help="scan shift period, both clocks")
    parser.add_argument("--extra-cycles", type=int, default=128, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--macro-model", action="append", default=[], help="default: tb/macros/*.sv")
    parser.add_argument("--netlist-only", action="store_true", help="write the netlist from the DEF and stop")
    arguments = parser.parse_args()

    clocks = ("clk", "axil_clk")
    hold = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "axil_rst_n": 1}
    work = arguments.work
    os.makedirs(work, exist_ok=True)

    # Netlist
    netlist_path = arguments.netlist
    if not os.path.isfile(arguments.netlist or arguments.def_file):
        sys.exit(f"FAIL scan shift: no file {arguments.netlist or arguments.def_file}")
    top = arguments.top
    if arguments.def_file:
        top = top or def_design(arguments.def_file)
        netlist_path = os.path.join(work, f"{top}.v")
        write_netlist_from_def(arguments.def_file, netlist_path, work)
        if arguments.netlist_only:
            print(f"netlist {netlist_path} written from {arguments.def_file}")
            return 0
    netlist = read_netlist(netlist_path, top)
    top = netlist.top
    for port in clocks + tuple(hold) + ("scan_in", "scan_out"):
        if port not in netlist.ports:
            sys.exit(f"FAIL scan shift: {top} has no port {port}")
    masters = {master for master, _ in netlist.instances.values()}
    print(f"netlist {netlist_path}: {len(netlist.instances)} instances of {len(masters)} cells")

    # Cell models
    stdcell = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    kit_files = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(stdcell, "empty.v")]
    macro_files = arguments.macro_model or sorted(glob.glob("tb/macros/*.sv"))
    models = read_models(kit_files)
    macros = read_models(macro_files)
    cells = os.path.join(work, "cells.v")
    shells, own, missing = write_models(cells, masters, models, macros)
    if missing:
        sys.exit(f"FAIL scan shift: no model for {', '.join(missing)}")
    combinational = [path for path in kit_files
                     if not any(model.sequential for model in read_models([path]).values())]
    print(f"models: {len(combinational)} kit files, {len(macro_files)} macro models, "
          f"{shells} shells around RVT cells, {own} own sequential models")

    # Chains from the wiring
    chains = trace_chains(netlist, models, arguments.chains, "scan_in", "scan_out")
    longest = max(len(flops) for flops, _, _ in chains)
    cycles = longest + arguments.extra_cycles

    # Patterns, one random bit per chain and cycle
    generator = random.Random(arguments.seed)
    pattern = [[generator.randrange(2) for _ in range(arguments.chains)] for _ in range(cycles)]
    with open(os.path.join(work, "patterns.hex"), "w") as out:
        for bits in pattern:
            out.write(f"{sum(bit << index for index, bit in enumerate(bits)):0{(arguments.chains + 3) // 4}x}\n")

    # Build and run
    bench = os.path.join(work, "scan_shift_tb.sv")
    write_testbench(bench, netlist, top, arguments.chains, cycles, arguments.period_ns,
                    hold, clocks, "scan_in", "scan_out")
    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "-Mdir", build, "-o", "scan_shift", bench, netlist_path, cells] + macro_files
    for path in combinational:
        command += ["-v", path]
    log = os.path.join(work, "build.log")
    with open(log, "w") as out:
        if subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"FAIL scan shift: the testbench does not build, see {log}")
    dump = os.path.join(work, "scan_out.hex")
    if os.path.exists(dump):
        os.remove(dump)
    log = os.path.join(work, "run.log")
    with open(log, "w") as out:
        status = subprocess.run([os.path.abspath(os.path.join(build, "scan_shift")), "+verilator+rand+reset+2",
                                 f"+verilator+seed+{arguments.seed}"], cwd=work, stdout=out, stderr=subprocess.STDOUT)
    if status.returncode != 0 or not os.path.exists(dump):
        sys.exit(f"FAIL scan shift: the simulation stopped, see {log}")
    with open(dump) as lines:
        samples = [int(line, 16) for line in lines if line.strip()]
    if len(samples) != cycles + 1:
        sys.exit(f"FAIL scan shift: {len(samples)} samples of scan_out, want {cycles + 1}")

    # Each chain must repeat the pattern after exactly its length
    failed = 0
    print(f"{'chain':>5} {'flops':>6} {'arrives':>8}  result")
    for index, (flops, inversions, fault) in enumerate(chains):
        polarity = inversions & 1
        delay = arrival(samples, pattern, index, polarity, cycles)
        other = arrival(samples, pattern, index, polarity ^ 1, cycles)
        problems = []
        if fault:
            problems.append(f"wiring {fault} after {len(flops)} flops")
        if delay is None and other is not None:
            problems.append(f"pattern arrives inverted after {other} cycles")
        elif delay is None:
            problems.append("pattern never arrives")
        elif delay != len(flops):
            problems.append(f"pattern arrives after {delay} cycles, not {len(flops)}")
        failed += bool(problems)
        shown = "-" if delay is None else str(delay)
        print(f"{index:>5} {len(flops):>6} {shown:>8}  {'; '.join(problems) or 'pass'}")

    total = sum(len(flops) for flops, _, _ in chains)
    if failed:
        print(f"FAIL scan shift: {failed} of {arguments.chains} chains, {total} flops traced")
        return 1
    print(f"PASS scan shift: {arguments.chains} chains, {total} flops, {cycles} cycles at {arguments.period_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
