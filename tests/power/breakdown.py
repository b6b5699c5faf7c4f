# ==============================================================================
# breakdown.py
# Units and register clock-pin power of an fme netlist
# ==============================================================================

import bisect
import re

TOKENS = re.compile(r'(\w+)\s*\(([^(){};]*)\)\s*\{'    # group header
                    r'|(\})'                           # group end
                    r'|(\w+)\s*:\s*("[^"]*"|[^;{}]*);'  # simple attribute
                    r'|(\w+)\s*\(((?:"[^"]*"|[^(){};"])*)\)\s*;', re.S)


class Cell:

    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.sequential = False
        self.clock_gate = False
        self.clock_pins = set()
        self.clock_power = {"rise": [], "fall": []}


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in re.findall(r"[-+\d.eE]+", text)]


def read_liberty(path, cells):
    """Pin directions, registers, clock gates and clock-pin energy tables."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    stack = []
    cell = pin = power = table = None
    for match in TOKENS.finditer(text):
        group, argument, end, key, value, complex_key, complex_value = match.groups()
        if group:
            argument = argument.strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(argument, Cell(argument))
            elif group in ("pin", "bus") and cell and len(stack) == 3:
                pin = argument
            elif group in ("ff", "latch", "statetable") and cell and len(stack) == 3:
                cell.sequential = True
            elif group == "internal_power" and pin is not None and len(stack) == 4:
                power = {"related": None, "rise": None, "fall": None}
            elif group in ("rise_power", "fall_power") and power is not None:
                table = {"index": [], "values": []}
                power[group.split("_")[0]] = table
        elif end:
            closed = stack.pop() if stack else None
            if closed == "cell" and len(stack) == 1:
                cell = None
            elif closed in ("pin", "bus") and len(stack) == 2:
                pin = None
            elif closed == "internal_power" and power is not None:
                if power["related"] is None and pin in cell.clock_pins:
                    for edge in ("rise", "fall"):
                        if power[edge] and power[edge]["values"]:
                            cell.clock_power[edge].append(power[edge])
                power = None
            elif closed in ("rise_power", "fall_power"):
                table = None
        elif key:
            value = value.strip().strip('"')
            if cell and pin is not None and len(stack) == 3:
                if key == "direction":
                    cell.directions[pin] = value
                elif key == "clock" and value == "true":
                    cell.clock_pins.add(pin)
            elif key == "clock_gating_integrated_cell" and cell:
                cell.clock_gate = True
            elif key == "related_pin" and power is not None:
                power["related"] = value
        elif complex_key and table is not None:
            if complex_key == "index_1":
                table["index"] = numbers(complex_value)
            elif complex_key == "values":
                table["values"] = numbers(complex_value)
    return cells


def interpolate(table, slew):
    index, values = table["index"], table["values"]
    if len(values) == 1 or not index:
        return values[0]
    position = min(max(bisect.bisect_right(index, slew) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (slew - low) / (high - low)


def clock_energy(cell, edge, slew):
    """Mean energy of one clock edge over the when states, library units."""
    tables = cell.clock_power[edge]
    if not tables:
        return 0.0
    return sum(interpolate(table, slew) for table in tables) / len(tables)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(((?:{IDENTIFIER}|[^()])*)\)")
NET = re.compile(rf"(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][\da-fA-FxzXZ_]+)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path, cells):
    """Instances of the top module: name -> (cell, {pin: [nets]})."""
    text = open(path).read()
    if not re.search(r"^\s*endmodule\b", text, re.M):
        raise ValueError(f"{path} has no endmodule")
    if re.search(r"^\s*assign\b", text, re.M):
        raise ValueError(f"{path} holds assign statements, which the breakdown does not follow")
    ports = set()
    for direction, body in re.findall(r"^\s*(output|input|inout)\s+(?:\[[^\]]*\]\s*)?([^;]*);", text, re.M):
        if direction == "output":
            ports.update(plain(name) for name in body.split(","))
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        if cell not in cells:
            raise ValueError(f"{path}: cell {cell} of {plain(name)} is in no library")
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            nets = [re.sub(r"\s+", "", plain(net)) for net in NET.findall(expression) if "'" not in net]
            pins[pin] = nets
        instances[plain(name)] = (cell, pins)
    return instances, ports


# ------------------------------------------------------------------------------
# Attribution
# ------------------------------------------------------------------------------

def unit_of(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") else "top"


class Attribution:
    """Unit of every standard cell, from the netlist's structure alone.

    A cell without a unit name goes to the unit whose register, clock-gate
    and SRAM inputs it reaches most often through logic, clock pins left out.
    """

    def __init__(self, instances, ports, cells, clock_network, srams):
        self.unit = {}
        self.registers = {}
        loads = {}
        drives = {}
        endpoints = []
        for name, (cell_name, pins) in instances.items():
            cell = cells[cell_name]
            register = name in srams or (cell.sequential and name not in clock_network) or cell.clock_gate
            if register:
                endpoints.append(name)
            for pin, nets in pins.items():
                direction = cell.directions.get(pin, "input")
                for net in nets:
                    if direction == "output":
                        drives.setdefault(name, []).append(net)
                    elif not (register and pin in cell.clock_pins):
                        loads.setdefault(net, []).append((name, register))

        # Registers, SRAMs and clock gates are endpoints, numbered by unit
        endpoints.sort(key=lambda name: (unit_of(name), name))
        bit = {name: index for index, name in enumerate(endpoints)}
        self.masks = {}
        for name in endpoints:
            self.masks[unit_of(name)] = self.masks.get(unit_of(name), 0) | (1 << bit[name])
        port_bit = 1 << len(endpoints)

        # Forward cones of every cell that is neither an endpoint nor on the clock tree
        passable = {name for name, (cell_name, _) in instances.items()
                    if name not in bit and name not in clock_network and name not in srams}
        cones = {}
        for start in passable:
            if start in cones:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if expanded:
                    cone = 0
                    for net in drives.get(name, []):
                        if net.split("[")[0] in ports:
                            cone |= port_bit
                        for load, register in loads.get(net, []):
                            if register:
                                cone |= 1 << bit[load]
                            elif load in passable:
                                cone |= cones.get(load, 0)
                    cones[name] = cone
                    continue
                if name in cones:
                    continue
                cones[name] = 0
                stack.append((name, True))
                for net in drives.get(name, []):
                    for load, register in loads.get(net, []):
                        if not register and load in passable and load not in cones:
                            stack.append((load, False))

        for name, (cell_name, _) in instances.items():
            if name in srams:
                continue
            if name in clock_network:
                self.unit[name] = "clock network"
            elif name.startswith("u_"):
                self.unit[name] = unit_of(name)
            elif name in bit:
                self.unit[name] = unit_of(name)
            else:
                self.unit[name] = self.choose(cones.get(name, 0), port_bit)
            if cells[cell_name].sequential and not cells[cell_name].clock_gate and name not in clock_network:
                self.registers[name] = unit_of(name)

    def choose(self, cone, port_bit):
        best, count = None, 0
        for unit in sorted(self.masks):
            found = (cone & self.masks[unit]).bit_count()
            if found > count:
                best, count = unit, found
        if best:
            return best
        return "ports" if cone & port_bit else "no endpoint"


def clock_pin_power(registers, cells):
    """Register clock-pin power in W from the timer's activity and slews."""
    power = {}
    for name, cell_name, density, rise_slew, fall_slew in registers:
        cell = cells[cell_name]
        energy = clock_energy(cell, "rise", rise_slew) + clock_energy(cell, "fall", fall_slew)
        # Energy in pJ (1 V times 1 pF), density in transitions per second
        power[name] = 0.5 * density * energy * 1e-12
    return power
