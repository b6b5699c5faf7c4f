#!/usr/bin/env python3
# ==============================================================================
# check_spares.py
# Spare groups of the final fme layout
# ==============================================================================

import argparse
import collections
import json
import re
import sys

import eco_report

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

GROUP_MIX = collections.OrderedDict([
    ("sdfrbp_1", 2), ("slgcp_1", 1), ("buf_4", 1), ("inv_2", 2), ("nand2_1", 2), ("nor2_1", 2),
    ("a21oi_1", 1), ("o21ai_1", 1), ("mux2_1", 2), ("xor2_1", 2), ("antennanp", 1),
    ("tielo", 5), ("tiehi", 1),
])
MASTER_PREFIX = "sg13g2_"
TIE_LOW = "tielo"
TIE_HIGH = "tiehi"
HIGH_PINS = ("RESET_B",)
TIE_LOAD_LIMIT = 8

# Distances are Manhattan between cell centres (DEF origin plus half the LEF
# size). A group's spread is the largest distance between two of its cells.
GROUP_SPREAD = 180.0
REACH = 200.0
CLOCK_PORTS = ("clk", "ring_clk")

SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_g(\d{3,})_([a-z0-9_]+)_(\d+)$")

# Registers are the flops, latches and clock gates. The SRAMs are left out:
# a metal-only change can't alter a macro, and the registers at its pins are
# counted themselves.
REGISTER = re.compile(r"^sg13g2_(s?dfr|sdfb|dl[hl]|s?lgcp)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[hl]")
SCAN_PINS = ("SCD", "SCE")
# Cells that the clock trace passes through, from their single input
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")

ECO_CHECKS = ["eco_report", "used_spares", "unused_spares", "unreported_spares", "tied_inputs"]
LATER_CHECKS = ["spares", "ties", "tie_loads", "open_outputs", "clock_nets", "scan_chains",
                "functional_nets", "groups", "reach"]

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------


def read_lef(paths):
    """Size, class and signal pin directions of each LEF macro, in microns."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise ValueError("macro %s in %s has no SIZE" % (name, path))
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    if not macros:
        raise ValueError("no macros in %s" % " ".join(paths))
    return macros


def pin_direction(macro, pin):
    if pin in macro["pins"]:
        return macro["pins"][pin]
    return macro["pins"].get(pin.split("[")[0], "")

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{},;.:=])", re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.aliases = {}


def bus_bits(name, high, low):
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


def verilog_tokens(text):
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group(0)
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    if position != len(text):
        raise ValueError("unreadable text on line %d" % (text.count("\n", 0, position) + 1))
    return tokens


class VerilogParser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0
        self.netlist = Netlist()

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise ValueError("netlist ends early")
        kind, value = self.tokens[self.index]
        if expected is not None and value != expected:
            raise ValueError("'%s' where '%s' was expected, token %d" % (value, expected, self.index))
        self.index += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind != "name":
            raise ValueError("'%s' where a name was expected, token %d" % (value, self.index))
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            raise ValueError("'%s' where an index was expected, token %d" % (value, self.index))
        return int(value)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def bits(self):
        """Bits of one connection, most significant first, with constants as tuples."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.bits())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value = self.take()
        if kind == "number":
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [("constant", value)] * width
        if kind != "name":
            raise ValueError("'%s' where a net was expected, token %d" % (value, self.index))
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                return bus_bits(value, high, low)
            self.take("]")
            return ["%s[%d]" % (value, high)]
        if value in self.netlist.buses:
            return bus_bits(value, *self.netlist.buses[value])
        return [value]

    def declaration(self, keyword):
        width = self.range()
        while True:
            name = self.name()
            if width is not None:
                self.netlist.buses[name] = width
            if keyword != "wire":
                self.netlist.ports[name] = keyword
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, cell):
        name = self.name()
        if name in self.netlist.instances:
            raise ValueError("instance %s declared twice" % name)
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.bits()
            self.take(")")
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    connections["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.netlist.instances[name] = (cell, connections)

    def parse(self):
        while self.index < len(self.tokens):
            keyword = self.name()
            if keyword != "module":
                raise ValueError("'%s' outside a module" % keyword)
            if self.netlist.module is not None:
                raise ValueError("more than one module, so the netlist is not flat")
            self.netlist.module = self.name()
            self.take("(")
            while self.peek() != ")":
                self.take()
            self.take(")")
            self.take(";")
            while True:
                keyword = self.name()
                if keyword == "endmodule":
                    break
                if keyword in ("input", "output", "inout", "wire"):
                    self.declaration(keyword)
                elif keyword == "assign":
                    target = self.bits()
                    self.take("=")
                    source = self.bits()
                    self.take(";")
                    if len(target) != len(source):
                        raise ValueError("assign of %d bits from %d" % (len(target), len(source)))
                    self.netlist.aliases.update(zip(target, source))
                else:
                    self.instance(keyword)
        if self.netlist.module is None:
            raise ValueError("no module")
        return self.netlist


def read_netlist(path):
    return VerilogParser(verilog_tokens(open(path).read())).parse()


class Connectivity:
    """Pins on each net, with assigned nets merged and ports as ('PIN', name)."""

    def __init__(self, netlist, lef):
        self.instances = netlist.instances
        self.lef = lef
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for target, source in netlist.aliases.items():
            if isinstance(source, tuple):
                continue
            a, b = root(target), root(source)
            if a != b:
                parent[a] = b
        self.root = root
        self.pins = collections.defaultdict(list)
        for name, direction in netlist.ports.items():
            bits = bus_bits(name, *netlist.buses[name]) if name in netlist.buses else [name]
            for bit in bits:
                self.pins[root(bit)].append(("PIN", bit))
        for name, (cell, connections) in netlist.instances.items():
            for pin, bit in connections.items():
                if not isinstance(bit, tuple):
                    self.pins[root(bit)].append((name, pin))

    def net(self, instance, pin):
        bit = self.instances[instance][1].get(pin)
        if bit is None or isinstance(bit, tuple):
            return bit
        return self.root(bit)

    def drivers(self, net, inputs):
        """Output pins and input ports on a net."""
        found = []
        for instance, pin in self.pins.get(net, []):
            if instance == "PIN":
                if pin.split("[")[0] in inputs:
                    found.append((instance, pin))
            elif pin_direction(self.lef[self.instances[instance][0]], pin) == "OUTPUT":
                found.append((instance, pin))
        return found

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_def(path):
    text = open(path).read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise ValueError("%s has no UNITS line" % path)
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("%s has no COMPONENTS section" % path)
    statements = [item.strip() for item in section.group(2).split(";") if item.strip()]
    if len(statements) != int(section.group(1)):
        raise ValueError("%s gives %s components and holds %d" % (path, section.group(1), len(statements)))
    components = {}
    for statement in statements:
        match = COMPONENT.match(statement)
        if not match:
            raise ValueError("unparsed component '%s'" % statement[:80])
        place = PLACEMENT.search(match.group(3))
        components[match.group(1).replace("\\", "")] = (
            match.group(2),
            (float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4)) if place else None)
    return components


