#!/usr/bin/env python3
"""Floorplan and scan check of a placed DEF of pqi or pqi7."""

import argparse
import glob
import math
import os
import re
import sys

START_UTILIZATION = 0.43
REV2_UTILIZATION = 0.48
ASPECT = 3.6
CHAIN_COUNT = 16
SIGNAL_TOP_LAYER = 7

LINE_BUFFER = "fakeram7_2048x39"
RECORD_FIFO = re.compile(r"^u_recout\.")
# Each of the line buffer's two banks stores one line fewer than the
# kernel has taps, and the banks stand in four columns
KERNEL_TAPS = {"pqi": 9, "pqi_rev2": 9, "pqi7": 7}
LINE_BUFFER_COLUMNS = 4
NUMBER_WORDS = ("no", "one", "two", "three", "four", "five", "six", "seven", "eight")
CLOCK_PORTS = ("clk", "axil_clk")
SYNCHRONIZER = re.compile(r"^u_rst_(core|axil)\.")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")

WEST = re.compile(r"^(cam_.*|clk|axil_clk)$")
EAST = re.compile(r"^ref_.*$")
SOUTH = re.compile(r"^rec_.*$")
NORTH = re.compile(r"^(axil_(?!clk$).*|rst_n|test_mode|scan_.*)$")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_boxes = []


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and master is None:
                    site = words[1]
                elif words[0] == "SIZE" and site is not None:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    del master.pins[pin]
                    pin = None
                elif words[0] == "RECT" and pin is not None and pin in master.pins:
                    master.pin_boxes.append([float(value) for value in words[1:5]])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
    return masters, sites


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_layers = set()
        self.ended = set()
        self.pin_count = None
        self.pin_ports = {}
        self.pin_errors = []


def read_def(path):
    design = Design()
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) / design.units for value in re.findall(r"-?\d+", line)]
                    design.die = numbers[:4]
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    design.rows.append([x / design.units, y / design.units,
                                        (x + count * step) / design.units, words[2]])
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                    if section == "PINS":
                        design.pin_count = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                design.ended.add(section)
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            take_statement(design, section, statement)
            statement = []
    return design


def take_statement(design, section, words):
    units = design.units
    if section == "COMPONENTS" and words[0] == "-":
        status = None
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                location = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
        design.components[words[1]] = (words[2], status, location)
    elif section == "PINS" and words[0] == "-":
        layer = None
        location = None
        status = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                location = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        design.pins[words[1]] = (layer, status, location)
        try:
            design.pin_ports[words[1]] = parse_pin(words)
        except (ValueError, IndexError) as error:
            design.pin_errors.append(f"{words[1]}: {error}")
    elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
        numbers = [float(value) / units for value in words if re.fullmatch(r"-?\d+", value)]
        design.blockages.append(numbers[:4])
    elif section == "NETS" and words[0] == "-":
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design.nets[words[1]] = connections
    elif section == "SPECIALNETS":
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                design.special_layers.add(words[index + 1])


def parse_pin(words):
    """Ports of one PINS statement, with shapes and places in database units."""
    pin = {"use": "SIGNAL", "special": False, "ports": []}
    port = None
    index = 2
    while index < len(words) and words[index] != ";":
        if words[index] != "+":
            raise ValueError(f"unexpected '{words[index]}'")
        key = words[index + 1]
        if key in ("NET", "DIRECTION"):
            index += 3
        elif key == "USE":
            pin["use"] = words[index + 2]
            index += 3
        elif key == "SPECIAL":
            pin["special"] = True
            index += 2
        elif key == "PORT" or (key == "LAYER" and port is None):
            port = {"shapes": [], "status": None, "place": None, "orient": None}
            pin["ports"].append(port)
            index += 2 if key == "PORT" else 0
        elif key == "LAYER":
            if words[index + 3] != "(" or words[index + 6:index + 8] != [")", "("] or words[index + 10] != ")":
                raise ValueError("unreadable LAYER shape")
            box = [int(words[index + number]) for number in (4, 5, 8, 9)]
            port["shapes"].append((words[index + 2], box))
            index += 11
        elif key in ("PLACED", "FIXED", "FIRM", "COVER"):
            if port is None or words[index + 2] != "(" or words[index + 5] != ")":
                raise ValueError(f"unreadable {key} place")
            port["status"] = key
            port["place"] = (int(words[index + 3]), int(words[index + 4]))
            port["orient"] = words[index + 6]
            index += 7
        else:
            raise ValueError(f"unknown keyword '{key}'")
    return pin


def oriented_box(master, location):
    x, y, orient = location
    if orient in ("N", "S", "FN", "FS"):
        return [x, y, x + master.width, y + master.height]
    return [x, y, x + master.height, y + master.width]


def pin_side(master, orient):
    """Side of the macro that its signal pins face once placed."""
    centre = sum((box[0] + box[2]) / 2 for box in master.pin_boxes) / len(master.pin_boxes)
    side = "west" if centre < master.width / 2 else "east"
    if orient in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name or "")
    return int(found.group(1)) if found else 0


def read_make_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[?:]?=\s*(.*)$", line)
            if found:
                settings[found.group(1)] = found.group(2).strip()
    return settings


def netlist_area(path, masters):
    area = 0.0
    macro_area = 0.0
    with open(path) as netlist:
        for line in netlist:
            found = re.match(r"^\s*(\w+)\s+\S+\s*\($", line)
            if found and found.group(1) in masters:
                master = masters[found.group(1)]
                if master.kind.startswith("BLOCK"):
                    macro_area += master.width * master.height
                else:
                    area += master.width * master.height
    return area, macro_area


