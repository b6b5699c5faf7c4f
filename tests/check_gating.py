#!/usr/bin/env python3
# ==============================================================================
# check_gating.py
# Gated and ungated registers of a flat fme netlist
# ==============================================================================

import argparse
import collections
import re
import sys

import eco_report

CLOCK_PORTS = ("clk", "ring_clk")
UNGATED_LIMIT = 3.0
SATD_UNITS = 10

SATD_UNIT = re.compile(r"^u_satd\d+$")
ROW_PAIRS = re.compile(r"^(u_satd\d+)\.row_pairs\[\d+\]")
SEARCH_ROW = re.compile(r"^(u_satd\d+)\.search_row\$")

# Spare cells are named spare_<group>_<cell>_<k>, with <cell> the Liberty name
# less its sg13g2_ prefix. Every input is tied low but the flops' resets.
SPARE_NAME = re.compile(r"^spare_(g\d+)_(\w+)_(\d+)$")
SPARE_CELL_PREFIX = "sg13g2_"
SPARE_TIED_HIGH = ("RESET_B",)

# Register groups that load through a gate of their own: unit, gate, register
# pattern and bit count. Only unit 0's satd_done is read, so synthesis removes
# sum_last from the other nine SATD units.
GROUP_GATES = [("u_satd%d" % unit, gate, registers, bits)
               for unit in range(SATD_UNITS)
               for gate, registers, bits in (
                   ("u_gate_accumulator", r"accumulator\[\d+\]", 160),
                   ("u_gate_block_sum", r"block_sum\[\d+\]|sum_first\$|sum_last\$", 13 if unit == 0 else 12),
                   ("u_gate_satd", r"satd\[\d+\]", 16))]
GROUP_GATES += [
    ("u_cur_wr", "u_gate_write_data", r"a_din\[\d+\]|a_addr\[\d+\]", 40),
    ("u_cur_wr", "u_gate_row", r"cur_row_a\[\d+\]|cur_row_b\[\d+\]", 64),
    ("u_cmp", "u_gate_cost", r"cost\[\d+\]|cost_part\[\d+\]|cost_frac\[\d+\]|cost_mv\[\d+\]", 184),
    ("u_cur_wr", "u_gate_skid", r"skid_data\[\d+\]", 32),
    ("u_rate", "u_gate_rate_low", r"rate\[(\d|[1-6]\d)\]", 70),
    ("u_rate", "u_gate_rate_high", r"rate\[(7\d|8\d|9\d|1[0-3]\d)\]", 70),
    ("u_res", "u_gate_sequence", r"sequence_number\[\d+\]", 8),
]

LATER_CHECKS = ["netlist", "spares", "clock_traces", "ungated_share", "row_pairs", "search_row", "group_gates",
                "macro_clock_pins"]

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+|\s+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    """Tokens with a flag for a line break ahead of them, which can end a simple attribute."""
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = []
    breaks = []
    position = 0
    line_break = False
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError("unreadable text at offset %d" % position)
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith("/*"):
            line_break = line_break or "\n" in token
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
        breaks.append(line_break)
        line_break = False
    if position != len(text):
        raise ValueError("unreadable text at offset %d" % position)
    return tokens, breaks


def parse_liberty(path):
    tokens, breaks = liberty_tokens(open(path).read())
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces in %s" % path)
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else None

        # Simple attribute, ended by a semicolon or the end of its line
        if following == ":":
            end = index + 3
            while end < len(tokens) and tokens[end] not in (";", "}") and not breaks[end]:
                end += 1
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end])
            index = end
            continue

        # Group or complex attribute
        if following == "(":
            end = index + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            args = [item for item in tokens[index + 2:end] if item != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes[token] = args
                index = end + 1
            continue
        raise ValueError("unexpected '%s' in %s" % (token, path))
    if len(stack) != 1:
        raise ValueError("unbalanced braces in %s" % path)
    return root


def expression_names(expression):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)


