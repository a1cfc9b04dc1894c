#!/usr/bin/env python3
"""Checks a block's LEF abstract against the final DEF it was written from."""

import argparse
import re
import sys

SIGNAL_LAYERS = {f"M{number}" for number in range(1, 8)}
CHIP_LAYERS = {"M8", "M9"}


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"FAIL {path}: no PINS section")
    pins = {}
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        pending = []
        for word in re.finditer(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                r"|\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry):
            if word.group(1):
                pending.append((word.group(1), *[int(v) for v in word.group(2, 3, 4, 5)]))
                continue
            x, y, orient = int(word.group(6)), int(word.group(7)), word.group(8)
            if orient != "N":
                raise SystemExit(f"FAIL {path}: pin {name} has orientation {orient}, which this check does not handle")
            for layer, left, bottom, right, top in pending:
                shapes.append((layer, (left + x) / units, (bottom + y) / units,
                               (right + x) / units, (top + y) / units))
            pending = []
        pins[name] = {"direction": direction, "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return [value / units for value in die], pins


def read_lef(path):
    with open(path) as handle:
        lines = [line.split("#")[0].strip() for line in handle]
    macros = {}
    macro = pin = None
    layer = None
    in_port = in_obs = False
    for number, line in enumerate(lines, 1):
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"name": words[1], "pins": {}, "obs": {}, "size": None, "class": None}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None and not in_obs:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[-4:])
            if in_port and pin is not None:
                pin["shapes"].append((layer, *rect))
            elif in_obs:
                macro["obs"].setdefault(layer, []).append(rect)
            else:
                raise SystemExit(f"FAIL {path}:{number}: a RECT outside any port or obstruction")
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "END":
            if in_port:
                in_port = False
            elif in_obs:
                in_obs = False
            elif pin is not None:
                pin = None
            elif len(words) > 1 and words[1] == macro["name"]:
                macro = None
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell", required=True)
    options = parser.parse_args()

    die, def_pins = read_def(options.def_file)
    macros = read_lef(options.lef)
    faults = []
    if options.cell not in macros:
        raise SystemExit(f"FAIL LEF abstract: no MACRO {options.cell} in {options.lef}")
    macro = macros[options.cell]

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["class"] != "BLOCK":
        faults.append(f"class {macro['class']}, not BLOCK")
    if macro["size"] is None or abs(macro["size"][0] - width) > 1e-3 or abs(macro["size"][1] - height) > 1e-3:
        faults.append(f"size {macro['size']} against the die {width:.3f} x {height:.3f}")

    # Signal pins: same names, directions, layers and shapes
    signals = {name: pin for name, pin in def_pins.items() if pin["use"] == "SIGNAL"}
    lef_signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
    for name in sorted(set(signals) - set(lef_signals)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(lef_signals) - set(signals)):
        faults.append(f"pin {name} is not in the layout")
    layers = {}
    for name in sorted(set(signals) & set(lef_signals)):
        expected, found = signals[name], lef_signals[name]
        if expected["direction"] != found["direction"]:
            faults.append(f"pin {name} is {found['direction']}, the layout has {expected['direction']}")
        wanted = sorted((shape[0], *[round(value, 3) for value in shape[1:]]) for shape in expected["shapes"])
        given = sorted((shape[0], *[round(value, 3) for value in shape[1:]]) for shape in found["shapes"])
        if wanted != given:
            faults.append(f"pin {name} has shapes {given}, the layout has {wanted}")
        for shape in given:
            layers[shape[0]] = layers.get(shape[0], 0) + 1

    # Supply straps on M7
    straps = {}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use:
            faults.append(f"no {use.lower()} pin {name}")
            continue
        expected = sorted(tuple(round(v, 3) for v in shape[1:]) for shape in def_pins.get(name, {}).get("shapes", [])
                          if shape[0] == "M7")
        found = sorted(tuple(round(v, 3) for v in shape[1:]) for shape in pin["shapes"] if shape[0] == "M7")
        others = sorted({shape[0] for shape in pin["shapes"]} - {"M7"})
        if not found:
            faults.append(f"{name} has no M7 strap")
        if expected and found != expected:
            faults.append(f"{name} has {len(found)} M7 shapes, the layout's pin has {len(expected)}")
        if others:
            faults.append(f"{name} also has shapes on {', '.join(others)}")
        straps[name] = len(found)

    # Obstructions: every signal layer blocked, the chip's layers free
    blocked = set(macro["obs"])
    for layer in sorted(SIGNAL_LAYERS - blocked):
        faults.append(f"no obstruction on {layer}")
    for layer in sorted(CHIP_LAYERS & blocked):
        faults.append(f"obstruction on {layer}, which belongs to the chip")
    for name, pin in macro["pins"].items():
        for shape in pin["shapes"]:
            if shape[0] in CHIP_LAYERS:
                faults.append(f"pin {name} has a shape on {shape[0]}")

    print(f"LEF abstract {options.lef}: {options.cell} {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um, class {macro['class']}")
    print(f"  signal pins {len(lef_signals)} of {len(signals)} in the layout, by layer: "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    print("  supply straps on M7: " + ", ".join(f"{name} {count}" for name, count in straps.items()))
    print("  obstructions on " + ", ".join(sorted(blocked, key=lambda name: (name[0] != "M", name))))
    if faults:
        for fault in faults[:40]:
            print(f"  {fault}")
        print(f"FAIL LEF abstract: {len(faults)} faults")
        return 1
    print("PASS LEF abstract")
    return 0


if __name__ == "__main__":
    sys.exit(main())