def check_outline(report, design, masters, core, strip, outline, netlist):
    width = core[2] - core[0]
    height = core[3] - core[1]
    base_width = width + strip if outline == "pqi_rev2" else width
    aspect = height / base_width
    report.item("outline aspect", abs(aspect / ASPECT - 1) < 0.02,
                f"core {width:.3f} x {height:.3f} um, base width {base_width:.3f} um, "
                f"height over width {aspect:.3f} (want {ASPECT})")

    fixed_area = 0.0
    cell_area = 0.0
    for name, (master_name, status, location) in design.components.items():
        master = masters[master_name]
        if master.kind.startswith("BLOCK"):
            fixed_area += master.width * master.height
        elif "SPACER" not in master.kind:
            cell_area += master.width * master.height
    placed = (fixed_area + cell_area) / (width * height)
    report.item("placed utilization", placed < 0.60,
                f"{100 * placed:.1f}% of the core (cells {cell_area:.0f} um2, macros {fixed_area:.0f} um2)")

    if netlist:
        synth_cells, synth_macros = netlist_area(netlist, masters)
        want = REV2_UTILIZATION if outline == "pqi_rev2" else START_UTILIZATION
        start = (synth_cells + synth_macros) / (width * height)
        report.item("starting utilization", abs(start - want) < 0.005,
                    f"{100 * start:.2f}% of the core from the synthesized netlist "
                    f"({synth_cells:.0f} um2 of cells, {synth_macros:.0f} um2 of macros), want {100 * want:.0f}%")


def check_macros(report, design, masters, core, strip_lx, outline):
    macros = []
    cells = []
    for name, (master_name, status, location) in design.components.items():
        master = masters[master_name]
        if location is None:
            continue
        box = oriented_box(master, location)
        if master.kind.startswith("BLOCK"):
            macros.append((name, master, location, box))
        elif "WELLTAP" not in master.kind and "ENDCAP" not in master.kind:
            cells.append((name, box))

    inside = [name for name, master, location, box in macros
              if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3]
    report.item("macros inside the core", not inside, ", ".join(inside) or f"{len(macros)} macros")

    upright = [name for name, master, location, box in macros if location[2] not in ("N", "FN", "S", "FS")]
    report.item("macros upright", not upright,
                ", ".join(upright) or "every macro keeps its M4 pins horizontal under the M5 straps")

    in_strip = [name for name, master, location, box in macros if box[2] > strip_lx + 1e-3]
    report.item("no macro in the east strip", not in_strip, ", ".join(in_strip) or f"east strip from x = {strip_lx:.3f} um")

    fixed = [name for name, (master_name, status, location) in design.components.items()
             if status in ("FIXED", "FIRM") and not masters[master_name].kind.startswith("BLOCK")
             and "WELLTAP" not in masters[master_name].kind and "ENDCAP" not in masters[master_name].kind
             and location is not None and oriented_box(masters[master_name], location)[2] > strip_lx + 1e-3]
    report.item("no fixed cell in the east strip", not fixed, ", ".join(fixed[:5]) or "taps and end caps aside")

    # Pins face open core: a 2 um probe beyond the pin edge meets no macro
    # and stays inside the core
    facing = []
    for name, master, location, box in macros:
        side = pin_side(master, location[2])
        probe = [box[2], box[1], box[2] + 2.0, box[3]] if side == "east" else [box[0] - 2.0, box[1], box[0], box[3]]
        blocked = probe[0] < core[0] - 1e-3 or probe[2] > core[2] + 1e-3
        blocked = blocked or any(overlaps(probe, other[3]) for other in macros if other[0] != name)
        if blocked:
            facing.append(name)
    report.item("macro pins face the channels", not facing, ", ".join(facing) or "every pin edge faces open core")

    keep_outs = []
    for name, master, location, box in macros:
        side = pin_side(master, location[2])
        edge = box[2] if side == "east" else box[0]
        found = any(abs((blockage[0] if side == "east" else blockage[2]) - edge) < 1e-3
                    and blockage[2] - blockage[0] >= 1.0 and blockage[1] <= box[1] + 1e-3 and blockage[3] >= box[3] - 1e-3
                    for blockage in design.blockages)
        if not found:
            keep_outs.append(name)
    report.item("pin-side keep-outs", not keep_outs, ", ".join(keep_outs) or "a placement blockage along every pin edge")

    obstacles = [box for name, master, location, box in macros] + design.blockages
    intruders = []
    for name, box in cells:
        shrunk = [box[0] + 1e-3, box[1] + 1e-3, box[2] - 1e-3, box[3] - 1e-3]
        if any(overlaps(shrunk, obstacle) for obstacle in obstacles):
            intruders.append(name)
    report.item("keep-outs respected", not intruders,
                ", ".join(intruders[:5]) or "no cell on a macro or in a keep-out")

    # Line buffer under the north edge, A1 on the west edge
    line_buffer = [(name, master, location, box) for name, master, location, box in macros if master.name == LINE_BUFFER]
    rows = 2 * (KERNEL_TAPS[outline] - 1) // LINE_BUFFER_COLUMNS
    want_shape = [rows] * LINE_BUFFER_COLUMNS
    columns = {}
    for entry in line_buffer:
        columns.setdefault(round(entry[3][0], 2), []).append(entry)
    shape = sorted(len(column) for column in columns.values())
    report.item(f"line buffer in {NUMBER_WORDS[LINE_BUFFER_COLUMNS]} columns of {NUMBER_WORDS[rows]}",
                shape == want_shape, f"columns of {shape}")
    if shape == want_shape:
        ordered = [columns[x] for x in sorted(columns)]
        tops = [max(entry[3][3] for entry in column) for column in ordered]
        report.item("line buffer under the north edge", all(core[3] - top < 0.05 for top in tops),
                    "column tops " + ", ".join(f"{top:.3f}" for top in tops) + f" against {core[3]:.3f} um")
        report.item("column A1 on the west edge", abs(ordered[0][0][3][0] - core[0]) < 1e-3,
                    f"A1 at x = {ordered[0][0][3][0]:.3f} um, core from {core[0]:.3f} um")
        want = ["east", "west", "east", "west"]
        sides = [sorted({pin_side(entry[1], entry[2][2]) for entry in column}) for column in ordered]
        report.item("column pins face A and B", sides == [[side] for side in want],
                    f"A1, A2, B1, B2 pins face {sides}")

    # The nine-tap outlines keep the items that they were signed off with,
    # so only the seven-tap one has its south band checked here
    if outline == "pqi7":
        check_south_band(report, design, masters, core, macros, line_buffer)