def cell_pins(cell):
    """Pins of a cell with their attributes, bus pins under the bus's own direction."""
    pins = {}
    for pin in cell.find("pin"):
        for name in pin.args:
            pins[name] = dict(pin.attributes)
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            attributes = dict(bus.attributes)
            attributes.update(pin.attributes)
            for name in pin.args:
                pins[name] = attributes
        pins.setdefault(bus.args[0], dict(bus.attributes))
    return pins


def classify_cell(cell, macro):
    """Kind of a cell and the pins that the trace needs."""
    pins = cell_pins(cell)
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") in ("output", "inout")]
    kind = {"inputs": inputs, "outputs": outputs}

    if macro:
        kind["kind"] = "macro"
        kind["clocks"] = sorted(name for name, pin in pins.items()
                                if pin.get("clock") == "true" and "[" not in name)
        return kind

    if "clock_gating_integrated_cell" in cell.attributes:
        clock = [name for name, pin in pins.items() if pin.get("clock_gate_clock_pin") == "true"]
        gated = [name for name, pin in pins.items() if pin.get("clock_gate_out_pin") == "true"]
        if len(clock) != 1 or len(gated) != 1:
            raise ValueError("clock gate %s has no single clock and output pin" % cell.args[0])
        kind.update(kind="gate", clocks=clock, gated=gated[0])
        return kind

    for group, kind_name, attribute in (("ff", "flop", "clocked_on"), ("latch", "latch", "enable")):
        if cell.find(group):
            clocks = sorted(set(name for item in cell.find(group)
                                for name in expression_names(item.attributes.get(attribute, ""))))
            if not clocks:
                raise ValueError("%s %s has no clock pin" % (kind_name, cell.args[0]))
            kind.update(kind=kind_name, clocks=clocks)
            return kind

    if cell.find("statetable"):
        kind["kind"] = "sequential"
        return kind

    # Buffers and inverters: one input that the one output follows
    functions = [pins[name].get("function", "").replace(" ", "") for name in outputs]
    if len(inputs) == 1 and len(outputs) == 1:
        source = inputs[0]
        if functions[0] in (source, "(%s)" % source, "!" + source, source + "'", "!(%s)" % source):
            kind.update(kind="buffer", input=source)
            return kind
    if not inputs and len(outputs) == 1 and functions[0] in ("0", "1"):
        kind.update(kind="tie", value=functions[0])
        return kind
    kind["kind"] = "logic"
    return kind


def read_cells(liberty, macro_liberties):
    cells = {}
    for path, macro in [(liberty, False)] + [(path, True) for path in macro_liberties]:
        for library in parse_liberty(path).find("library"):
            for cell in library.find("cell"):
                cells[cell.args[0]] = classify_cell(cell, macro)
    return cells

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{},;.:=])", re.S)


def bus_bits(name, high, low):
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.assigns = []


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
        line = text.count("\n", 0, position) + 1
        raise ValueError("unreadable text on line %d" % line)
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
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.bits()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.netlist.instances.append((name, cell, connections))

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
                    self.netlist.assigns.extend(zip(target, source))
                else:
                    self.instance(keyword)
        if self.netlist.module is None:
            raise ValueError("no module")
        return self.netlist


def read_netlist(path):
    return VerilogParser(verilog_tokens(open(path).read())).parse()


def port_bits(netlist, name):
    return bus_bits(name, *netlist.buses[name]) if name in netlist.buses else [name]

# ------------------------------------------------------------------------------
# Clock traces
# ------------------------------------------------------------------------------