def read_def_nets(path):
    """Pins of each net of a DEF, names without backslashes, routes left out."""
    text = open(path).read()
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError("%s has no NETS section" % path)
    nets = {}
    for match in re.finditer(r"^ *- (\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", section.group(2), re.M):
        nets[match.group(1).replace("\\", "")] = [
            (instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    if len(nets) != int(section.group(1)):
        raise ValueError("%s gives %s nets and holds %d" % (path, section.group(1), len(nets)))
    return nets


def centre(component, lef):
    """Middle of the placed cell outline, or None where the cell is not placed."""
    master, place = component
    if place is None:
        return None
    width, height = lef[master]["width"], lef[master]["height"]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[0] + width / 2.0, place[1] + height / 2.0)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, text, details=()):
        print("%s %s %s" % ("PASS" if ok else "FAIL", name, text))
        for line in details:
            print("    " + line)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def not_run(self, names):
        for name in names:
            self.check(name, False, "not run")


def listed(items, limit=8):
    items = list(items)
    return items[:limit] + (["and %d more" % (len(items) - limit)] if len(items) > limit else [])


def describe_net(net):
    if net is None:
        return "open"
    if isinstance(net, tuple):
        return "the constant %s" % net[1]
    return net


def is_clock_pin(cell, macro, pin):
    """Clock input of a register, latch, clock gate or SRAM."""
    if macro["class"] == "BLOCK":
        return pin.split("[")[0].endswith("CLK")
    if LATCH.match(cell):
        return pin in ("GATE", "GATE_N")
    return pin == "CLK"


def unit_of(instance):
    return instance.split(".")[0] if "." in instance else "(top)"


def far_corner(extremes, point):
    """Largest Manhattan distance from a point to the cells of a group, from
    the extremes of x + y and x - y over the group's cell centres."""
    low_sum, high_sum, low_difference, high_difference = extremes
    total, difference = point[0] + point[1], point[0] - point[1]
    return max(total - low_sum, high_sum - total, difference - low_difference, high_difference - difference)