def check_south_band(report, design, masters, core, macros, line_buffer):
    small = [(name, master, location, box) for name, master, location, box in macros if master.name != LINE_BUFFER]
    band_top = min((box[1] for name, master, location, box in line_buffer), default=core[3])
    outside = [name for name, master, location, box in small if box[1] < core[1] - 1e-3 or box[3] > band_top + 1e-3]
    fifos = [name for name, master, location, box in small if RECORD_FIFO.match(name)]
    good = bool(line_buffer) and len(small) == 5 and len(fifos) == 1 and not outside
    detail = f"{len(small)} macros, {len(fifos)} of them the record FIFO, in a band {band_top - core[1]:.3f} um high"
    if outside:
        detail = "above the band: " + ", ".join(outside[:5]) + f"; {detail}"
    elif small:
        detail += f", the highest reaching {max(box[3] for name, master, location, box in small):.3f} um"
    report.item("small macros in the south band", good, detail)

    # Pin-edge distance to the middle of the record pins
    records = [location for name, (layer, status, location) in design.pins.items() if location and SOUTH.match(name)]
    if not records or len(fifos) != 1:
        report.item("record FIFO nearest the record pins", False,
                    f"{len(records)} record pins placed, {len(fifos)} record FIFO macros")
        return
    target = (sum(place[0] for place in records) / len(records), sum(place[1] for place in records) / len(records))
    distances = {}
    for name, master, location, box in small:
        edge = box[2] if pin_side(master, location[2]) == "east" else box[0]
        distances[name] = math.hypot(edge - target[0], (box[1] + box[3]) / 2 - target[1])
    fifo = fifos[0]
    nearest = min(distances, key=distances.get)
    easternmost = max(small, key=lambda entry: entry[3][2])[0]
    runner_up = min((distance for name, distance in distances.items() if name != fifo), default=float("inf"))
    report.item("record FIFO nearest the record pins", nearest == fifo and easternmost == fifo,
                f"{fifo} pin edge {distances[fifo]:.3f} um from the middle of {len(records)} record pins "
                f"at {target[0]:.3f} um, the next macro {runner_up:.3f} um"
                + ("" if nearest == fifo else f"; {nearest} is nearer")
                + ("" if easternmost == fifo else f"; {easternmost} stands east of it"))


def check_pins(report, design, core, strip_lx):
    die = design.die
    placed = [name for name, (layer, status, location) in design.pins.items() if location is None]
    report.item("every pin placed", not placed, ", ".join(placed[:5]) or f"{len(design.pins)} pins")

    def side(location):
        x, y = location
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    wrong = []
    for name, (layer, status, location) in design.pins.items():
        if location is None:
            continue
        for pattern, want in ((WEST, "west"), (EAST, "east"), (SOUTH, "south"), (NORTH, "north")):
            if pattern.match(name) and side(location) != want:
                wrong.append(f"{name} on the {side(location)}")
    report.item("pin sides", not wrong, ", ".join(wrong[:5]) or "camera and clocks west, reference east, records south, bus and test north")

    middle = (core[1] + core[3]) / 2
    band = 0.05 * (core[3] - core[1])
    far = [name for name, (layer, status, location) in design.pins.items()
           if location and WEST.match(name) and abs(location[1] - middle) > band]
    report.item("west pins at mid-height", not far, ", ".join(far[:5]) or f"within {band:.1f} um of {middle:.1f} um")

    unmatched = []
    for name, (layer, status, location) in design.pins.items():
        if not location or not name.startswith("cam_"):
            continue
        partner = design.pins.get("ref_" + name[4:])
        if partner is None or partner[2] is None or abs(partner[2][1] - location[1]) > 1e-3:
            unmatched.append(name)
    report.item("reference pins at the camera heights", not unmatched, ", ".join(unmatched[:5]) or "every ref_ pin level with its cam_ pin")

    in_strip = [name for name, (layer, status, location) in design.pins.items()
                if location and (NORTH.match(name) or SOUTH.match(name)) and location[0] > strip_lx - 1e-3]
    report.item("north and south pins clear of the east strip", not in_strip, ", ".join(in_strip[:5]) or f"all west of {strip_lx:.3f} um")


def signal_pin_boxes(design):
    """Layer and box of each signal pin, in half database units so that centres stay whole."""
    boxes = {}
    errors = list(design.pin_errors)
    if design.pin_count is None:
        errors.append("no PINS section")
    elif "PINS" not in design.ended:
        errors.append("PINS section not closed")
    elif design.pin_count != len(design.pins):
        errors.append(f"PINS declares {design.pin_count} pins, {len(design.pins)} read")
    for name, pin in design.pin_ports.items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["ports"]) != 1 or len(pin["ports"][0]["shapes"]) != 1:
            errors.append(f"{name} has other than one shape")
            continue
        port = pin["ports"][0]
        if port["place"] is None:
            errors.append(f"{name} is not placed")
            continue
        if port["orient"] != "N":
            errors.append(f"{name} has orientation {port['orient']}")
            continue
        layer, (x1, y1, x2, y2) = port["shapes"][0]
        x, y = port["place"]
        boxes[name] = (layer, (2 * (x + x1), 2 * (y + y1), 2 * (x + x2), 2 * (y + y2)))
    return boxes, errors


PIN_TABLE_HEADER = "name,side,layer,x,y,width,height,order,domain,flops"
CHAIN_ROW = re.compile(r"^chain\[(\d+)\]$")