class Design:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.instances = {name: (cell, connections) for name, cell, connections in netlist.instances}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)

        # Drivers of each net
        for name, direction in netlist.ports.items():
            if direction in ("input", "inout"):
                for bit in port_bits(netlist, name):
                    self.drivers[bit].append(("port", name))
        for target, source in netlist.assigns:
            self.drivers[target].append(("assign", source))
        for name, (cell, connections) in self.instances.items():
            kind = cells[cell]
            for pin, bits in connections.items():
                side = self.drivers if pin in kind["outputs"] else self.loads
                for bit in bits:
                    side[bit].append(("pin", name, pin))

        # Loads beyond the instances: output ports and assigns
        for name, direction in netlist.ports.items():
            if direction in ("output", "inout"):
                for bit in port_bits(netlist, name):
                    self.loads[bit].append(("port", name))
        for target, source in netlist.assigns:
            self.loads[source].append(("assign", target))

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise ValueError("%s/%s has %d bits" % (instance, pin, len(bits)))
        return bits[0]

    def trace(self, instance, pin):
        """Source of a clock pin: ('port', name, depth), ('gate', instance, depth),
        ('tied', instance, depth) or ('fail', reason, depth)."""
        net = self.pin_net(instance, pin)
        if net is None:
            return ("fail", "%s/%s is not connected" % (instance, pin), 0)
        depth = 0
        seen = set()
        while True:
            if isinstance(net, tuple):
                return ("fail", "%s/%s meets the constant %s" % (instance, pin, net[1]), depth)
            if net in seen:
                return ("fail", "%s/%s meets a loop at net %s" % (instance, pin, net), depth)
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if not drivers:
                return ("fail", "%s/%s meets the undriven net %s" % (instance, pin, net), depth)
            if len(drivers) > 1:
                return ("fail", "%s/%s meets net %s with %d drivers" % (instance, pin, net, len(drivers)), depth)
            driver = drivers[0]

            if driver[0] == "port":
                if driver[1] in CLOCK_PORTS:
                    return ("port", driver[1], depth)
                return ("fail", "%s/%s meets the input port %s" % (instance, pin, driver[1]), depth)
            if driver[0] == "assign":
                net = driver[1]
                continue

            source, source_pin = driver[1], driver[2]
            cell = self.instances[source][0]
            kind = self.cells[cell]
            if kind["kind"] == "gate" and source_pin == kind["gated"]:
                return ("gate", source, depth)
            if kind["kind"] == "buffer":
                net = self.pin_net(source, kind["input"])
                depth += 1
                if net is None:
                    return ("fail", "%s/%s meets %s (%s) with its input open" %
                            (instance, pin, source, cell), depth)
                continue
            if kind["kind"] == "tie":
                return ("tied", source, depth)
            return ("fail", "%s/%s meets %s/%s (%s)" % (instance, pin, source, source_pin, cell), depth)


def describe(name, result):
    if result[0] == "fail":
        return result[1]
    if result[0] == "port":
        return "%s on the free tree of %s, %d buffers deep" % (name, result[1], result[2])
    if result[0] == "gate":
        return "%s behind %s, %d buffers below it" % (name, result[1], result[2])
    return "%s tied off by %s" % (name, result[1])


def unit_of(instance):
    return instance.split(".")[0] if "." in instance else "(top)"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------


def endpoint(item, design):
    if item[0] == "port":
        return "the port %s" % item[1]
    if item[0] == "assign":
        return "an assign with %s" % (item[1] if isinstance(item[1], str) else "a constant")
    return "%s/%s (%s)" % (item[1], item[2], design.instances[item[1]][0])


