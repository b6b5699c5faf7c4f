#!/usr/bin/env python3
# ==============================================================================
# eco_metal_patch.py
# Metal-only patch of a final netlist from new RTL
# ==============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

from eco_patch import MASK, Netlist, liberty_cells, prepare_functions, signatures, clean

# The new netlist is compared with the layout's final netlist as eco_patch.py
# does, by random words from every register output and input port. Spare
# cells of the layout are left out of the comparison, since they are free
# cells and not registers of the design.
#
# A metal-only patch must use few gates, so a register input whose function
# changed is not rebuilt from its new fan-in cone. The patch first looks for
# a layout net R, and a new signal C where one is needed, such that moving
# some loads of R onto not(R) or op(R, C) gives every changed input its new
# function. Only what is left is rebuilt from the new cone. The new logic is
# written as a Verilog module for synthesis restricted to the spare cells'
# types.
INVERSION = (lambda r: ~r & MASK, "~{r}")
OPERATIONS = {
    "and_not": (lambda r, c: r & ~c & MASK, "{r} & ~{c}"),
    "and":     (lambda r, c: r & c,          "{r} & {c}"),
    "or":      (lambda r, c: r | c,          "{r} | {c}"),
    "or_not":  (lambda r, c: r | (~c & MASK), "{r} | ~{c}"),
    "xor":     (lambda r, c: r ^ c,          "{r} ^ {c}"),
}


def popcount(value):
    return bin(value).count("1")


def verilog_function(expression, names):
    """Liberty function to a Verilog expression over the given pin names"""
    out = []
    for token in re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression):
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append(" & ")
        elif token in ("+", "|"):
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token == "'":
            raise ValueError("postfix complement is not handled")
        elif token in ("0", "1"):
            out.append("1'b" + token)
        elif token in ("(", ")"):
            out.append(token)
        else:
            out.append(names[token])
    return "".join(out)


# ------------------------------------------------------------------------------
# Combinational regions of the layout
# ------------------------------------------------------------------------------