def read_pin_table(path, units):
    """Outline, pins and scan chains of the base placement, as the pin table gives them."""
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or not lines[0].startswith("# Generated by "):
        raise ValueError("first line does not name its generator")
    if len(lines) < 2 or lines[1] != PIN_TABLE_HEADER:
        raise ValueError("second line is not the column header")
    outline = {}
    pins = {}
    chains = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split(",")

        # Chain rows carry only a name, a domain and a length
        if len(fields) == 10 and fields[1] == "scan":
            found = CHAIN_ROW.match(fields[0])
            if not found or any(fields[2:8]) or not fields[8] or not fields[9].isdigit() or int(fields[9]) < 1:
                raise ValueError(f"line {number} is not a scan chain")
            index = int(found.group(1))
            if index in chains:
                raise ValueError(f"line {number} repeats {fields[0]}")
            chains[index] = (fields[8], int(fields[9]))
            continue

        if len(fields) != 8:
            raise ValueError(f"line {number} has {len(fields)} fields")
        name, side, layer = fields[:3]
        try:
            x, y, width, height = (round(2 * float(value) * units) for value in fields[3:7])
            order = int(fields[7]) if fields[7] else None
        except ValueError:
            raise ValueError(f"line {number} has a field that is not a number")
        box = (x - width // 2, y - height // 2, x + width // 2, y + height // 2)
        if side == "outline" and name in ("die", "core") and not layer and order is None:
            outline[name] = box
        elif side in ("west", "east", "south", "north") and layer and order:
            pins[name] = {"side": side, "layer": layer, "box": box, "order": order}
        else:
            raise ValueError(f"line {number} is neither a pin nor an outline box")
        if name in outline and name in pins:
            raise ValueError(f"line {number} repeats {name}")
    if set(outline) != {"die", "core"}:
        raise ValueError("die or core missing")
    return outline, pins, chains


def check_pin_table(report, design, core, site_width, outline_name, table_path):
    names = ["pins as in the pin table"]
    if outline_name == "pqi_rev2":
        names += ["east edge moved by the strip", "north and south pins at the base places",
                  "reference pins in the base order", "reference pins at the base heights on the east edge"]
    else:
        names += ["outline as in the pin table"]
    boxes, errors = signal_pin_boxes(design)
    units = int(design.units)
    try:
        outline, table = read_pin_table(table_path, units)[:2]
    except (OSError, ValueError) as error:
        errors.append(f"pin table {table_path}: {error}")
    if errors:
        for name in names:
            report.item(name, False, "; ".join(errors[:3]))
        return

    def microns(value):
        return value / (2 * units)

    def text(box):
        return "(" + " ".join(f"{microns(value):.3f}" for value in box) + ")"

    die = tuple(round(2 * value * units) for value in design.die)
    core_box = tuple(round(2 * value * units) for value in core)
    base_core = outline["core"]
    site = round(2 * site_width * units)
    base_sites = (base_core[2] - base_core[0]) // site
    strip = math.ceil(base_sites * (1 - START_UTILIZATION / REV2_UTILIZATION) - 1e-9) * site
    shift = strip if outline_name == "pqi_rev2" else 0

    def expected(name):
        layer, box = table[name]["layer"], table[name]["box"]
        if table[name]["side"] == "east":
            box = (box[0] - shift, box[1], box[2] - shift, box[3])
        return layer, box

    missing = sorted(set(table) - set(boxes))
    extra = sorted(set(boxes) - set(table))
    moved = [name for name in sorted(set(table) & set(boxes)) if boxes[name] != expected(name)]
    problems = [f"{name} not placed" for name in missing[:3]] + [f"{name} not in the table" for name in extra[:3]]
    problems += [f"{name} {boxes[name][0]} {text(boxes[name][1])} for {expected(name)[0]} {text(expected(name)[1])}"
                 for name in moved[:3]]
    rule = f", east pins {microns(shift):.3f} um west" if shift else ""
    report.item(names[0], not (missing or extra or moved),
                "; ".join(problems) + (f" ({len(missing)} missing, {len(extra)} extra, {len(moved)} moved)" if problems else
                                       f"{len(boxes)} pins on their layers, places and sizes{rule}"))

    if outline_name != "pqi_rev2":
        same = die == outline["die"] and core_box == base_core
        report.item(names[1], same, f"die {text(die)} and core {text(core_box)} um"
                    + ("" if same else f" for die {text(outline['die'])} and core {text(base_core)} um"))
        return

    base_die = outline["die"]
    want_die = base_die[:2] + (base_die[2] - strip, base_die[3])
    want_core = base_core[:2] + (base_core[2] - strip, base_core[3])
    report.item(names[1], die == want_die and core_box == want_core,
                f"strip {microns(strip):.3f} um ({strip // site} sites) from a base core {microns(base_core[2] - base_core[0]):.3f} um wide, "
                f"die {text(die)} for {text(want_die)}, core {text(core_box)} for {text(want_core)} um")

    wrong = [name for name, entry in sorted(table.items()) if entry["side"] in ("north", "south")
             and boxes.get(name) != (entry["layer"], entry["box"])]
    count = sum(1 for entry in table.values() if entry["side"] in ("north", "south"))
    report.item(names[2], not wrong, ", ".join(
        f"{name} {boxes[name][0]} {text(boxes[name][1])}" if name in boxes else f"{name} not placed"
        for name in wrong[:4]) + (f" ({len(wrong)} of {count})" if wrong else f"{count} pins as in the base"))

    references = sorted((entry["order"], name) for name, entry in table.items() if entry["side"] == "east")
    base_order = [name for order, name in references]
    placed_order = [name for y, name in sorted((boxes[name][1][1], name) for name in base_order if name in boxes)]
    first = next((index for index, (have, want) in enumerate(zip(placed_order, base_order)) if have != want), None)
    in_order = placed_order == base_order
    report.item(names[3], in_order, f"{len(base_order)} pins from {base_order[0]} to {base_order[-1]}" if in_order else
                f"{len(placed_order)} of {len(base_order)} placed" + (
                    f", {placed_order[first]} where the base has {base_order[first]}" if first is not None else ""))

    off = []
    for name in base_order:
        layer, box = table[name]["layer"], table[name]["box"]
        have = boxes.get(name)
        if have is None or have[0] != layer or (have[1][1], have[1][3]) != (box[1], box[3]) \
                or have[1][2] - have[1][0] != box[2] - box[0] or have[1][2] != die[2]:
            off.append(name)
    report.item(names[4], not off, ", ".join(
        f"{name} {boxes[name][0]} {text(boxes[name][1])}" if name in boxes else f"{name} not placed"
        for name in off[:4]) + (f" ({len(off)} of {len(base_order)})" if off else
                                f"{len(base_order)} pins on {sorted({table[name]['layer'] for name in base_order})} "
                                f"at x = {microns(die[2]):.3f} um"))


def check_layers(report, design, settings, flow_dir):
    too_high = {}
    for key in ("MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        if key in settings and layer_number(settings[key]) > SIGNAL_TOP_LAYER:
            too_high[key] = settings[key]
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as script:
            for number, line in enumerate(script, 1):
                code = line.split("#")[0]
                if re.search(r"\bM(8|9)\b", code):
                    too_high[f"{os.path.basename(path)}:{number}"] = code.strip()
    pins = {layer for layer, status, location in design.pins.values() if layer}
    for layer in pins | design.special_layers:
        if layer_number(layer) > SIGNAL_TOP_LAYER:
            too_high[f"layout {layer}"] = layer
    report.item("routing layers M1 to M7", not too_high,
                ", ".join(f"{key} {value}" for key, value in too_high.items()) or
                f"settings top {settings.get('MAX_ROUTING_LAYER')}, pins on {sorted(pins)}, grid on {sorted(design.special_layers)}")


class ScanChains:
    """Chains traced from scan_in[i] through SI and QN of the scan flops to scan_out[i]."""

    def __init__(self, design, masters, chain_count=CHAIN_COUNT):
        self.design = design
        self.masters = masters
        self.pins_of = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.pins_of[(instance, pin)] = net
        self.roots = {}
        self.flops = {name for name, (master, status, location) in design.components.items() if master.startswith("SDF")}

        # Each chain, with the repeaters on its way and the nets it runs on
        self.chains = []
        self.routes = []
        self.broken = []
        on_chain = set()
        for index in range(chain_count):
            net = self.pins_of.get(("PIN", f"scan_in[{index}]"))
            chain = []
            route = {"cells": [], "nets": [net] if net else []}
            seen = set()
            while net is not None:
                following = self.next_flops(net, seen, [])
                if len(following) != 1 or following[0][0] in on_chain:
                    break
                flop, repeaters = following[0]
                chain.append(flop)
                on_chain.add(flop)
                route["cells"] += repeaters + [flop]
                route["nets"] += [self.pins_of.get((repeater, "Y")) for repeater in repeaters]
                net = self.pins_of.get((flop, "QN"))
                route["nets"].append(net)
            tail = self.port_route(net, f"scan_out[{index}]") if chain else None
            if tail is None:
                self.broken.append(index)
            else:
                route["cells"] += tail
                route["nets"] += [self.pins_of.get((repeater, "Y")) for repeater in tail]
            self.chains.append(chain)
            self.routes.append(route)
        self.left_out = self.flops - on_chain

        # Clock domain of each chain, or all the domains of a mixed one
        self.domains = []
        for chain in self.chains:
            self.domains.append(sorted({self.clock_root(self.pins_of.get((flop, "CLK"))) for flop in chain}))

    def master_of(self, instance):
        return self.masters[self.design.components[instance][0]]

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if instance != "PIN" and self.master_of(instance).pins.get(pin) == "OUTPUT":
                return instance, pin
        return None

    def clock_path(self, net):
        """Cells and nets from a clock pin's net back to its port, through buffers, inverters and gates."""
        cells = []
        nets = []
        for _ in range(64):
            if net is None:
                break
            nets.append(net)
            ports = [pin for instance, pin in self.design.nets.get(net, []) if instance == "PIN"]
            if ports:
                return ports[0], cells, nets
            source = self.driver(net)
            if source is None:
                break
            name = self.master_of(source[0]).name
            if name.startswith("ICG"):
                net = self.pins_of.get((source[0], "CLK"))
            elif REPEATER.match(name):
                net = self.pins_of.get((source[0], "A"))
            else:
                break
            cells.append(source[0])
        return "", cells, nets

    def clock_root(self, net):
        if net not in self.roots:
            self.roots[net] = self.clock_path(net)[0]
        return self.roots[net]

    def next_flops(self, net, seen, repeaters):
        found = []
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN" or (instance, pin) in seen:
                continue
            seen.add((instance, pin))
            name = self.master_of(instance).name
            if pin == "SI" and instance in self.flops:
                found.append((instance, repeaters))
            elif self.master_of(instance).pins.get(pin) == "INPUT" and REPEATER.match(name):
                found.extend(self.next_flops(self.pins_of.get((instance, "Y")), seen, repeaters + [instance]))
        return found

    def port_route(self, net, port, depth=0):
        """Repeaters from a net to a port, or None if the port is out of reach."""
        # Repair strings up to a dozen inverters from a chain's last flop to a
        # far scan_out pin
        if net is None or depth > 24:
            return None
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN" and pin == port:
                return []
            if instance != "PIN" and self.master_of(instance).pins.get(pin) == "INPUT" \
                    and REPEATER.match(self.master_of(instance).name):
                rest = self.port_route(self.pins_of.get((instance, "Y")), port, depth + 1)
                if rest is not None:
                    return [instance] + rest
        return None

    def domain_totals(self):
        totals = {}
        for flop in self.flops:
            domain = self.clock_root(self.pins_of.get((flop, "CLK")))
            totals[domain] = totals.get(domain, 0) + 1
        return totals


def read_eco_chains(path):
    """Flops that an ECO adds, each with the chain index that takes it."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# Generated by "):
        raise ValueError("first line does not name its generator")
    if len(lines) < 2 or lines[1] != "register,domain,chain":
        raise ValueError("second line is not the column header")
    rows = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split(",")
        if len(fields) != 3 or not fields[2].isdigit() or fields[0] in rows:
            raise ValueError(f"line {number} is not a flop, a domain and a chain")
        rows[fields[0]] = (fields[1], int(fields[2]))
    return rows


def check_scan(report, design, masters, table_path, eco_path=None):
    scan = ScanChains(design, masters)
    chains = scan.chains
    flops = scan.flops
    plain = [name for name, (master, status, location) in design.components.items()
             if master.startswith(("DFF", "ASYNC")) and not SYNCHRONIZER.match(name)]
    report.item("every flop but the synchronizers is a scan flop", not plain,
                ", ".join(plain[:5]) or f"{len(flops)} scan flops")

    report.item("sixteen chains from scan_in to scan_out", not scan.broken,
                ", ".join(f"scan_in[{index}]" for index in scan.broken)
                or f"{sum(len(chain) for chain in chains)} flops on {CHAIN_COUNT} chains")

    report.item("every scan flop on a chain", not scan.left_out, ", ".join(sorted(scan.left_out)[:5]) or "none left out")

    synchronizers = [flop for chain in chains for flop in chain if SYNCHRONIZER.match(flop)]
    ends = [chain[-1] for chain in chains if chain and SYNCHRONIZER.match(chain[-1]) and "stage1" in chain[-1]]
    report.item("synchronizers off the chains", not synchronizers and not ends,
                ", ".join(synchronizers + ends) or "no chain holds or ends on a synchronizer")

    mixed = [f"chain {index} has {found}" for index, found in enumerate(scan.domains) if len(found) > 1]
    domains = [found[0] if found else "" for found in scan.domains]
    report.item("each chain in one clock domain", not mixed, "; ".join(mixed) or ", ".join(
        f"{index}:{domain}" for index, domain in enumerate(domains)))

    for domain, count in sorted(scan.domain_totals().items()):
        lengths = [len(chain) for chain, owner in zip(chains, domains) if owner == domain]
        share = CHAIN_COUNT * count / max(1, len(flops))
        fair = len(lengths) == 1 if share < 1 else abs(len(lengths) - share) < 1
        balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
        spread = f"{min(lengths)} to {max(lengths)}" if lengths else "no"
        report.item(f"chains of {domain}", fair and balanced,
                    f"{count} flops, {len(lengths)} chains of {spread} flops, share {share:.2f}")

    # The chain map of the pin table holds in both outlines
    try:
        table = read_pin_table(table_path, int(design.units))[2]
        problem = None
    except (OSError, ValueError) as error:
        table = {}
        problem = f"pin table {table_path}: {error}"
    # An ECO's flops lengthen the chains that its chain table gives them
    if eco_path:
        try:
            eco = read_eco_chains(eco_path)
        except (OSError, ValueError) as error:
            eco = {}
            problem = problem or f"ECO chain table {eco_path}: {error}"
        added = {}
        for flop, (domain, index) in eco.items():
            added[index] = added.get(index, 0) + 1
            if index in table and table[index][0] != domain:
                problem = problem or f"ECO chain table puts {flop} ({domain}) on chain {index} of {table[index][0]}"
        table = {index: (domain, length + added.get(index, 0)) for index, (domain, length) in table.items()}
        where = {flop.replace("\\", ""): index for index, chain in enumerate(chains) for flop in chain}
        misplaced = [f"{flop} on {where.get(flop, 'no chain')}, the table gives {index}"
                     for flop, (domain, index) in sorted(eco.items()) if where.get(flop) != index]
        report.item("scan/eco chain table", not problem and not misplaced and bool(eco),
                    problem or "; ".join(misplaced[:3])
                    or f"{len(eco)} added flops, each on the chain that the table gives")

    for index in range(CHAIN_COUNT):
        have = (domains[index], len(chains[index]))
        want = table.get(index)
        if problem or want is None:
            good, detail = False, problem or "not in the pin table"
        elif index in scan.broken:
            good, detail = False, f"broken after {len(chains[index])} flops, the pin table has {want[0]}, {want[1]} flops"
        elif len(scan.domains[index]) != 1:
            good, detail = False, f"mixes {', '.join(scan.domains[index])}"
        else:
            good = have == want
            detail = f"{have[0]}, {have[1]} flops" + (", as in the pin table" if good else
                                                       f" where the pin table has {want[0]}, {want[1]} flops")
        report.item(f"scan/chain[{index}]", good, detail)


SPARE_TABLE_HEADER = "name,cluster,master,clock,x,y,orient"
# The one late change so far (MIN_AREA) needed these flops within 30 um
# of the unit's median place
SPARE_REACH = 30.0
SPARE_NEEDS = {"u_csr": {"clk": 8, "axil_clk": 8}, "u_blob": {"clk": 16}}
SPARE_NAME = re.compile(r"^spare_(\w+)_(\d+)$")
# The three easternmost south clusters, nearest the record FIFO, hold four
# of each of these gates, and every other cluster two
FIFO_MIX = ("AOI21x1", "OAI21x1", "XOR2x1", "XNOR2x1")
FIFO_MIX_COUNTS = (2, 4)
FIFO_CLUSTERS = 3
SOUTH_CLUSTER = re.compile(r"^south_\d+$")
REVISION_TIE = re.compile(r"^u_csr\.u_revision\.g_bit\\\[(\d+)\\\]\.g_(zero|one)\.u_tie$")


def read_spare_table(path, masters):
    """Spare cells by cluster, in the table's order."""
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or not lines[0].startswith("# Generated by "):
        raise ValueError("first line does not name its generator")
    if len(lines) < 2 or lines[1] != SPARE_TABLE_HEADER:
        raise ValueError("second line is not the column header")
    clusters = {}
    names = set()
    for number, line in enumerate(lines[2:], 3):
        fields = line.split(",")
        if len(fields) != 7:
            raise ValueError(f"line {number} has {len(fields)} fields")
        name, cluster, master, clock, x, y, orient = fields
        found = SPARE_NAME.match(name)
        if not found or found.group(1) != cluster or name in names:
            raise ValueError(f"line {number}: {name} is not a new spare_{cluster}_<index>")
        if master not in masters or clock not in ("",) + CLOCK_PORTS or orient not in ("N", "FS", "FN", "S"):
            raise ValueError(f"line {number} has an unknown master, clock or orientation")
        if bool(clock) != master.startswith("SDF"):
            raise ValueError(f"line {number}: only a scan flop has a clock")
        try:
            place = (float(x), float(y))
        except ValueError:
            raise ValueError(f"line {number} has a place that is not a number")
        names.add(name)
        clusters.setdefault(cluster, []).append({"name": name, "master": master, "clock": clock,
                                                 "place": place, "orient": orient})
    for cluster, cells in clusters.items():
        if sum(1 for cell in cells if cell["master"].startswith("TIELO")) != 1:
            raise ValueError(f"cluster {cluster} has other than one tie-low cell")
    return clusters


USED_SPARES_HEADER = "spare,cluster,master,patch_cell"


def read_used_spares(path, clusters):
    """The metal-only ECO's list of used spares: each spare by name, with the patch cell it stands for."""
    table = {cell["name"]: (cluster, cell["master"]) for cluster, cells in clusters.items() for cell in cells}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != USED_SPARES_HEADER:
        raise ValueError("first line is not the column header")
    used = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 4 or not all(fields):
            raise ValueError(f"line {number} has {len(fields)} fields or an empty one")
        spare, cluster, master, patch_cell = fields
        if spare in used:
            raise ValueError(f"line {number}: {spare} is used twice")
        if table.get(spare) != (cluster, master):
            raise ValueError(f"line {number}: {spare} is not a {master} of cluster {cluster} in the spare table")
        used[spare] = patch_cell
    return used


def buffer_path(scan, net, port, inverter_pairs=False):
    """Problem with the way from a net back to a port, which must run through buffers alone, or also
    through an even number of inverters where inverter_pairs is set."""
    root, cells, nets = scan.clock_path(net)
    inverters = [cell for cell in cells if scan.master_of(cell).name.startswith("INV")] if inverter_pairs else []
    others = [cell for cell in cells if not scan.master_of(cell).name.startswith("BUF") and cell not in inverters]
    if root != port:
        return f"reaches {root or 'no port'}, not {port}", cells
    if others:
        return f"passes {scan.master_of(others[0]).name} {others[0]}", cells
    if len(inverters) % 2:
        return f"is inverted by {len(inverters)} inverters, the first {inverters[0]}", cells
    return None, cells


def check_spares(report, design, masters, table_path, strip_lx, tree, used_path=None):
    try:
        clusters = read_spare_table(table_path, masters)
    except (OSError, ValueError) as error:
        report.item("spares/table", False, f"spare table {table_path}: {error}")
        return {}
    used = {}
    if used_path:
        try:
            used = read_used_spares(used_path, clusters)
        except (OSError, ValueError) as error:
            report.item("spares/used list", False, f"{used_path}: {error}")
            return {}
        report.item("spares/used list", True, f"{len(used)} spares used by the change, each in the spare table")
    listed = {cell["name"] for cells in clusters.values() for cell in cells}
    flops = sum(1 for cells in clusters.values() for cell in cells if cell["clock"])
    area = sum(masters[cell["master"]].width * masters[cell["master"]].height
               for cells in clusters.values() for cell in cells)
    report.item("spares/table", True, f"{len(listed)} cells with {flops} flops in {len(clusters)} clusters, {area:.1f} um2")

    south = sorted((sum(cell["place"][0] for cell in cells) / len(cells), cluster)
                   for cluster, cells in clusters.items() if SOUTH_CLUSTER.match(cluster))
    near_fifo = {cluster for x, cluster in south[-FIFO_CLUSTERS:]}

    scan = ScanChains(design, masters)
    pins_of = scan.pins_of
    for cluster, cells in clusters.items():
        names = {cell["name"] for cell in cells}
        tie = next(cell["name"] for cell in cells if cell["master"].startswith("TIELO"))
        low = pins_of.get((tie, "L")) if tie in design.components else None
        problems = []
        want = FIFO_MIX_COUNTS[cluster in near_fifo]
        for gate in FIFO_MIX:
            count = sum(1 for cell in cells if cell["master"].split("_ASAP7")[0] == gate)
            if count != want:
                problems.append(f"the table gives {count} {gate} for {want}"
                                + (", being nearest the record FIFO" if cluster in near_fifo else ""))
        if low is None:
            problems.append(f"tie {tie} drives no net")
        else:
            strangers = [instance for instance, pin in design.nets[low] if instance not in names]
            if strangers:
                problems.append(f"tie net {low} also reaches {strangers[0]}")
        leaves = set()
        taken = 0
        for cell in cells:
            name = cell["name"]
            if name not in design.components:
                problems.append(f"{name} missing")
                continue
            # A spare that a change took has left the tie-low or drives a
            # net, and must be on the list of used spares
            changed = []
            master, status, location = design.components[name]
            x, y = cell["place"]
            if master != cell["master"]:
                problems.append(f"{name} is {master} for {cell['master']}")
            if status != "FIXED":
                problems.append(f"{name} is {status or 'unplaced'}, not FIXED")
            if location is None or abs(location[0] - x) > 5e-4 or abs(location[1] - y) > 5e-4 \
                    or location[2] != cell["orient"]:
                have = f"{location[0]:.3f} {location[1]:.3f} {location[2]}" if location else "nowhere"
                problems.append(f"{name} at {have} for {x:.3f} {y:.3f} {cell['orient']}")
            for pin, direction in masters[master].pins.items():
                net = pins_of.get((name, pin))
                if cell["clock"] and pin == "CLK":
                    problem, way = buffer_path(scan, net, cell["clock"])
                    if problem is None and tree and not way:
                        problem = "not on the tree"
                    if problem:
                        problems.append(f"{name} CLK {problem}")
                    elif way:
                        leaves.add(way[0])
                elif cell["clock"] and pin == "SE":
                    # repair may drive a branch of the scan-enable tree through an inverter pair
                    problem = buffer_path(scan, net, "scan_en", inverter_pairs=True)[0]
                    if problem:
                        problems.append(f"{name} SE {problem}")
                elif cell["clock"] and pin in ("SI", "QN"):
                    continue
                elif direction == "INPUT" and net is None:
                    problems.append(f"{name} {pin} on no net")
                elif direction == "INPUT" and net != low:
                    changed.append(f"{name} {pin} on {net}, not on the tie")
                elif direction == "OUTPUT" and pin != "L" and net is not None:
                    changed.append(f"{name} {pin} drives {net}")
            if changed and name not in used:
                problems.append(changed[0] + ", and it is not on the list of used spares")
            elif name in used and not changed:
                problems.append(f"{name} is on the list of used spares for {used[name]}, but it is still free")
            taken += bool(changed)
        xs = [cell["place"][0] for cell in cells] + [cell["place"][0] + masters[cell["master"]].width for cell in cells]
        ys = [cell["place"][1] for cell in cells] + [cell["place"][1] + masters[cell["master"]].height for cell in cells]
        detail = f"{len(cells)} cells in {min(xs):.3f} {min(ys):.3f} to {max(xs):.3f} {max(ys):.3f} um, tied to {low}"
        if leaves:
            detail += f", flops on {len(leaves)} ungated {'leaf' if len(leaves) == 1 else 'leaves'}"
        if taken:
            detail += f", {taken} used by the change"
        report.item(f"spares/{cluster}", not problems,
                    "; ".join(problems[:3]) + (f" ({len(problems)} problems)" if len(problems) > 3 else "") or detail)

    for unit, needs in SPARE_NEEDS.items():
        places = [location for name, (master, status, location) in design.components.items()
                  if location and name.startswith(unit + ".") and not masters[master].kind.startswith("BLOCK")]
        if not places:
            report.item(f"spares near {unit}", False, f"{unit} has no placed cell")
            continue
        middle = [sorted(place[axis] for place in places)[len(places) // 2] for axis in (0, 1)]
        near = {}
        for cells in clusters.values():
            for cell in cells:
                location = design.components.get(cell["name"], (None, None, None))[2]
                if cell["clock"] and location and math.hypot(location[0] - middle[0], location[1] - middle[1]) <= SPARE_REACH:
                    near[cell["clock"]] = near.get(cell["clock"], 0) + 1
        short = [clock for clock, count in needs.items() if near.get(clock, 0) < count]
        report.item(f"spares near {unit}", not short,
                    ", ".join(f"{near.get(clock, 0)} {clock}" for clock in needs) +
                    f" flops within {SPARE_REACH:.0f} um of the median place {middle[0]:.1f} {middle[1]:.1f} of "
                    f"{len(places)} cells, want " + ", ".join(f"{count} {clock}" for clock, count in needs.items()))

    unlisted = sorted(name for name in design.components if name.startswith("spare_") and name not in listed)
    report.item("spares/unlisted", not unlisted, ", ".join(unlisted[:5]) or "every spare_* cell is in the table")

    east = []
    for name, (master, status, location) in design.components.items():
        if name.startswith("spare_") and location and oriented_box(masters[master], location)[2] > strip_lx + 1e-3:
            east.append(name)
    report.item("spares/east strip", not east, ", ".join(sorted(east)[:5]) or f"every spare west of {strip_lx:.3f} um")
    return used


def check_revision(report, design, used=None):
    """The revision's eight tie cells, each driving its bit of the ID, or on a stub net with no
    load where a metal change drives the bit from a used spare that stands for a tie of the other level."""
    pins_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pins_of[(instance, pin)] = net
    moved = {}
    for spare, patch_cell in (used or {}).items():
        found = REVISION_TIE.match(patch_cell.replace("[", "\\[").replace("]", "\\]"))
        if found:
            moved[int(found.group(1))] = (spare, found.group(2))
    problems = []
    bits = {}
    value = 0
    for name, (master, status, location) in design.components.items():
        found = REVISION_TIE.match(name)
        if not found:
            continue
        bit, level = int(found.group(1)), found.group(2)
        bits[bit] = name
        pin = "L" if level == "zero" else "H"
        if not master.startswith("TIELO" if level == "zero" else "TIEHI"):
            problems.append(f"{name} is {master}")
        net = pins_of.get((name, pin))
        want = f"u_csr.revision\\[{bit}\\]"
        if bit in moved:
            spare, new_level = moved[bit]
            driver = [(instance, spare_pin) for instance, spare_pin in design.nets.get(want, []) if instance == spare]
            if new_level == level or not driver:
                problems.append(f"bit {bit}: {spare} for the {new_level} tie "
                                f"{'drives' if driver else 'does not drive'} {want}")
            # The old tie stays in the netlist on a stub net of its own
            loads = [f"{instance}/{load_pin}" for instance, load_pin in design.nets.get(net, []) if instance != name]
            if net is None:
                problems.append(f"bit {bit}: {name} drives no net and leaves the netlist")
            elif net == want or loads:
                problems.append(f"bit {bit}: the old tie {name} still reaches {', '.join(loads[:3]) or want} on {net}")
            level = new_level
        elif net != want:
            problems.append(f"{name} drives {net or 'no net'}, not {want}")
        elif len(design.nets[net]) < 2:
            problems.append(f"{net} reaches nothing")
        value |= (level == "one") << bit
    if sorted(bits) != list(range(8)):
        problems.insert(0, f"tie cells for bits {sorted(bits)}")
    changed = f", {'bits' if len(moved) > 1 else 'bit'} {', '.join(str(bit) for bit in sorted(moved))} from used spares" \
        if moved else ""
    report.item("revision tie cells", not problems, "; ".join(problems[:3]) or
                f"eight tie cells, each on its bit of u_csr.revision{changed}: revision 0x{value:02X}")


def platform_lefs(extra):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    return lefs + sorted(glob.glob(os.path.join(platform, "fakeram7_*.lef"))) + extra


def core_of(design, masters, sites):
    """Core box from the rows and the macros that cut them."""
    fixed_boxes = [oriented_box(masters[master], location)
                   for master, status, location in design.components.values()
                   if location and masters[master].kind.startswith("BLOCK")]
    rows = design.rows
    return [min([row[0] for row in rows] + [box[0] for box in fixed_boxes]),
            min([row[1] for row in rows] + [box[1] for box in fixed_boxes]),
            max([row[2] for row in rows] + [box[2] for box in fixed_boxes]),
            max([row[1] + sites[row[3]][1] for row in rows] + [box[3] for box in fixed_boxes])]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings")
    parser.add_argument("--outline", default="pqi", choices=sorted(KERNEL_TAPS))
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF")
    parser.add_argument("--pins", default="flow/pins.csv", help="pin table of the base placement")
    parser.add_argument("--eco-chains", help="chain table of the flops that an ECO adds")
    parser.add_argument("--spares", default="flow/spares.csv", help="spare table of the base placement")
    parser.add_argument("--tree", action="store_true", help="the clock tree is built: spare flops on its leaves")
    parser.add_argument("--used-spares", help="list of the spares that a metal-only change used")
    arguments = parser.parse_args()

    masters, sites = read_lef(platform_lefs(arguments.lef))
    design = read_def(arguments.def_file)
    settings = read_make_settings(arguments.config)
    core = core_of(design, masters, sites)
    if arguments.outline == "pqi_rev2":
        strip = (core[2] - core[0]) * (REV2_UTILIZATION / START_UTILIZATION - 1)
        strip_lx = core[2]
    else:
        strip = (core[2] - core[0]) * (1 - START_UTILIZATION / REV2_UTILIZATION)
        strip_lx = core[2] - strip
    print(f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} um, east strip {strip:.3f} um")

    report = Report()
    check_outline(report, design, masters, core, strip, arguments.outline, arguments.netlist)
    check_macros(report, design, masters, core, strip_lx, arguments.outline)
    check_pins(report, design, core, strip_lx)
    check_pin_table(report, design, core, sites[design.rows[0][3]][0], arguments.outline, arguments.pins)
    check_layers(report, design, settings, os.path.dirname(os.path.abspath(arguments.config)))
    check_scan(report, design, masters, arguments.pins, arguments.eco_chains)
    used = check_spares(report, design, masters, arguments.spares, strip_lx, arguments.tree, arguments.used_spares)
    check_revision(report, design, used)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
