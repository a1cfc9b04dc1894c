#!/usr/bin/env python3
"""The SRAM macros' Liberty with internal power and leakage taken out."""

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ["fakeram7_2048x39", "fakeram7_256x32", "fakeram7_128x64"]
KIT_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"

# Statements that carry power, by kind and name
REMOVED = {("group", "internal_power"), ("group", "leakage_power"), ("simple", "cell_leakage_power")}

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+|\\[ \t\r]*\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<newline>\n)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\/]+)
""", re.S | re.X)


class LibertyError(Exception):
    pass


class Node:
    def __init__(self, kind, name, values, start, line):
        self.kind, self.name, self.values = kind, name, values
        self.start, self.end, self.line = start, start, line
        self.children = []

    def label(self):
        if self.kind == "simple":
            return self.name
        return f"{self.name}({', '.join(self.values)})"


class Parser:
    def __init__(self, text, path):
        self.text, self.path = text, path
        self.tokens = []
        at, line = 0, 1
        while at < len(text):
            match = TOKEN.match(text, at)
            if not match:
                raise LibertyError(f"{path}:{line}: cannot parse {text[at:at + 30].splitlines()[0]!r}")
            if match.lastgroup not in ("space", "comment"):
                self.tokens.append((match.lastgroup, match.group(), match.start(), match.end(), line))
            line += match.group().count("\n")
            at = match.end()
        self.tokens.append(("end", "", len(text), len(text), line))
        self.at = 0

    def peek(self, skip_newlines=False):
        at = self.at
        while skip_newlines and self.tokens[at][0] == "newline":
            at += 1
        return self.tokens[at]

    def take(self):
        token = self.tokens[self.at]
        self.at += 1
        return token

    def skip_newlines(self):
        while self.peek()[0] == "newline":
            self.take()

    def fail(self, token, message):
        place = "at the end of the file" if token[0] == "end" else f"at {token[1]!r}"
        raise LibertyError(f"{self.path}:{token[4]}: {message} {place}")

    def statements(self, parent):
        while True:
            self.skip_newlines()
            token = self.peek()
            if token[1] == "}" or token[0] == "end":
                return
            parent.children.append(self.statement())

    def statement(self):
        kind, name, start, end, line = self.take()
        if kind != "word":
            self.fail((kind, name, start, end, line), "expected an attribute or group name")
        following = self.take()

        if following[1] == ":":
            node = Node("simple", name, [], start, line)
            while self.peek()[0] in ("word", "string"):
                node.values.append(self.take()[1])
            if not node.values:
                self.fail(self.peek(), f"{name} has no value")
            node.end = self.tokens[self.at - 1][3]
            closing = self.peek()
            if closing[1] == ";":
                node.end = self.take()[3]
            elif closing[0] != "newline" and closing[1] != "}":
                self.fail(closing, f"{name} does not end its value")
            return node

        if following[1] != "(":
            self.fail(following, f"expected ':' or '(' after {name}")
        values = []
        while self.peek(True)[1] != ")":
            self.skip_newlines()
            token = self.take()
            if token[0] in ("word", "string"):
                values.append(token[1])
            elif token[1] != ",":
                self.fail(token, f"unexpected token in the arguments of {name}")
        self.skip_newlines()
        close = self.take()

        if self.peek(True)[1] == "{":
            node = Node("group", name, values, start, line)
            self.skip_newlines()
            self.take()
            self.statements(node)
            brace = self.take()
            if brace[1] != "}":
                self.fail(brace, f"group {node.label()} from line {line} is not closed")
            node.end = brace[3]
        else:
            node = Node("complex", name, values, start, line)
            node.end = close[3]
        if self.peek()[1] == ";":
            node.end = self.take()[3]
        return node


def parse(path):
    """The file's one library group."""
    text = Path(path).read_text()
    parser = Parser(text, path)
    top = Node("file", "", [], 0, 1)
    parser.statements(top)
    if parser.peek()[0] != "end":
        parser.fail(parser.peek(), "one } too many")
    if len(top.children) != 1 or top.children[0].name != "library":
        raise LibertyError(f"{path}: holds no single library group")
    return text, top.children[0]


def is_power(node):
    return (node.kind, node.name) in REMOVED


def power_nodes(node):
    """Every power statement below node, outermost only."""
    for child in node.children:
        if is_power(child):
            yield child
        else:
            yield from power_nodes(child)


def shape(node):
    """The tree as nested tuples, in file order, without its power statements."""
    return (node.kind, node.name, tuple(node.values), tuple(shape(child) for child in node.children if not is_power(child)))


