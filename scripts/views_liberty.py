"""Reading of Liberty: the block's timing models and the cells that drive its inputs."""

import bisect
import gzip
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def _unquote(word):
    if word.startswith('"') and word.endswith('"'):
        return word[1:-1]
    return word


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        tokens = _tokens(handle.read())
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise LibertyError(f"{path}: expected '{token}', found '{found}' at token {position}")
        position += 1

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if position >= len(tokens):
            raise LibertyError(f"{path}: file ends after '{name}'")
        if tokens[position] == ":":
            # One value; the semicolon may be left out at the end of a line
            value = tokens[position + 1]
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attributes[name] = _unquote(value)
            return
        expect("(")
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(_unquote(tokens[position]))
            position += 1
        expect(")")
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, args)
            while tokens[position] != "}":
                statement(group)
                if position >= len(tokens):
                    raise LibertyError(f"{path}: group {name} is not closed")
            expect("}")
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.complex.setdefault(name, []).append(args)

    root = Group("file", [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise LibertyError(f"{path}: the file ends inside a group") from None
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def _numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name(), {})
        self.variables = []
        self.indices = []
        for number in (1, 2):
            variable = template.get(f"variable_{number}")
            if variable is None:
                break
            index = group.complex.get(f"index_{number}") or template.get(f"index_{number}")
            if isinstance(index, list):
                index = index[0][0]
            self.variables.append(variable)
            self.indices.append(_numbers(index))
        rows = [_numbers(row) for row in group.complex["values"][0]]
        self.values = rows

    def at(self, **point):
        """Linear interpolation, held at the table's edges."""
        if not self.variables:
            return self.values[0][0]
        coordinates = [point[variable] for variable in self.variables]

        def weights(index, value):
            if len(index) == 1:
                return [(0, 1.0)]
            value = min(max(value, index[0]), index[-1])
            upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
            lower = upper - 1
            share = (value - index[lower]) / (index[upper] - index[lower])
            return [(lower, 1 - share), (upper, share)]

        if len(self.variables) == 1:
            row = self.values[0] if len(self.values) == 1 else [line[0] for line in self.values]
            return sum(weight * row[i] for i, weight in weights(self.indices[0], coordinates[0]))
        total = 0.0
        for i, first in weights(self.indices[0], coordinates[0]):
            for j, second in weights(self.indices[1], coordinates[1]):
                total += first * second * self.values[i][j]
        return total


class Model:
    """One cell of a library, with its arcs by pin."""

    def __init__(self, path, cell=None):
        self.path = path
        library = parse(path)
        self.library = library.name()
        self.time_unit = library.attributes.get("time_unit", "")
        self.load_unit = library.complex.get("capacitive_load_unit", [[None, None]])[0]
        templates = {}
        for template in library.find("lu_table_template"):
            entry = dict(template.attributes)
            for key, value in template.complex.items():
                entry[key] = value[0][0]
            templates[template.name()] = entry
        cells = library.find("cell")
        if cell is not None:
            cells = [group for group in cells if group.name() == cell]
        if len(cells) != 1:
            raise LibertyError(f"{path}: {len(cells)} cells named {cell or 'anything'}, expected one")
        self.cell = cells[0].name()
        self.pins = {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.pins[group.name()] = group
            elif group.kind == "bus":
                for pin in group.find("pin"):
                    self.pins[pin.name()] = pin
        self.arcs = []
        for name, pin in self.pins.items():
            for timing in pin.find("timing"):
                tables = {}
                for table in timing.groups:
                    if "values" in table.complex:
                        tables[table.kind] = Table(table, templates)
                self.arcs.append({
                    "pin": name,
                    "related": timing.attributes.get("related_pin", ""),
                    "type": timing.attributes.get("timing_type", "combinational"),
                    "early": "sdf_cond" in timing.attributes,
                    "tables": tables,
                })

    def direction(self, pin):
        return self.pins[pin].attributes.get("direction")

    def arcs_of(self, pin, kind, early=None):
        return [arc for arc in self.arcs if arc["pin"] == pin and arc["type"] == kind
                and (early is None or arc["early"] == early)]
