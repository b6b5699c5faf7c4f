#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py
# Functional patch of a routed netlist from new RTL
# ==============================================================================

import argparse
import hashlib
import re
import sys
from collections import defaultdict

# Registers, SRAMs and clock gates keep their names through synthesis and
# layout, so they are the fixed points on which both netlists are compared.
# Combinational logic is compared by function only: random words are driven
# from every register output and input port, and two nets whose words agree
# over all patterns are taken as the same signal. The proof of the patched
# netlist against the RTL is left to the equivalence check.
PATTERNS = 2048
MASK = (1 << PATTERNS) - 1

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)


# Names as the layout database keeps them: an escaped Verilog name keeps its
# brackets escaped, so that they are not read as a bus index.
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def liberty_cells(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        body = text[start:position]
        sequential = bool(re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M)) \
            or "clock_gating_integrated_cell" in body
        pins = {}
        for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
            depth = 1
            position = pin.end()
            while depth:
                if body[position] == "{":
                    depth += 1
                elif body[position] == "}":
                    depth -= 1
                position += 1
            pin_body = body[pin.end():position]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", pin_body, re.M)
            pins[pin.group(1)] = (direction.group(1) if direction else "internal",
                                  function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(expression, inputs):
    """Liberty function to a Python expression over the input words"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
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
            value = f"(~{primary()} & M)"
        elif token == "(":
            value = sum_of()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    def product():
        value = primary()
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def sum_of():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    body = sum_of()
    return eval(f"lambda v, M: {body}")


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, cells, free_prefix=None):
        text = open(path).read()
        self.inputs = []
        self.outputs = []
        for direction, msb, lsb, name in PORT.findall(text):
            name = clean(name)
            bits = [name] if msb == "" else \
                [f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.aliases = {clean(left): clean(right) for left, right in ASSIGN.findall(text)}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = clean(name)
            if free_prefix and name.startswith(free_prefix):
                continue
            connections = {pin: clean(net) for pin, net in CONNECTION.findall(body) if net.strip()}
            self.instances[name] = (master, connections)
            info = cells.get(master)
            for pin, net in connections.items():
                direction = info["pins"].get(pin, ("input", None))[0] if info else \
                    ("output" if re.match(r"[AB]_DOUT", pin) else "input")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_anchor(self, name, cells):
        master = self.instances[name][0]
        info = cells.get(master)
        return info is None or info["sequential"]


def leaf_word(key):
    seed = hashlib.sha256(key.encode()).digest()
    words = []
    counter = 0
    while len(words) * 32 < PATTERNS // 8:
        words.append(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest())
        counter += 1
    return int.from_bytes(b"".join(words)[:PATTERNS // 8], "little")


def signatures(netlist, cells, functions):
    """A random word for every net, from the register outputs and input ports"""
    values = {}
    for port in netlist.inputs:
        values[port] = leaf_word("port " + port)
    for name, (master, connections) in netlist.instances.items():
        if netlist.is_anchor(name, cells):
            for pin, net in connections.items():
                if netlist.driver.get(net) == (name, pin):
                    values[net] = leaf_word(f"{name} {pin}")
    for constant, value in (("1'b0", 0), ("1'b1", MASK)):
        values[constant] = value

    def evaluate(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net in netlist.aliases:
                source = netlist.aliases[net]
                if source in values:
                    values[net] = values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if net not in netlist.driver:
                values[net] = leaf_word("undriven " + net)
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            master, connections = netlist.instances[name]
            function, inputs = functions[(master, pin)]
            missing = [connections.get(input_pin, "1'b0") for input_pin in inputs
                       if connections.get(input_pin, "1'b0") not in values]
            if missing:
                stack.extend(missing)
                continue
            values[net] = function([values[connections.get(input_pin, "1'b0")] for input_pin in inputs], MASK)
            stack.pop()

    for net in list(netlist.driver) + list(netlist.loads) + list(netlist.aliases):
        evaluate(net)
    return values


def prepare_functions(cells):
    functions = {}
    for master, info in cells.items():
        inputs = sorted(pin for pin, (direction, _) in info["pins"].items() if direction == "input")
        for pin, (direction, function) in info["pins"].items():
            if direction == "output" and function and not info["sequential"]:
                functions[(master, pin)] = (compile_function(function, inputs), inputs)
    return functions


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) or text == "" else text


def main():
    parser = argparse.ArgumentParser(description="Functional patch of a routed netlist from a new synthesized netlist.")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--inserted", nargs="*", default=["scan_in*", "scan_out*"],
                        help="ports that layout added or rewired")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--free-prefix", help="name prefix of the layout's free spare cells, which are left out")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    functions = prepare_functions(cells)
    layout = Netlist(args.layout, cells, args.free_prefix)
    synth = Netlist(args.synth, cells)
    layout_values = signatures(layout, cells, functions)
    synth_values = signatures(synth, cells, functions)

    # nets of the layout by function
    by_value = defaultdict(list)
    for net, value in layout_values.items():
        if net in layout.driver or net in layout.inputs:
            if value not in (0, MASK):
                by_value[value].append(net)

    # pins whose function changed, and registers that are new
    inserted = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in args.inserted]
    new_anchors = []
    targets = []
    for name, (master, connections) in sorted(synth.instances.items()):
        if not synth.is_anchor(name, cells):
            continue
        inputs = {pin: net for pin, net in connections.items() if synth.driver.get(net) != (name, pin)}
        if name not in layout.instances:
            new_anchors.append(name)
            targets.extend((name, pin, net) for pin, net in sorted(inputs.items()))
            continue
        layout_connections = layout.instances[name][1]
        for pin, net in sorted(inputs.items()):
            old_net = layout_connections.get(pin)
            if old_net is None or synth_values[net] != layout_values.get(old_net):
                targets.append((name, pin, net))
    for port in synth.outputs:
        if any(pattern.match(port) for pattern in inserted):
            continue
        if synth_values.get(port) != layout_values.get(port):
            targets.append(("", port, port))
    removed = [name for name in layout.instances
               if layout.is_anchor(name, cells) and name not in synth.instances]
    if removed:
        sys.exit(f"eco_patch: registers removed by the new RTL are not handled: {' '.join(sorted(removed)[:5])}")

    # fan-in cones of the changed pins, down to nets that the layout has
    patch_cells = []
    resolved = {}
    cone = set()

    def full_cone(net):
        stack = [net]
        while stack:
            net = stack.pop()
            net = synth.aliases.get(net, net)
            if net not in synth.driver:
                continue
            name, _ = synth.driver[net]
            if name in cone or synth.is_anchor(name, cells):
                continue
            cone.add(name)
            stack.extend(synth.instances[name][1].values())

    def resolve(net):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in resolved:
                continue
            if net in synth.aliases:
                resolve(synth.aliases[net])
                resolved[net] = resolved[synth.aliases[net]]
                continue
            value = synth_values[net]
            driver = synth.driver.get(net)
            master = synth.instances[driver[0]][0] if driver else None
            if driver and master.startswith("sg13g2_tie"):
                resolved[net] = ("constant", "1" if value == MASK else "0")
            elif driver and synth.is_anchor(driver[0], cells) and driver[0] in new_anchors:
                resolved[net] = ("register", f"{tcl_word(driver[0])} {driver[1]}")
            elif value in by_value:
                resolved[net] = ("layout", by_value[value])
            elif driver is None or synth.is_anchor(driver[0], cells):
                sys.exit(f"eco_patch: net {net} of the new netlist has no equal in the layout")
            else:
                name, pin = driver
                resolved[net] = ("patch", args.prefix + net)
                patch_cells.append(name)
                for input_pin, input_net in synth.instances[name][1].items():
                    if synth.driver.get(input_net) != (name, input_pin):
                        stack.append(input_net)

    for name, pin, net in targets:
        full_cone(net)
        resolve(net)

    # written as Tcl lists
    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/eco_patch.py from {args.synth} and {args.layout}\n\n")
        out.write("set eco_registers {\n")
        for name in new_anchors:
            master, connections = synth.instances[name]
            out.write(f"    {{{tcl_word(name)} {master}}}\n")
        out.write("}\n\nset eco_cells {\n")
        for name in patch_cells:
            master, connections = synth.instances[name]
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
            out.write(f"    {{{tcl_word(args.prefix + name)} {master} {{{pins}}}}}\n")
        out.write("}\n\nset eco_targets {\n")
        for name, pin, net in targets:
            out.write(f"    {{{tcl_word(name)} {pin} {tcl_word(net)}}}\n")
        out.write("}\n\nset eco_nets {\n")
        for net, (kind, value) in sorted(resolved.items()):
            if kind == "layout":
                value = " ".join(tcl_word(candidate) for candidate in value)
                out.write(f"    {tcl_word(net)} {{{kind} {{{value}}}}}\n")
            elif kind == "register":
                out.write(f"    {tcl_word(net)} {{{kind} {{{value}}}}}\n")
            else:
                out.write(f"    {tcl_word(net)} {{{kind} {tcl_word(value)}}}\n")
        out.write("}\n")
        out.write(f"\nset eco_cone_cells {len(cone)}\n")

    print(f"eco_patch: {len(new_anchors)} new registers, {len(targets)} changed pins, "
          f"{len(cone)} cells in their synthesized fan-in cones, {len(patch_cells)} cells to add")
    for name, pin, net in targets:
        print(f"eco_patch: target {name or 'port'} {pin} <- {net} ({resolved[net][0]})")


if __name__ == "__main__":
    main()