def counts(node):
    """Removed statements by name."""
    found = {"internal_power": 0, "leakage_power": 0, "cell_leakage_power": 0}
    for child in power_nodes(node):
        found[child.name] += 1
    return found


def first_difference(kit, copy, path=""):
    """Where the two shapes part, or None."""
    kind, name, values, children = kit
    label = f"{name}({', '.join(values)})" if kind == "group" else name
    here = f"{path}/{label}" if path else label
    if kit[:2] != copy[:2]:
        return f"{path}: the kit has {label}, the copy {copy[1]}"
    if values != copy[2]:
        return f"{here}: kit {' '.join(values)}, copy {' '.join(copy[2])}"
    for index in range(max(len(children), len(copy[3]))):
        if index >= len(children):
            return f"{here}: the copy has an extra {copy[3][index][1]}"
        if index >= len(copy[3]):
            return f"{here}: the copy lacks {children[index][1]}"
        difference = first_difference(children[index], copy[3][index], here)
        if difference:
            return difference
    return None


def tally(shape_tree, found=None):
    """Compared items: pins and buses, timing groups, tables, attributes."""
    found = found if found is not None else {"pins": 0, "timing": 0, "tables": 0, "attributes": 0}
    kind, name, _, children = shape_tree
    if kind == "group" and name in ("pin", "bus"):
        found["pins"] += 1
    if kind == "group" and name == "timing":
        found["timing"] += 1
    if kind == "group" and any(child[1] == "values" for child in children):
        found["tables"] += 1
    if kind != "group":
        found["attributes"] += 1
    for child in children:
        tally(child, found)
    return found


def without_power(text, library):
    """The text with each power statement cut out, whole lines where it fills them."""
    pieces, at = [], 0
    for node in sorted(power_nodes(library), key=lambda node: node.start):
        start, end = node.start, node.end
        line_start = text.rfind("\n", 0, start) + 1
        if not text[line_start:start].strip():
            start = line_start
        line_end = text.find("\n", end)
        line_end = len(text) if line_end < 0 else line_end + 1
        if not text[end:line_end].strip():
            end = line_end
        pieces.append(text[at:start])
        at = end
    pieces.append(text[at:])
    return "".join(pieces)


def check(name, kit_path, copy_path):
    """Compares the copy with the kit. Returns True when only power differs."""
    _, kit = parse(kit_path)
    _, copy = parse(copy_path)

    left = counts(copy)
    if any(left.values()):
        print(f"FAIL {name}: the copy still holds " + ", ".join(f"{count} {kind}" for kind, count in left.items() if count))
        return False

    difference = first_difference(shape(kit), shape(copy))
    if difference:
        print(f"FAIL {name}: {difference}")
        return False

    compared = tally(shape(copy))
    if not compared["timing"] or not compared["tables"]:
        print(f"FAIL {name}: no timing group or table was compared")
        return False
    print(f"{name}: timing unchanged ({compared['pins']} pins and buses, {compared['timing']} timing groups, "
          f"{compared['tables']} tables, {compared['attributes']} attributes compared)")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("macros", nargs="*", default=MACROS, help="macro names (default: the block's three)")
    parser.add_argument("--kit", type=Path, default=KIT_DIR, help="folder of the kit's Liberty")
    parser.add_argument("--out", type=Path, default=Path("build/macros"), help="folder of the copies")
    parser.add_argument("--check", action="store_true", help="compare existing copies with the kit and write nothing")
    args = parser.parse_args()

    failed = []
    for name in args.macros:
        kit_path, copy_path = args.kit / f"{name}.lib", args.out / f"{name}.lib"
        passed = True
        try:
            if not args.check:
                text, library = parse(kit_path)
                removed = counts(library)
                args.out.mkdir(parents=True, exist_ok=True)
                header = f"/* {name}: the kit's Liberty without internal power and leakage */\n"
                copy_path.write_text(header + without_power(text, library))
                print(f"{name}: removed {removed['internal_power']} internal_power groups, "
                      f"{removed['cell_leakage_power']} cell_leakage_power, {removed['leakage_power']} leakage_power groups")

                # A kit without internal power would leave the macros at
                # power.macro_mw alone already, so the setup must be looked at.
                if not removed["internal_power"]:
                    print(f"FAIL {name}: the kit's Liberty has no internal_power group")
                    passed = False

            if passed and not check(name, kit_path, copy_path):
                passed = False
        except (LibertyError, OSError) as error:
            print(f"FAIL {name}: {error}")
            passed = False
        if not passed:
            failed.append(name)
            if not args.check:
                copy_path.unlink(missing_ok=True)

    print(f"{'FAIL' if failed else 'PASS'} macro Liberty: {len(args.macros) - len(failed)} of {len(args.macros)} macros in {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