def eco_checks(args, report, lef, netlist, connectivity, spares, inputs):
    """Items of the metal-only ECO's report, with the used spares and the tied
    functional inputs that the later items take from it, or None where the
    report can't be read."""
    try:
        used = eco_report.read_spares(args.eco_report)
        tied = eco_report.read_tied(args.eco_report)
        start = read_netlist(args.start_netlist)
        def_nets = read_def_nets(args.def_file)
    except (OSError, ValueError) as error:
        report.check("eco_report", False, "unreadable: %s: %s" % (type(error).__name__, error))
        report.not_run(ECO_CHECKS[1:])
        return None, None
    instances = netlist.instances
    before = Connectivity(start, lef)
    def_pins = collections.defaultdict(list)
    for net, members in def_nets.items():
        for member in members:
            def_pins[member].append(net)

    def signal_pins(name):
        return lef[instances[name][0]]["pins"]

    def tie_of(net):
        """Spare tie cell that drives a net, or None."""
        if not isinstance(net, str):
            return None
        drivers = connectivity.drivers(net, inputs)
        spare = spares.get(drivers[0][0]) if len(drivers) == 1 else None
        return drivers[0][0] if spare is not None and spare["type"] in (TIE_LOW, TIE_HIGH) else None

    def loads(connection, net, instance, pin):
        return [] if not isinstance(net, str) else \
            [item for item in connection.pins[net] if item != (instance, pin)]

    # The report against the netlist, and the netlist against the start
    problems = []
    if not used:
        problems.append("no spare listed as used")
    for name, entry in sorted(used.items()):
        if name not in spares:
            problems.append("%s (line %d) is not a spare of the netlist" % (name, entry["line"]))
            continue
        pins = signal_pins(name)
        if set(entry["pins"]) != set(pins):
            problems.append("%s lists pins %s, its cell has %s" %
                            (name, " ".join(sorted(entry["pins"])), " ".join(sorted(pins))))
        if bool(FLOP.match(spares[name]["master"])) != eco_report.is_register(entry):
            problems.append("%s is a %s with the function '%s'" % (name, spares[name]["type"], entry["function"]))
    for (name, pin), net in sorted(tied.items()):
        if name not in instances or name in spares:
            problems.append("%s/%s is tied, but %s is %s" % (name, pin, name, "a spare" if name in spares else
                                                             "not in the netlist"))
        elif pin_direction(lef[instances[name][0]], pin) != "INPUT":
            problems.append("%s/%s is tied, but is not an input of %s" % (name, pin, instances[name][0]))
    cells = {name: cell for name, (cell, _) in instances.items()}
    start_cells = {name: cell for name, (cell, _) in start.instances.items()}
    changed = sorted(name for name in set(cells) | set(start_cells) if cells.get(name) != start_cells.get(name))
    problems += ["%s is %s in the ECO netlist and %s in the start" % (name, cells.get(name, "missing"),
                                                                   start_cells.get(name, "missing"))
                 for name in changed]
    types = collections.Counter(entry["type"] for entry in used.values())
    report.check("eco_report", not problems,
                 "%d problems in the report or the netlist" % len(problems) if problems else
                 "%d spares used (%s), %d functional inputs tied, the same %d instances and cells as the start" %
                 (len(used), ", ".join("%d %s" % (types[kind], kind) for kind in GROUP_MIX if types[kind]),
                  len(tied), len(cells)),
                 listed(problems, 12))
    if problems:
        report.not_run(ECO_CHECKS[1:])
        return None, None

    # Used spares connected as listed, in the netlist and the DEF, off the ties
    # of release 2.2 but where a tie of their own group is listed
    wrong = []
    on_ties = 0
    open_outputs = 0
    for name, entry in sorted(used.items()):
        moved = False
        for pin, listed_net in sorted(entry["pins"].items()):
            net = connectivity.net(name, pin)
            direction = signal_pins(name)[pin]
            if listed_net is None:
                if direction != "OUTPUT":
                    wrong.append("%s/%s is listed open, and is an input" % (name, pin))
                elif loads(connectivity, net, name, pin):
                    wrong.append("%s/%s is listed open and drives %s in the netlist" % (name, pin, net))
                elif any(len(def_nets[item]) > 1 for item in def_pins[(name, pin)]):
                    wrong.append("%s/%s is listed open and drives %s in the DEF" %
                                 (name, pin, def_pins[(name, pin)][0]))
                else:
                    open_outputs += 1
            else:
                if connectivity.root(listed_net) not in connectivity.pins or connectivity.root(listed_net) != net:
                    wrong.append("%s/%s is listed on %s and is on %s in the netlist" %
                                 (name, pin, listed_net, describe_net(net)))
                if def_pins[(name, pin)] != [listed_net]:
                    wrong.append("%s/%s is listed on %s and is on %s in the DEF" %
                                 (name, pin, listed_net, " and ".join(def_pins[(name, pin)]) or "no net"))
                tie = tie_of(net)
                if tie is not None and direction == "INPUT":
                    if spares[tie]["group"] != spares[name]["group"]:
                        wrong.append("%s/%s is on %s of another group" % (name, pin, tie))
                    on_ties += 1
            if before.net(name, pin) != net:
                moved = True
        if not moved:
            wrong.append("%s is listed as used, and every pin is on its release 2.2 net" % name)
    report.check("used_spares", not wrong,
                 "%d faults of %d used spares" % (len(wrong), len(used)) if wrong else
                 "%d used spares connected as listed in the netlist and the DEF, %d inputs on their own group's "
                 "ties as listed, %d outputs open" % (len(used), on_ties, open_outputs),
                 listed(wrong))

    # Free spares exactly as in release 2.2
    wrong = []
    free = sorted(name for name in spares if name not in used)
    for name in free:
        for pin in sorted(signal_pins(name)):
            net, old = connectivity.net(name, pin), before.net(name, pin)
            if net != old:
                wrong.append("%s/%s: %s now, %s in release 2.2" % (name, pin, describe_net(net), describe_net(old)))
            elif sorted(def_pins[(name, pin)]) != ([net] if isinstance(net, str) else []):
                wrong.append("%s/%s is on %s in the netlist and %s in the DEF" %
                             (name, pin, describe_net(net), " and ".join(def_pins[(name, pin)]) or "on no net"))
    report.check("unused_spares", not wrong,
                 "%d pins of spares not in the report differ from release 2.2" % len(wrong) if wrong else
                 "%d spares not in the report, every pin on its release 2.2 net in the netlist and the DEF" %
                 len(free),
                 listed(wrong))

    # Free spares in use: an input on a net that no tie drives, or an output with a load
    wrong = []
    for name in free:
        if spares[name]["type"] in (TIE_LOW, TIE_HIGH):
            continue
        for pin, direction in sorted(signal_pins(name).items()):
            net = connectivity.net(name, pin)
            if not isinstance(net, str):
                continue
            if direction == "OUTPUT" and loads(connectivity, net, name, pin):
                wrong.append("%s/%s drives %s, and %s is not in the report" % (name, pin, net, name))
            elif direction != "OUTPUT" and tie_of(net) is None:
                wrong.append("%s/%s is on %s, which no tie cell drives, and %s is not in the report" %
                             (name, pin, net, name))
    report.check("unreported_spares", not wrong,
                 "%d pins of spares in use but not in the report" % len(wrong) if wrong else
                 "no spare outside the report in use", listed(wrong))

    # Functional inputs on spare ties, and the gates left without loads
    wrong = []
    for (name, pin), listed_net in sorted(tied.items()):
        net = connectivity.net(name, pin)
        if connectivity.root(listed_net) not in connectivity.pins or connectivity.root(listed_net) != net:
            wrong.append("%s/%s is listed on %s and is on %s in the netlist" % (name, pin, listed_net,
                                                                               describe_net(net)))
        if def_pins[(name, pin)] != [listed_net]:
            wrong.append("%s/%s is listed on %s and is on %s in the DEF" %
                         (name, pin, listed_net, " and ".join(def_pins[(name, pin)]) or "no net"))
        if tie_of(net) is None:
            wrong.append("%s/%s is on %s, which no spare tie cell drives" % (name, pin, describe_net(net)))
    tied_cells = sorted(set(name for name, _ in tied))
    for name in tied_cells:
        cell_pins = signal_pins(name)
        wrong += ["%s/%s is not listed as tied, although %s is" % (name, pin, name) for pin, direction in sorted(cell_pins.items())
                  if direction != "OUTPUT" and (name, pin) not in tied]
        wrong += ["%s/%s drives %s, so %s was not left without loads" % (name, pin, connectivity.net(name, pin), name)
                  for pin, direction in sorted(cell_pins.items())
                  if direction == "OUTPUT" and loads(connectivity, connectivity.net(name, pin), name, pin)]
    tie_nets = set(connectivity.net(name, pin) for name, spare in spares.items()
                   if spare["type"] in (TIE_LOW, TIE_HIGH) for pin in signal_pins(name))
    wrong += ["%s/%s is on the tie net %s, and is not in the report" % (name, pin, net) for net in sorted(tie_nets)
              if isinstance(net, str) for name, pin in connectivity.pins[net]
              if name not in spares and (name, pin) not in tied]
    dead = []
    for name, (cell, _) in sorted(instances.items()):
        if name in spares or lef[cell]["class"] == "BLOCK":
            continue
        outputs = [pin for pin, direction in lef[cell]["pins"].items() if direction == "OUTPUT"]
        if outputs and not any(loads(connectivity, connectivity.net(name, pin), name, pin) for pin in outputs) and \
                any(loads(before, before.net(name, pin), name, pin) for pin in outputs):
            dead.append(name)
    wrong += ["%s lost every load, and its inputs are not listed as tied" % name for name in dead
              if name not in tied_cells]
    report.check("tied_inputs", not wrong,
                 "%d faults of tied functional inputs" % len(wrong) if wrong else
                 "%d gates left without loads, %d inputs, each on a spare tie cell as listed, and no other "
                 "functional pin on a spare tie" % (len(tied_cells), len(tied)),
                 listed(wrong))
    return used, tied