def spare_ties(design, tied_inputs=()):
    """Spare cells by name, their group and cell, and each fault of their ties.
    A tie cell may also load the functional inputs that an ECO tied."""
    spares = {}
    faults = collections.defaultdict(list)
    for name, (cell, _) in design.instances.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or SPARE_CELL_PREFIX + match.group(2) != cell:
            faults[name].append("%s (%s) is not named spare_<group>_<cell>_<k> after its cell" % (name, cell))
        spares[name] = (match.group(1) if match else None, cell)

    for name, (group, cell) in spares.items():
        kind = design.cells[cell]

        # Tie cells load only spares of their own group
        if kind["kind"] == "tie":
            for pin in kind["outputs"]:
                net = design.pin_net(name, pin)
                for load in design.loads.get(net, []) if net else []:
                    if load[0] != "pin" or (spares.get(load[1], (None,))[0] != group and
                                            (load[1], load[2]) not in tied_inputs):
                        faults[name].append("%s/%s (net %s) reaches %s outside group %s" %
                                            (name, pin, net, endpoint(load, design), group))
            continue

        # Inputs on a tie cell of the group, low but for resets
        for pin in kind["inputs"]:
            level = "1" if pin in SPARE_TIED_HIGH else "0"
            wanted = "a tie-%s cell of group %s" % ("high" if level == "1" else "low", group)
            net = design.pin_net(name, pin)
            if net is None:
                faults[name].append("%s/%s is open, not on %s" % (name, pin, wanted))
                continue
            if isinstance(net, tuple):
                faults[name].append("%s/%s is on the constant %s, not on %s" % (name, pin, net[1], wanted))
                continue
            drivers = design.drivers.get(net, [])
            source = drivers[0] if len(drivers) == 1 else None
            tie = source is not None and source[0] == "pin" and spares.get(source[1], (None,))[0] == group \
                and design.cells[design.instances[source[1]][0]].get("value") == level
            if not tie:
                driven = " and ".join(endpoint(driver, design) for driver in drivers) or "nothing"
                faults[name].append("%s/%s is on net %s, driven by %s, not by %s" % (name, pin, net, driven, wanted))

        # Outputs open
        for pin in kind["outputs"]:
            net = design.pin_net(name, pin)
            loads = design.loads.get(net, []) if net else []
            if loads:
                faults[name].append("%s/%s drives net %s with %d loads, such as %s" %
                                    (name, pin, net, len(loads), endpoint(loads[0], design)))
    return spares, faults


def spare_summary(design, spares):
    """Spares by cell, with the pins tied low and high, and the loads of their tie cells."""
    lines = []
    by_cell = collections.Counter(cell for _, cell in spares.values())
    for cell, count in sorted(by_cell.items()):
        kind = design.cells[cell]
        if kind["kind"] == "tie":
            loads = [len(design.loads.get(design.pin_net(name, kind["outputs"][0]), []))
                     for name, (_, spare_cell) in spares.items() if spare_cell == cell]
            ties = "tie-%s, %d to %d loads" % ("high" if kind["value"] == "1" else "low", min(loads), max(loads))
        else:
            low = [pin for pin in kind["inputs"] if pin not in SPARE_TIED_HIGH]
            high = [pin for pin in kind["inputs"] if pin in SPARE_TIED_HIGH]
            ties = ", ".join(part for part in (" ".join(low) + " low" if low else "",
                                               " ".join(high) + " high" if high else "") if part)
        lines.append("%-18s %5d  %s" % (cell, count, ties))
    return lines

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


def depth_range(results):
    depths = sorted(result[2] for result in results)
    if not depths:
        return "no"
    if depths[0] == depths[-1]:
        return "%d" % depths[0]
    return "%d to %d" % (depths[0], depths[-1])