class Region:
    """The layout's combinational cells below a set of load pins, in order"""

    def __init__(self, layout, cells, functions, values):
        self.layout = layout
        self.cells = cells
        self.functions = functions
        self.values = values

    def fanout(self, pins):
        """Cells reached from the given load pins, up to registers and ports"""
        order = []
        seen = set()
        ends = set()
        # a register's or macro's own input pin is an end of its own
        stack = []
        for name, pin in pins:
            if self.layout.is_anchor(name, self.cells):
                ends.add((name, pin))
            else:
                stack.append(name)
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            if self.layout.is_anchor(name, self.cells):
                continue
            master, connections = self.layout.instances[name]
            for pin, net in connections.items():
                if self.layout.driver.get(net) == (name, pin):
                    for load in self.layout.loads.get(net, []):
                        stack.append(load[0])
                    for port, source in self.layout.aliases.items():
                        if source == net:
                            ends.add(("", port))
        cone = {name for name in seen if not self.layout.is_anchor(name, self.cells)}
        # topological order by depth from the pins
        depth = {}

        def level(name):
            if name in depth:
                return depth[name]
            depth[name] = 0
            master, connections = self.layout.instances[name]
            best = 0
            for pin, net in connections.items():
                driver = self.layout.driver.get(net)
                if driver and driver != (name, pin) and driver[0] in cone:
                    best = max(best, level(driver[0]) + 1)
            depth[name] = best
            return best

        sys.setrecursionlimit(100000)
        for name in cone:
            level(name)
        order = sorted(cone, key=lambda name: (depth[name], name))
        for name in seen - cone:
            master, connections = self.layout.instances[name]
            for pin, net in connections.items():
                if self.layout.driver.get(net) != (name, pin):
                    ends.add((name, pin))
        return order, ends

    def evaluate(self, order, overrides):
        """Net values of the region with some load pins given other values"""
        local = {}
        for name in order:
            master, connections = self.layout.instances[name]
            for pin, net in connections.items():
                if self.layout.driver.get(net) != (name, pin):
                    continue
                function, inputs = self.functions[(master, pin)]
                words = []
                for input_pin in inputs:
                    if (name, input_pin) in overrides:
                        words.append(overrides[(name, input_pin)])
                    else:
                        input_net = connections.get(input_pin, "1'b0")
                        words.append(local.get(input_net, self.values.get(input_net, 0)))
                local[net] = function(words, MASK)
        return local

    def pin_value(self, local, overrides, name, pin):
        if (name, pin) in overrides:
            return overrides[(name, pin)]
        if name == "":
            net = self.layout.aliases.get(pin, pin)
        else:
            net = self.layout.instances[name][1].get(pin, "1'b0")
        return local.get(net, self.values.get(net, 0))


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Metal-only patch of a final netlist from a new synthesized netlist.")
    parser.add_argument("--layout", required=True, help="final netlist of the layout, spares included")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--free-prefix", default="spare_", help="name prefix of the layout's free cells")
    parser.add_argument("--inserted", nargs="*", default=["scan_in*", "scan_out*"],
                        help="ports that layout added or rewired")
    parser.add_argument("--cone", required=True, help="Verilog module of the new logic, for mapping")
    parser.add_argument("--out", required=True, help="JSON file of the patch")
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    functions = prepare_functions(cells)
    layout = Netlist(args.layout, cells, args.free_prefix)
    synth = Netlist(args.synth, cells)
    layout_values = signatures(layout, cells, functions)
    synth_values = signatures(synth, cells, functions)

    by_value = defaultdict(list)
    for net, value in layout_values.items():
        if net in layout.driver or net in layout.inputs:
            if value not in (0, MASK):
                by_value[value].append(net)

    # registers that are new, and pins of the layout's registers whose
    # function changed
    inserted = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in args.inserted]
    new_registers = []
    new_pins = []
    changed = []
    for name, (master, connections) in sorted(synth.instances.items()):
        if not synth.is_anchor(name, cells):
            continue
        inputs = {pin: net for pin, net in connections.items() if synth.driver.get(net) != (name, pin)}
        if name not in layout.instances:
            new_registers.append(name)
            new_pins.extend((name, pin, net) for pin, net in sorted(inputs.items()))
            continue
        layout_connections = layout.instances[name][1]
        for pin, net in sorted(inputs.items()):
            old_net = layout_connections.get(pin)
            if old_net is None or synth_values[net] != layout_values.get(old_net):
                changed.append((name, pin, net))
    for port in synth.outputs:
        if any(pattern.match(port) for pattern in inserted):
            continue
        if synth_values.get(port) != layout_values.get(port):
            changed.append(("", port, port))
    removed = [name for name in layout.instances
               if layout.is_anchor(name, cells) and name not in synth.instances]
    if removed:
        sys.exit(f"eco_metal_patch: registers removed by the new RTL are not handled: {' '.join(sorted(removed)[:5])}")
    print(f"eco_metal_patch: {len(new_registers)} new registers, {len(changed)} changed pins of layout registers")

    # new signals: nets of the new netlist without an equal in the layout,
    # in the structural fan-out of a new register
    new_signal = set()
    stack = []
    for name in new_registers:
        for pin, net in synth.instances[name][1].items():
            if synth.driver.get(net) == (name, pin):
                stack.append(net)
    while stack:
        net = stack.pop()
        if net in new_signal:
            continue
        new_signal.add(net)
        for load, pin in synth.loads.get(net, []):
            if synth.is_anchor(load, cells):
                continue
            for out_pin, out_net in synth.instances[load][1].items():
                if synth.driver.get(out_net) == (load, out_pin):
                    stack.append(out_net)
    candidates_c = sorted(net for net in new_signal
                          if synth_values.get(net, 0) not in (0, MASK) and synth_values[net] not in by_value)

    # the layout's cone of the changed pins and its sources
    region = Region(layout, cells, functions, layout_values)
    cone = set()
    stack = []
    for name, pin, net in changed:
        source = layout.aliases.get(pin, pin) if name == "" else layout.instances[name][1].get(pin)
        if source:
            stack.append(source)
    while stack:
        net = stack.pop()
        net = layout.aliases.get(net, net)
        driver = layout.driver.get(net)
        if not driver or layout.is_anchor(driver[0], cells) or driver[0] in cone:
            continue
        cone.add(driver[0])
        for pin, input_net in layout.instances[driver[0]][1].items():
            if layout.driver.get(input_net) != (driver[0], pin):
                stack.append(input_net)
    sources = defaultdict(list)
    for name in cone:
        for pin, net in layout.instances[name][1].items():
            if layout.driver.get(net) == (name, pin):
                continue
            driver = layout.driver.get(net)
            if net in layout.inputs or (driver and layout.is_anchor(driver[0], cells)):
                sources[net].append((name, pin))
    # a changed register pin fed straight from a register or port
    for name, pin, _ in changed:
        if not name:
            continue
        net = layout.instances[name][1].get(pin)
        net = layout.aliases.get(net, net) if net else None
        driver = layout.driver.get(net) if net else None
        if net and (net in layout.inputs or (driver and layout.is_anchor(driver[0], cells))):
            sources[net].append((name, pin))
    print(f"eco_metal_patch: {len(cone)} cells in the layout's cone of the changed pins, "
          f"{len(sources)} register and port sources, {len(candidates_c)} new signals")

    def expected(name, pin):
        if name == "":
            return synth_values[pin]
        return synth_values[synth.instances[name][1][pin]]

    def register_of(net):
        driver = layout.driver.get(net)
        return driver[0] if driver and layout.is_anchor(driver[0], cells) else None

    # A load of a register's own output whose paths end only at that
    # register's inputs holds its value, and keeps the old net.
    loads = {}
    kept = defaultdict(list)
    regions = {}
    for net, pins in sources.items():
        owner = register_of(net)
        moved = []
        for pin in pins:
            order, ends = region.fanout([pin])
            if owner and ends and all(end[0] == owner for end in ends):
                kept[net].append(pin)
                continue
            moved.append(pin)
        if moved:
            loads[net] = moved
            regions[net] = region.fanout(moved)

    changed_pins = {(name, pin) for name, pin, _ in changed}
    overrides = {}

    def judge(trial, ends, order):
        local = region.evaluate(order, trial)
        fixed, broken, bits = set(), set(), 0
        for name, pin in ends:
            if name and (name not in synth.instances or pin not in synth.instances[name][1]):
                continue
            difference = region.pin_value(local, trial, name, pin) ^ expected(name, pin)
            bits += popcount(difference)
            if (name, pin) in changed_pins:
                if not difference:
                    fixed.add((name, pin))
            elif difference:
                broken.add((name, pin))
        return fixed, broken, bits

    # greedy substitution of register outputs by not(output) or op(output,
    # new signal), each step taking the one that gives the most changed pins
    # their new function and breaks no other, and of equals the inversion,
    # which needs no new signal
    substitutions = []
    done = set()
    while done != changed_pins:
        best = None
        for net, pins in sorted(loads.items()):
            if any(substitution[0] == net for substitution in substitutions):
                continue
            order, ends = regions[net]
            reach = [end for end in ends if end in changed_pins and end not in done]
            if not reach:
                continue
            old = layout_values[net]
            trials = [(None, "not", INVERSION[0](old))]
            trials += [(signal, operation, function(old, synth_values[signal]))
                       for signal in candidates_c for operation, (function, _) in OPERATIONS.items()]
            for signal, operation, value in trials:
                if value == old:
                    continue
                trial = dict(overrides)
                trial.update({pin: value for pin in pins})
                fixed, broken, bits = judge(trial, ends, order)
                gain = len(fixed - done)
                if broken or not gain:
                    continue
                key = (gain, -bits, signal is None)
                if best is None or key > best[0]:
                    best = (key, net, signal, operation, value, fixed)
        if best is None:
            break
        key, net, signal, operation, value, fixed = best
        substitutions.append((net, signal, operation))
        overrides.update({pin: value for pin in loads[net]})
        done |= fixed
        operands = net if signal is None else f"{net}, {signal}"
        print(f"eco_metal_patch: {net} -> {operation}({operands}) gives {len(fixed)} changed pins their function")
    # loads of a substituted output taken as holding loads, moved one at a
    # time where that gives a changed pin its function and breaks no other
    progress = True
    while progress and done != changed_pins:
        progress = False
        for net, signal, operation in substitutions:
            value = overrides[loads[net][0]]
            for pin in list(kept[net]):
                trial = dict(overrides)
                trial[pin] = value
                order, ends = region.fanout(list(trial))
                fixed, broken, bits = judge(trial, ends, order)
                if broken or not (fixed - done):
                    continue
                kept[net].remove(pin)
                loads[net].append(pin)
                overrides[pin] = value
                done |= fixed
                progress = True
                print(f"eco_metal_patch: {pin[0]} {pin[1]} also moves to the substitute of {net}")
    # A holding load that must see its register's old value in some cycles
    # and the substitute in others takes op(output, g(new signal, layout
    # net)), whose value is solved pattern by pattern from the changed pin.
    layout_nets = sorted({net for name in cone for pin, net in layout.instances[name][1].items()
                          if layout.driver.get(net) == (name, pin)} | set(sources))
    held = []
    for net, signal, operation in substitutions:
        for pin in list(kept[net]):
            if done == changed_pins:
                break
            order, ends = region.fanout(list(overrides) + [pin])
            targets = [end for end in ends if end in changed_pins and end not in done]
            if not targets:
                continue
            care, want = 0, 0
            for forced in (0, MASK):
                trial = dict(overrides)
                trial[pin] = forced
                local = region.evaluate(order, trial)
                good = MASK
                for name, end_pin in targets:
                    good &= ~(region.pin_value(local, trial, name, end_pin) ^ expected(name, end_pin)) & MASK
                if forced:
                    want |= good
                    care ^= good
                else:
                    care ^= good
            # care: patterns where exactly one choice is right; want: where 1 is
            care &= MASK
            found = None
            old = layout_values[net]
            for new_signal in candidates_c:
                for other in layout_nets:
                    for inner, (inner_function, _) in OPERATIONS.items():
                        condition = inner_function(synth_values[new_signal], layout_values[other])
                        for outer, (outer_function, _) in OPERATIONS.items():
                            value = outer_function(old, condition)
                            if (value ^ want) & care == 0:
                                found = (new_signal, other, inner, outer, value)
                                break
                        if found:
                            break
                    if found:
                        break
                if found:
                    break
            if not found:
                continue
            new_signal, other, inner, outer, value = found
            trial = dict(overrides)
            trial[pin] = value
            order, ends = region.fanout(list(trial))
            fixed, broken, bits = judge(trial, ends, order)
            if broken or not (fixed - done):
                continue
            kept[net].remove(pin)
            overrides[pin] = value
            done |= fixed
            held.append((pin, net, new_signal, other, inner, outer))
            print(f"eco_metal_patch: {pin[0]} {pin[1]} takes {outer}({net}, {inner}({new_signal}, {other}))")
    if done != changed_pins:
        left = sorted(changed_pins - done)
        sys.exit(f"eco_metal_patch: {len(left)} changed pins have no substitution, such as {left[0][0]} {left[0][1]}")

    # new nets of the patch: substitutions and the new registers' inputs,
    # resolved to layout nets or to cells of the new netlist
    resolved = {}
    patch_cells = []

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
            if value in (0, MASK) and (driver is None or not synth.is_anchor(driver[0], cells)):
                resolved[net] = ("constant", 1 if value == MASK else 0)
            elif driver and synth.is_anchor(driver[0], cells) and driver[0] in new_registers:
                resolved[net] = ("register", driver[0])
            elif value in by_value:
                resolved[net] = ("layout", by_value[value])
            elif driver is None or synth.is_anchor(driver[0], cells):
                sys.exit(f"eco_metal_patch: net {net} of the new netlist has no equal in the layout")
            else:
                name, pin = driver
                resolved[net] = ("cell", name)
                patch_cells.append(name)
                for input_pin, input_net in synth.instances[name][1].items():
                    if synth.driver.get(input_net) != (name, input_pin):
                        stack.append(input_net)

    for net, signal, operation in substitutions:
        if signal is not None:
            resolve(signal)
    for pin, net, new_signal, other, inner, outer in held:
        resolve(new_signal)
    for name, pin, net in new_pins:
        resolve(net)

    # the module of the new logic: layout nets and new registers in, new
    # nets out
    identifiers = {}

    def port(net):
        if net not in identifiers:
            identifiers[net] = f"n{len(identifiers)}"
        return identifiers[net]

    inputs = {}
    layout_inputs = {}
    outputs = {}
    body = []
    for name in patch_cells:
        master, connections = synth.instances[name]
        pin_names = {pin: port(net) for pin, net in connections.items()}
        for pin, net in connections.items():
            if synth.driver.get(net) == (name, pin):
                function, _ = cells[master]["pins"][pin][1], None
                body.append(f"  assign {port(net)} = {verilog_function(cells[master]['pins'][pin][1], pin_names)};")
            else:
                kind = resolved.get(synth.aliases.get(net, net), resolved.get(net))
                if kind and kind[0] in ("layout", "register"):
                    inputs[port(net)] = net
                elif kind and kind[0] == "constant":
                    body.append(f"  assign {port(net)} = 1'b{kind[1]};")

    rewires = []
    for index, (net, signal, operation) in enumerate(substitutions):
        output = f"s{index}"
        inputs[port(net)] = net
        if signal is None:
            body.append(f"  assign {output} = {INVERSION[1].format(r=port(net))};")
            outputs[output] = {"source": net, "operation": operation}
        else:
            kind = resolved[synth.aliases.get(signal, signal)]
            if kind[0] in ("layout", "register"):
                inputs[port(signal)] = signal
            body.append(f"  assign {output} = {OPERATIONS[operation][1].format(r=port(net), c=port(signal))};")
            outputs[output] = {"source": net, "signal": signal, "operation": operation}
        for name, pin in sorted(loads[net]):
            rewires.append({"instance": name, "pin": pin, "old": net, "new": output})

    conditions = {}
    for pin, net, new_signal, other, inner, outer in held:
        kind = resolved[synth.aliases.get(new_signal, new_signal)]
        if kind[0] in ("layout", "register"):
            inputs[port(new_signal)] = new_signal
        inputs[port(net)] = net
        layout_inputs[port(other)] = other
        key = (new_signal, other, inner)
        if key not in conditions:
            conditions[key] = f"c{len(conditions)}"
            body.append(f"  wire {conditions[key]} = "
                        f"{OPERATIONS[inner][1].format(r=port(new_signal), c=port(other))};")
        output = f"h{len(rewires)}"
        body.append(f"  assign {output} = {OPERATIONS[outer][1].format(r=port(net), c=conditions[key])};")
        outputs[output] = {"source": net, "signal": new_signal, "operation": outer, "condition": [other, inner]}
        rewires.append({"instance": pin[0], "pin": pin[1], "old": net, "new": output})

    registers = []
    for name in new_registers:
        master, connections = synth.instances[name]
        pins = {}
        for pin, net in sorted(connections.items()):
            if synth.driver.get(net) == (name, pin):
                pins[pin] = {"kind": "output", "net": net}
                continue
            kind = resolved[synth.aliases.get(net, net)]
            if kind[0] == "cell":
                output = f"d{len(registers)}_{pin}"
                body.append(f"  assign {output} = {port(net)};")
                outputs[output] = {"register": name, "pin": pin}
                pins[pin] = {"kind": "patch", "port": output}
            elif kind[0] == "layout":
                pins[pin] = {"kind": "layout", "nets": kind[1]}
            elif kind[0] == "register":
                pins[pin] = {"kind": "register", "register": kind[1]}
            else:
                pins[pin] = {"kind": "constant", "value": kind[1]}
        registers.append({"name": name, "master": master, "pins": pins})

    with open(args.cone, "w") as cone_file:
        cone_file.write(f"// Generated by flow/eco_metal_patch.py from {args.synth} and {args.layout}\n")
        inputs.update(layout_inputs)
        ports = sorted(inputs) + sorted(outputs)
        cone_file.write(f"module eco_logic ({', '.join(ports)});\n")
        for name in sorted(inputs):
            cone_file.write(f"  input {name};\n")
        for name in sorted(outputs):
            cone_file.write(f"  output {name};\n")
        internal = sorted(set(identifiers.values()) - set(inputs) - set(outputs))
        for name in internal:
            cone_file.write(f"  wire {name};\n")
        cone_file.write("\n".join(body) + "\nendmodule\n")

    module_inputs = {}
    for name, net in sorted(inputs.items()):
        kind = resolved.get(synth.aliases.get(net, net))
        if kind is None or name in layout_inputs:
            module_inputs[name] = {"kind": "layout", "nets": [net]}
        elif kind[0] == "layout":
            module_inputs[name] = {"kind": "layout", "nets": kind[1]}
        else:
            module_inputs[name] = {"kind": "register", "register": kind[1]}

    with open(args.out, "w") as out:
        json.dump({"registers": registers, "inputs": module_inputs, "outputs": outputs,
                   "rewires": rewires, "cone_cells": len(patch_cells)}, out, indent=1, sort_keys=True)
        out.write("\n")

    print(f"eco_metal_patch: {len(substitutions)} substitutions, {len(rewires)} loads moved, "
          f"{len(patch_cells)} cells of the new netlist to map, {len(inputs)} inputs, {len(outputs)} outputs")


if __name__ == "__main__":
    main()
