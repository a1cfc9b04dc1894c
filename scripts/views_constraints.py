"""Reading of the SDC that the timer writes for the block."""

import re

PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
CLOCK_NAME = re.compile(r"\[get_clocks \{([^}]*)\}\]")


class ConstraintError(Exception):
    pass


def commands(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            yield number, line


def _value(words, option):
    if option not in words:
        return None
    return words[words.index(option) + 1]


class Constraints:
    def __init__(self, path):
        self.path = path
        self.clocks = {}
        self.uncertainty = {}
        self.derate = {"early": 1.0, "late": 1.0}
        self.delays = {}
        self.loads = {}
        self.cases = {}
        self.drivers = {}
        self.between = {}
        generated = []
        for number, line in commands(path):
            words = line.split()
            name = words[0]
            if name == "create_clock":
                ports = PORTS.findall(line)
                self.clocks[_value(words, "-name")] = {
                    "period": float(_value(words, "-period")), "port": ports[0] if ports else None}
            elif name == "create_generated_clock":
                source = PORTS.findall(line)
                factor = _value(words, "-divide_by")
                if factor is None or len(source) != 2:
                    raise ConstraintError(f"{path}:{number}: a generated clock this check cannot read: {line}")
                generated.append((_value(words, "-name"), source[0], int(factor), source[1]))
            elif name == "set_clock_uncertainty":
                side = "setup" if "-setup" in words else "hold" if "-hold" in words else None
                if side is None:
                    raise ConstraintError(f"{path}:{number}: uncertainty without -setup or -hold")
                starts = [word for word in words if word in ("-from", "-rise_from", "-fall_from")]
                ends = [word for word in words if word in ("-to", "-rise_to", "-fall_to")]
                if starts or ends:
                    # Between two clocks: the pin skew on the crossings, which
                    # no port path of one clock takes
                    clocks = CLOCK_NAME.findall(line)
                    if len(starts) != 1 or len(ends) != 1 or len(clocks) != 2 or clocks[0] == clocks[1]:
                        raise ConstraintError(f"{path}:{number}: an uncertainty between clocks this check cannot read: {line}")
                    self.between[(clocks[0], clocks[1], side)] = float(words[-1])
                    continue
                self.uncertainty[(words[-1], side)] = float(words[2])
            elif name == "set_timing_derate" and len(words) == 3:
                self.derate[words[1].lstrip("-")] = float(words[2])
            elif name in ("set_input_delay", "set_output_delay"):
                side = "max" if "-max" in words else "min" if "-min" in words else None
                clock = CLOCK.search(line)
                ports = PORTS.findall(line)
                if side is None or clock is None or len(ports) != 1:
                    raise ConstraintError(f"{path}:{number}: a port delay this check cannot read: {line}")
                entry = self.delays.setdefault(ports[0], {"kind": name.split("_")[1], "clock": clock.group(1)})
                if entry["clock"] != clock.group(1):
                    raise ConstraintError(f"{path}:{number}: {ports[0]} has delays on two clocks")
                entry[side] = float(words[1])
            elif name == "set_load":
                ports = PORTS.findall(line)
                for port in ports:
                    self.loads[port] = float(words[-3] if words[1] == "-pin_load" else words[1])
            elif name == "set_driving_cell":
                transition = _value(words, "-input_transition_rise") or "0"
                for port in PORTS.findall(line):
                    self.drivers[port] = (_value(words, "-lib_cell"), _value(words, "-pin").strip("{}"), float(transition))
            elif name == "set_case_analysis":
                for port in PORTS.findall(line):
                    self.cases[port] = words[1]
        for name, master_port, factor, port in generated:
            masters = [clock for clock, entry in self.clocks.items() if entry["port"] == master_port]
            if len(masters) != 1:
                raise ConstraintError(f"{path}: no single master clock on {master_port} for {name}")
            self.clocks[name] = {"period": self.clocks[masters[0]]["period"] * factor, "port": port,
                                 "master": masters[0]}
        if not self.clocks:
            raise ConstraintError(f"{path}: no clock")
        if not self.delays:
            raise ConstraintError(f"{path}: no port delay")


    def setup_uncertainty(self, launch, capture):
        """Setup uncertainty of a path between two clocks, where one between them stands in for the capture clock's own."""
        return self.between.get((launch, capture, "setup"), self.uncertainty.get((capture, "setup"), 0.0))
    def clock_of_port(self, port):
        for name, entry in self.clocks.items():
            if entry["port"] == port:
                return name
        return None

    def separation(self, launch, capture):
        """Shortest time from a launch edge to the next capture edge. The
        clocks here rise together at 0 and their periods are multiples of
        one another, so it is the shorter period."""
        return min(self.clocks[launch]["period"], self.clocks[capture]["period"])