def run_checks(args, report):
    try:
        cells = read_cells(args.liberty, args.macro_liberty)
    except (OSError, ValueError) as error:
        report.check("liberty", False, "unreadable: %s" % error)
        report.not_run(LATER_CHECKS)
        return
    kinds = collections.Counter(kind["kind"] for kind in cells.values())
    liberty_ok = kinds["flop"] > 0 and kinds["gate"] > 0 and kinds["buffer"] > 0
    report.check("liberty", liberty_ok,
                 "%d flops, %d latches, %d clock gates, %d buffers and inverters, %d macros "
                 "of %d cells" % (kinds["flop"], kinds["latch"], kinds["gate"], kinds["buffer"],
                                  kinds["macro"], len(cells)))

    # Netlist
    try:
        netlist = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        report.check("netlist", False, "%s unreadable: %s" % (args.netlist, error))
        report.not_run(LATER_CHECKS[1:])
        return
    used = collections.Counter(cell for _, cell, _ in netlist.instances)
    unknown = sorted(cell for cell in used if cell not in cells)
    other_sequential = sorted(cell for cell in used if cell in cells and cells[cell]["kind"] == "sequential")
    missing_ports = [port for port in CLOCK_PORTS if netlist.ports.get(port) != "input"]
    problems = []
    if unknown:
        problems.append("cells of no Liberty: %s" % ", ".join(unknown))
    if other_sequential:
        problems.append("sequential cells of no known kind: %s" % ", ".join(other_sequential))
    if missing_ports:
        problems.append("no clock input %s" % ", ".join(missing_ports))
    report.check("netlist", not problems,
                 "; ".join(problems) if problems else
                 "module %s, %d instances of %d cells" % (netlist.module, len(netlist.instances), len(used)))
    if problems:
        report.not_run(LATER_CHECKS[1:])
        return

    design = Design(netlist, cells)

    # Spares that an ECO uses, as its report lists them, are functional cells
    used, tied_inputs = {}, {}
    if args.eco_report:
        used, tied_inputs = eco_registers(args, report, design)
        if used is None:
            report.not_run(LATER_CHECKS[1:])
            return

    # Spare cells, left out of the traces only when every tie is right
    spares, faults = spare_ties(design, tied_inputs)
    for name in used:
        spares.pop(name, None)
        faults.pop(name, None)
    if used:
        for name in faults:
            if cells[spares[name][1]]["kind"] != "tie":
                faults[name][0] += " (%s is not in the ECO report)" % name
    tied = {name for name in spares if name not in faults}
    kinds = collections.Counter(cells[cell]["kind"] for name, (_, cell) in spares.items() if name in tied)
    groups = {group for group, _ in spares.values()}
    if not spares:
        summary = "no spare cells (spare_*) in the netlist"
    elif faults:
        summary = "%d of %d spare cells in %d groups not tied to their own group's tie cells" % (
            len(faults), len(spares), len(groups))
    else:
        summary = "%d spare cells in %d groups, each tied to its own group: %d flops and %d clock gates " \
                  "left out of the clock traces" % (len(spares), len(groups), kinds["flop"], kinds["gate"])
    messages = [message for name in sorted(faults) for message in faults[name]]
    if used:
        summary += "; %d spares that the ECO uses counted as functional cells" % len(used)
    report.check("spares", not faults, summary,
                 messages[:10] + (["and %d more" % (len(messages) - 10)] if len(messages) > 10 else [])
                 if faults else spare_summary(design, spares))

    # Trace every clock pin
    sinks = {"flop": [], "latch": [], "gate": [], "macro": []}
    for name, (cell, _) in design.instances.items():
        if name in tied:
            continue
        kind = cells[cell]
        if kind["kind"] in sinks:
            for pin in kind["clocks"]:
                sinks[kind["kind"]].append((name, pin, design.trace(name, pin)))

    failures = [describe(name + "/" + pin, result) for kind in ("flop", "latch", "gate")
                for name, pin, result in sinks[kind] if result[0] not in ("port", "gate")]
    nested = [name for name, _, result in sinks["gate"] if result[0] == "gate"]
    traced = sum(len(sinks[kind]) for kind in ("flop", "latch", "gate"))
    left_out = sum(len(cells[spares[name][1]].get("clocks", [])) for name in tied)
    report.check("clock_traces", not failures,
                 ("%d of %d clock pins of registers, latches and clock gates end at no clock gate "
                  "or clock port" % (len(failures), traced) if failures else
                  "%d clock pins of registers, latches and clock gates traced, %d clock gates "
                  "(%d behind another gate)" % (traced, len(sinks["gate"]), len(nested))) +
                 (", %d clock pins of tied spares left out" % left_out if left_out else ""),
                 failures[:10] +
                 (["and %d more" % (len(failures) - 10)] if len(failures) > 10 else []))

    # Ungated share
    registers = sinks["flop"]
    gated = [item for item in registers if item[2][0] == "gate"]
    ungated = [item for item in registers if item[2][0] == "port"]
    share = 100.0 * len(ungated) / len(registers) if registers else 100.0
    latches = sinks["latch"]
    by_unit = collections.Counter((unit_of(name), result[1]) for name, _, result in ungated)
    details = ["%-16s %-9s %6d" % (unit, port, count) for (unit, port), count in sorted(by_unit.items())]
    details += ["lock-up latch " + describe(name + "/" + pin, result) for name, pin, result in latches]
    unresolved = len(registers) - len(gated) - len(ungated)
    new = [(name, result) for name, _, result in registers if name in used]
    details += ["new register %s (%s)" % (describe(name, result), used[name]["function"]) for name, result in new]
    report.check("ungated_share", bool(registers) and not unresolved and share <= args.limit,
                 "%d of %d registers ungated (%.2f%%, limit %.1f%%), %d gated, %d unresolved, "
                 "%d lock-up latches not counted" % (len(ungated), len(registers), share, args.limit,
                                                     len(gated), unresolved, len(latches)) +
                 (", %d tied spare flops left out" % kinds["flop"] if kinds["flop"] else "") +
                 (", %d new registers of the ECO counted (%d gated)" % (len(new), sum(1 for _, result in new
                                                                              if result[0] == "gate"))
                  if used else ""),
                 details)

    # Row pairs behind their own row gate
    units = sorted(set(unit_of(name) for name in design.instances if SATD_UNIT.match(unit_of(name))),
                   key=lambda unit: int(unit[6:]))
    rows = collections.defaultdict(list)
    for name, pin, result in registers:
        match = ROW_PAIRS.match(name)
        if match:
            rows[match.group(1)].append((name, result))
    problems = []
    if len(units) != SATD_UNITS:
        problems.append("%d SATD units, %d expected" % (len(units), SATD_UNITS))
    outside = []
    for unit in units:
        if not rows[unit]:
            problems.append("%s has no row_pairs registers" % unit)
        gate = unit + ".u_gate_row_pairs.u_cell"
        for name, result in rows[unit]:
            if result[0] != "gate" or result[1] != gate:
                outside.append((unit, name, result))
    if outside:
        count = collections.Counter(unit for unit, _, _ in outside)
        problems.append("%d of %d registers not behind their unit's row gate (%s)" %
                        (len(outside), sum(len(items) for items in rows.values()),
                         ", ".join("%s %d" % item for item in sorted(count.items()))))
    total_rows = sum(len(rows[unit]) for unit in units)
    report.check("row_pairs", not problems,
                 "; ".join(problems) if problems else
                 "%d registers in %d SATD units, each behind its unit's row gate" % (total_rows, len(units)),
                 [describe(name, result) for _, name, result in outside[:4]])

    # Search-row registers on the clock net of their unit's row gate
    search = collections.defaultdict(list)
    for name, pin, result in registers:
        match = SEARCH_ROW.match(name)
        if match:
            search[match.group(1)].append((name, pin, result))
    problems = []
    placed = []
    elsewhere = []
    for unit in units:
        if len(search[unit]) != 1:
            problems.append("%s has %d search_row registers" % (unit, len(search[unit])))
            continue
        name, pin, result = search[unit][0]
        gate = unit + ".u_gate_row_pairs.u_cell"
        gate_net = design.pin_net(gate, cells[design.instances[gate][0]]["clocks"][0]) \
            if gate in design.instances else None
        if gate_net is not None and design.pin_net(name, pin) == gate_net and result[0] == "port":
            placed.append(result)
        else:
            elsewhere.append((unit, name, result))
    if elsewhere:
        sources = collections.Counter("the free tree of " + result[1] if result[0] == "port" else
                                      "behind " + result[1] if result[0] == "gate" else "a failed trace"
                                      for _, _, result in elsewhere)
        problems.append("%d of %d not on the clock net of their unit's row gate, but on %s, %s buffers deep" %
                        (len(elsewhere), len(elsewhere) + len(placed),
                         ", ".join("%s (%d)" % item for item in sorted(sources.items())),
                         depth_range([result for _, _, result in elsewhere])))
    report.check("search_row", not problems,
                 "; ".join(problems) if problems else
                 "%d registers, each on the clock net of its unit's row gate (%s buffers below %s)" %
                 (len(placed), depth_range(placed), "/".join(sorted(set(result[1] for result in placed)))),
                 [describe(name, result) for _, name, result in elsewhere[:3]])

    # Register groups behind their own gates
    problems = []
    outside = []
    total = 0
    for unit, gate, names, bits in GROUP_GATES:
        pattern = re.compile(r"^%s\.(%s)" % (unit, names))
        cell = unit + "." + gate + ".u_cell"
        if cell not in design.instances or cells[design.instances[cell][0]]["kind"] != "gate":
            problems.append("no clock gate %s" % cell)
            continue
        group = [(name, result) for name, _, result in registers if pattern.match(name)]
        total += len(group)
        if len(group) != bits:
            problems.append("%s.%s has %d registers, %d expected" % (unit, gate, len(group), bits))
        outside += [(name, result) for name, result in group if result[0] != "gate" or result[1] != cell]
    if outside:
        problems.append("%d registers not behind their group's clock gate" % len(outside))
    report.check("group_gates", not problems,
                 "; ".join(problems[:6]) + (" and %d more" % (len(problems) - 6) if len(problems) > 6 else "")
                 if problems else
                 "%d registers in %d groups, each behind its group's clock gate" % (total, len(GROUP_GATES)),
                 [describe(name, result) for name, result in outside[:4]])

    # SRAM clock pins
    macros = collections.defaultdict(list)
    for name, pin, result in sinks["macro"]:
        macros[name].append((pin, result))
    free = [(name, pin, result) for name, pin, result in sinks["macro"] if result[0] == "port"]
    tied = [(name, pin) for name, pin, result in sinks["macro"] if result[0] == "tied"]
    wrong = [(name, pin, result) for name, pin, result in sinks["macro"] if result[0] in ("gate", "fail")]
    unclocked = [name for name, pins in macros.items() if not any(result[0] == "port" for _, result in pins)]
    text = "%d of %d macro clock pins of %d SRAMs on the free tree of %s (%s buffers deep), %d tied off" % (
        len(free), len(sinks["macro"]), len(macros),
        "/".join(sorted(set(result[1] for _, _, result in free))) or "no clock",
        depth_range([result for _, _, result in free]), len(tied))
    if wrong:
        text += ", %d behind a gate or not traced" % len(wrong)
    if unclocked:
        text += ", %d SRAMs without a clock on the free tree" % len(unclocked)
    report.check("macro_clock_pins", bool(macros) and not wrong and not unclocked, text,
                 [describe(name + "/" + pin, result) for name, pin, result in wrong + free])