def run_checks(args, report):
    try:
        lef = read_lef(args.lef)
        netlist = read_netlist(args.netlist)
        components = read_def(args.def_file)
        chains = json.load(open(args.chains))["chains"]
        chained = {flop.replace("\\", "") for chain in chains for flop in chain["flops"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        report.check("inputs", False, "unreadable: %s: %s" % (type(error).__name__, error))
        report.not_run(LATER_CHECKS)
        return
    masters = set(cell for cell, _ in netlist.instances.values()) | set(master for master, _ in components.values())
    missing = sorted(master for master in masters if master not in lef)
    report.check("inputs", not missing,
                 "no LEF for %s" % ", ".join(missing[:6]) if missing else
                 "module %s, %d instances, %d components, %d chains, %d LEF macros" %
                 (netlist.module, len(netlist.instances), len(components), len(chains), len(lef)))
    if missing:
        report.not_run(LATER_CHECKS)
        return
    connectivity = Connectivity(netlist, lef)
    instances = netlist.instances
    inputs = [name for name, direction in netlist.ports.items() if direction in ("input", "inout")]

    # Spares by name, in both the netlist and the DEF
    spares = {}
    problems = []
    for name, (cell, _) in sorted(instances.items()):
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            problems.append("%s does not follow spare_gNNN_<cell>_<k>" % name)
            continue
        if cell != MASTER_PREFIX + match.group(2):
            problems.append("%s is a %s" % (name, cell))
            continue
        spares[name] = {"group": match.group(1), "type": match.group(2), "master": cell}
    unplaced = []
    for name, spare in spares.items():
        component = components.get(name)
        if component is None or component[0] != spare["master"]:
            problems.append("%s is %s in the DEF" % (name, "missing" if component is None else "a " + component[0]))
        elif component[1] is None:
            unplaced.append(name)
        else:
            spare["at"] = centre(component, lef)
    problems += ["%s is placed but not in the netlist" % name for name in sorted(components)
                 if name.startswith(SPARE_PREFIX) and name not in instances]
    problems += ["%s is not placed" % name for name in unplaced]
    types = collections.Counter(spare["type"] for spare in spares.values())
    area = sum(lef[spare["master"]]["width"] * lef[spare["master"]]["height"] for spare in spares.values())
    group_names = sorted(set(spare["group"] for spare in spares.values()))
    if not spares:
        problems.append("no spares, and the final layout must hold them")
    report.check("spares", not problems,
                 "%d spares in %d groups, %.0f um2 (%s)" %
                 (len(spares), len(group_names), area, ", ".join(
                     "%d %s" % (types[kind], kind) for kind in GROUP_MIX if types[kind])) +
                 ("; %d problems" % len(problems) if problems else ""),
                 listed(problems))
    if not spares:
        report.not_run(LATER_CHECKS[1:])
        return

    # Spares that the ECO report lists are judged by it, and every other item
    # below judges the free spares
    used, tied = {}, {}
    if args.eco_report:
        used, tied = eco_checks(args, report, lef, netlist, connectivity, spares, inputs)
        if used is None:
            report.not_run(LATER_CHECKS[1:])
            return
    free = {name: spare for name, spare in spares.items() if name not in used}

    # Ties: every input on a tie cell of its own group, low or high as the pin needs
    wrong = []
    tie_loads = collections.Counter()
    tied_pins = 0
    for name, spare in sorted(free.items()):
        if spare["type"] in (TIE_LOW, TIE_HIGH):
            continue
        macro = lef[spare["master"]]
        for pin in sorted(pin for pin, direction in macro["pins"].items() if direction == "INPUT"):
            wanted = TIE_HIGH if pin in HIGH_PINS else TIE_LOW
            net = connectivity.net(name, pin)
            if net is None or isinstance(net, tuple):
                wrong.append("%s/%s is on %s, not a %s" % (name, pin, describe_net(net), wanted))
                continue
            drivers = connectivity.drivers(net, inputs)
            if len(drivers) != 1:
                wrong.append("%s/%s is on %s with %d drivers" % (name, pin, net, len(drivers)))
                continue
            driver = drivers[0][0]
            tie = spares.get(driver)
            if tie is None or tie["type"] != wanted or tie["group"] != spare["group"]:
                wrong.append("%s/%s is on %s from %s, not a %s of g%s" %
                             (name, pin, net, "/".join(drivers[0]), wanted, spare["group"]))
                continue
            tie_loads[driver] += 1
            tied_pins += 1
    report.check("ties", not wrong,
                 "%d of %d spare inputs not on a tie cell of their own group" % (len(wrong), tied_pins + len(wrong))
                 if wrong else "%d spare inputs, each on a %s or %s of its own group" % (tied_pins, TIE_LOW, TIE_HIGH),
                 listed(wrong))

    # Loads of each spare tie cell, over every pin on its net
    heavy = []
    loads = {}
    for name, spare in spares.items():
        if spare["type"] not in (TIE_LOW, TIE_HIGH):
            continue
        output = next(pin for pin, direction in lef[spare["master"]]["pins"].items() if direction == "OUTPUT")
        net = connectivity.net(name, output)
        count = 0 if net is None else len([pin for pin in connectivity.pins[net] if pin != (name, output)])
        loads[name] = count
        if count > TIE_LOAD_LIMIT:
            heavy.append("%s drives %d loads on %s" % (name, count, net))
    report.check("tie_loads", not heavy,
                 "%d of %d tie cells drive more than %d loads" % (len(heavy), len(loads), TIE_LOAD_LIMIT) if heavy else
                 "%d tie cells, at most %d loads each (limit %d)" %
                 (len(loads), max(loads.values()) if loads else 0, TIE_LOAD_LIMIT),
                 listed(heavy))

    # Outputs open: unconnected, or alone on their net
    loaded = []
    outputs = 0
    for name, spare in sorted(free.items()):
        if spare["type"] in (TIE_LOW, TIE_HIGH):
            continue
        for pin, direction in sorted(lef[spare["master"]]["pins"].items()):
            if direction != "OUTPUT":
                continue
            outputs += 1
            net = connectivity.net(name, pin)
            if net is None:
                continue
            others = [item for item in connectivity.pins[net] if item != (name, pin)] if not isinstance(net, tuple) \
                else [("constant", net[1])]
            if others:
                loaded.append("%s/%s drives %s: %s" % (name, pin, describe_net(net),
                                                       ", ".join("/".join(item) for item in others[:4])))
    report.check("open_outputs", not loaded,
                 "%d of %d spare outputs have a load" % (len(loaded), outputs) if loaded else
                 "%d spare outputs, none with a load" % outputs, listed(loaded))

    # Clock nets: those that reach a clock pin of a functional register, latch,
    # gate or SRAM, back through buffers and gates
    clock_nets = set()
    pending = []
    sinks = 0
    for name, (cell, connections) in instances.items():
        if name in free or not (REGISTER.match(cell) or lef[cell]["class"] == "BLOCK"):
            continue
        for pin in connections:
            if is_clock_pin(cell, lef[cell], pin) and pin_direction(lef[cell], pin) == "INPUT":
                sinks += 1
                pending.append(connectivity.net(name, pin))
    while pending:
        net = pending.pop()
        if net is None or isinstance(net, tuple) or net in clock_nets:
            continue
        clock_nets.add(net)
        for driver, pin in connectivity.drivers(net, inputs):
            if driver == "PIN" or driver in free:
                continue
            cell = instances[driver][0]
            if CLOCK_GATE.match(cell):
                pending.append(connectivity.net(driver, "CLK"))
            elif CLOCK_BUFFER.match(cell):
                pending.extend(connectivity.net(driver, other) for other, direction in lef[cell]["pins"].items()
                               if direction == "INPUT")
    on_clock = ["%s/%s is on the clock net %s" % (name, pin, connectivity.net(name, pin)) for name in sorted(free)
                for pin in sorted(instances[name][1]) if connectivity.net(name, pin) in clock_nets]
    for name, spare in sorted(free.items()):
        if "CLK" not in lef[spare["master"]]["pins"]:
            continue
        net = connectivity.net(name, "CLK")
        drivers = connectivity.drivers(net, inputs) if isinstance(net, str) else []
        tie = spares.get(drivers[0][0]) if len(drivers) == 1 else None
        if tie is None or tie["type"] != TIE_LOW or tie["group"] != spare["group"]:
            on_clock.append("%s/CLK is on %s, not a %s of g%s" %
                            (name, describe_net(net), TIE_LOW, spare["group"]))
    ports_reached = sorted(set(pin for net in clock_nets for kind, pin in connectivity.pins[net]
                               if kind == "PIN" and pin in CLOCK_PORTS))
    report.check("clock_nets", not on_clock and bool(ports_reached),
                 "%d spare pins on a clock net or clocked from other than their own %s" % (len(on_clock), TIE_LOW)
                 if on_clock else
                 "%d clock nets from %s to %d clock pins, no spare pin on them, every spare CLK on its own %s" %
                 (len(clock_nets), "/".join(ports_reached) or "no clock port", sinks, TIE_LOW),
                 listed(on_clock))

    # Scan: no spare in a chain, on the scan enable or shifted into
    scanned = ["%s is in a scan chain" % name for name in sorted(free) if name in chained]
    for name, spare in sorted(free.items()):
        for pin in SCAN_PINS:
            if pin not in lef[spare["master"]]["pins"]:
                continue
            net = connectivity.net(name, pin)
            drivers = connectivity.drivers(net, inputs) if isinstance(net, str) else []
            tie = spares.get(drivers[0][0]) if len(drivers) == 1 else None
            if tie is None or tie["type"] != TIE_LOW or tie["group"] != spare["group"]:
                scanned.append("%s/%s is on %s, not a %s of g%s" %
                               (name, pin, describe_net(net), TIE_LOW, spare["group"]))
        for pin, direction in lef[spare["master"]]["pins"].items():
            net = connectivity.net(name, pin)
            if direction != "OUTPUT" or not isinstance(net, str) or spare["type"] in (TIE_LOW, TIE_HIGH):
                continue
            shifted = [item for item in connectivity.pins[net] if item[1] == "SCD" or item[1].startswith("scan_out")]
            scanned += ["%s/%s shifts into %s" % (name, pin, "/".join(item)) for item in shifted]
    flops = [name for name in free if FLOP.match(free[name]["master"])]
    report.check("scan_chains", not scanned,
                 "%d scan faults of spares" % len(scanned) if scanned else
                 "%d spare flops, none of %d chained flops, scan pins on their own %s" %
                 (len(flops), len(chained), TIE_LOW),
                 listed(scanned))

    # Functional nets: a spare pin and a pin of anything else on one net
    shared = []
    spare_nets = set()
    for name in sorted(free):
        for pin in instances[name][1]:
            net = connectivity.net(name, pin)
            if isinstance(net, str):
                spare_nets.add(net)
    for net in sorted(spare_nets):
        others = [item for item in connectivity.pins[net] if item[0] not in spares and item not in tied]
        if others:
            own = ["/".join(item) for item in connectivity.pins[net] if item[0] in spares]
            shared.append("%s joins %s with %s" % (net, ", ".join(own[:3]), ", ".join("/".join(item) for item in others[:3])))
    report.check("functional_nets", not shared,
                 "%d of %d spare nets touch a functional pin or port" % (len(shared), len(spare_nets)) if shared else
                 "%d spare nets, none with a functional pin or port" % len(spare_nets),
                 listed(shared))

    # Groups: the whole mix, placed within the stated reach of their centre
    groups = collections.defaultdict(list)
    for name, spare in spares.items():
        groups[spare["group"]].append(name)
    broken = []
    whole = {}
    spread_out = []
    spread_worst = (0.0, None)
    for group in sorted(groups):
        members = groups[group]
        mix = collections.Counter(spares[name]["type"] for name in members)
        if mix != collections.Counter(GROUP_MIX):
            differences = ["%+d %s" % (mix[kind] - GROUP_MIX.get(kind, 0), kind)
                           for kind in list(GROUP_MIX) + sorted(set(mix) - set(GROUP_MIX))
                           if mix[kind] != GROUP_MIX.get(kind, 0)]
            broken.append("g%s is not whole: %s" % (group, ", ".join(differences)))
            continue
        points = [spares[name]["at"] for name in members if "at" in spares[name]]
        if len(points) != len(members):
            broken.append("g%s has cells that are not placed" % group)
            continue
        box = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points),
               max(y for _, y in points))
        middle = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
        sums = [x + y for x, y in points]
        differences = [x - y for x, y in points]
        spread = max(max(sums) - min(sums), max(differences) - min(differences))
        if spread > spread_worst[0] or spread_worst[1] is None:
            spread_worst = (spread, group)
        if spread > GROUP_SPREAD:
            spread_out.append((spread, "g%s spreads over %.1f um around (%.1f, %.1f)" % (group, spread, *middle)))
        whole[group] = {
            "centre": middle,
            "extremes": (min(x + y for x, y in points), max(x + y for x, y in points),
                         min(x - y for x, y in points), max(x - y for x, y in points)),
        }
    broken += [text for _, text in sorted(spread_out, reverse=True)]
    used_groups = sorted(set(spares[name]["group"] for name in used))
    used_note = "; %d groups hold spares that the ECO uses (%s)" % (
        len(used_groups), ", ".join("g" + group for group in used_groups)) if used else ""
    report.check("groups", not broken,
                 "%d groups, %d not whole, %d spread over %.0f um, largest spread %.1f um (g%s)" %
                 (len(groups), len(broken) - len(spread_out), len(spread_out), GROUP_SPREAD, spread_worst[0],
                  spread_worst[1]) if broken else
                 "%d groups, each of %d cells, largest spread %.1f um (g%s), limit %.0f um Manhattan between "
                 "two cells" % (len(groups), sum(GROUP_MIX.values()), spread_worst[0], spread_worst[1],
                                     GROUP_SPREAD) + used_note,
                 listed(broken, 30))

    # Reach from each register's cell centre to every cell of the nearest whole
    # group. A metal-only change moves no cell, so a group whose spares an ECO
    # uses still counts, and its registers count as registers. The reach to the
    # groups that no ECO has touched is given beside it, as what the next
    # change can draw on, and is not judged.
    untouched = {group: item for group, item in whole.items() if group not in used_groups}
    registers = []
    problems = []
    for name, (cell, _) in instances.items():
        if name in free or not REGISTER.match(cell):
            continue
        component = components.get(name)
        point = centre(component, lef) if component is not None and component[0] == cell else None
        if point is None:
            problems.append("%s is not placed in the DEF" % name)
        else:
            registers.append((name, point))
    worst = (-1.0, None, None)
    beyond = []
    for name, point in registers:
        distance, group = min((far_corner(item["extremes"], point), group) for group, item in whole.items()) \
            if whole else (float("inf"), None)
        if distance > worst[0]:
            worst = (distance, name, group)
        if distance > REACH:
            beyond.append((distance, name, group))
    if not registers:
        problems.append("no registers")
    if not whole:
        problems.append("no whole group")
    beyond.sort(reverse=True)
    used_note = ""
    if used and registers and untouched:
        distances = sorted(((min(far_corner(item["extremes"], point) for item in untouched.values()), name)
                            for name, point in registers), reverse=True)
        used_note = "; to the %d groups without a used spare, %d registers lie beyond %.0f um, worst %.1f um (%s)" % (
            len(untouched), sum(1 for distance, _ in distances if distance > REACH), REACH, *distances[0])
    units = collections.defaultdict(list)
    for name, point in registers:
        units[unit_of(name)].append(point)
    table = ["%-14s %6s  %s" % ("unit", "regs", " ".join("%9s" % kind for kind in GROUP_MIX))]
    for unit in sorted(units):
        points = units[unit]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        near = collections.Counter(spare["type"] for spare in free.values() if "at" in spare and
                                   abs(spare["at"][0] - middle[0]) + abs(spare["at"][1] - middle[1]) <= REACH)
        table.append("%-14s %6d  %s" % (unit, len(points), " ".join("%9d" % near[kind] for kind in GROUP_MIX)))
    report.check("reach", not problems and not beyond,
                 "; ".join(problems) if problems else
                 "%d of %d registers beyond %.0f um of a whole group, worst %.1f um (%s, g%s)" %
                 (len(beyond), len(registers), REACH, worst[0], worst[1], worst[2]) + used_note if beyond else
                 "%d registers within %.0f um of a whole group, worst %.1f um (%s, g%s); spares within %.0f um "
                 "of each unit's register centroid%s:" % (len(registers), REACH, worst[0], worst[1], worst[2], REACH,
                                                          used_note),
                 ["%s at %.1f um from g%s" % (name, distance, group) for distance, name, group in beyond[:8]] +
                 (["and %d more" % (len(beyond) - 8)] if len(beyond) > 8 else []) + table)


def main():
    parser = argparse.ArgumentParser(description="Spare groups of the final layout")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell and SRAM LEF")
    parser.add_argument("--chains", required=True, help="scan_chains.json of the stitching")
    parser.add_argument("--eco-report", help="reports folder of the metal-only ECO stage, whose netlist and DEF "
                                             "are then the ones checked")
    parser.add_argument("--start-netlist", help="final netlist that the ECO started from, with --eco-report")
    args = parser.parse_args()
    if bool(args.eco_report) != bool(args.start_netlist):
        parser.error("--eco-report and --start-netlist go together")

    report = Report()
    try:
        run_checks(args, report)
    except Exception as error:
        report.check("spares_check", False, "crashed: %s: %s" % (type(error).__name__, error))
    print("spares: %d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