def eco_registers(args, report, design):
    """Spares that the ECO report lists and the functional inputs that it tied,
    after the item that holds its new registers to the flops and every other
    used spare to the other cells, or None where the report can't be read."""
    try:
        used = eco_report.read_spares(args.eco_report)
        tied_inputs = eco_report.read_tied(args.eco_report)
    except (OSError, ValueError) as error:
        report.check("eco_report", False, "unreadable: %s: %s" % (type(error).__name__, error))
        return None, None
    problems = []
    for name, entry in sorted(used.items()):
        if name not in design.instances:
            problems.append("%s is not in the netlist" % name)
            continue
        kind = design.cells[design.instances[name][0]]["kind"]
        if eco_report.is_register(entry) != (kind == "flop"):
            problems.append("%s is a %s with the function '%s'" % (name, kind, entry["function"]))
    registers = [name for name, entry in used.items() if eco_report.is_register(entry)]
    if not used:
        problems.append("no spare listed as used")
    report.check("eco_report", not problems,
                 "; ".join(problems[:4]) + (" and %d more" % (len(problems) - 4) if len(problems) > 4 else "")
                 if problems else
                 "%d spares used, %d of them flops as new registers: %s" % (len(used), len(registers),
                                                                             ", ".join(sorted(registers))))
    return (None, None) if problems else (used, tied_inputs)


def main():
    parser = argparse.ArgumentParser(description="Gated and ungated registers of a flat netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="standard cell Liberty")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty of each SRAM macro")
    parser.add_argument("--limit", type=float, default=UNGATED_LIMIT, help="ungated share in percent")
    parser.add_argument("--eco-report", help="reports folder of the metal-only ECO stage that wrote the netlist")
    args = parser.parse_args()

    report = Report()
    try:
        run_checks(args, report)
    except Exception as error:
        report.check("gating", False, "crashed: %s: %s" % (type(error).__name__, error))
    print("gating: %d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
