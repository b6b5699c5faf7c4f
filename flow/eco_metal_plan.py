#!/usr/bin/env python3
# ==============================================================================
# eco_metal_plan.py
# Mapped ECO logic and repeater spacing as Tcl lists
# ==============================================================================

import argparse
import json
import re

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) or text == "" else text


def tcl_list(items):
    return " ".join(tcl_word(str(item)) for item in items)


# ------------------------------------------------------------------------------
# Repeater spacing
# ------------------------------------------------------------------------------

def liberty_cell(text, name):
    match = re.search(r"^\s*cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text, re.M)
    depth, position = 1, match.end()
    while depth:
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    return text[match.end():position]


def table(body, kind):
    match = re.search(kind + r"\s*\(\s*\w+\s*\)\s*\{(.*?)\}", body, re.S)
    block = match.group(1)
    index_1 = [float(v) for v in re.search(r"index_1\s*\(\s*\"([^\"]*)\"", block).group(1).split(",")]
    index_2 = [float(v) for v in re.search(r"index_2\s*\(\s*\"([^\"]*)\"", block).group(1).split(",")]
    rows = re.search(r"values\s*\((.*?)\)\s*;", block, re.S).group(1)
    values = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", rows)]
    return index_1, index_2, values


def interpolate(lookup, slew, load):
    index_1, index_2, values = lookup

    def bracket(axis, value):
        for position in range(len(axis) - 1):
            if value <= axis[position + 1]:
                return position
        return len(axis) - 2

    i = bracket(index_1, slew)
    j = bracket(index_2, load)
    s = (slew - index_1[i]) / (index_1[i + 1] - index_1[i])
    t = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
    return ((1 - s) * (1 - t) * values[i][j] + s * (1 - t) * values[i + 1][j]
            + (1 - s) * t * values[i][j + 1] + s * t * values[i + 1][j + 1])


class Timing:
    """Delay and slew of a cell output from its slow-corner tables"""

    def __init__(self, text, name, output):
        body = liberty_cell(text, name)
        start = re.search(r"pin\s*\(\s*\"?%s\"?\s*\)\s*\{" % output, body).end()
        pin_body = body[start:]
        self.rise = table(pin_body, "cell_rise")
        self.fall = table(pin_body, "cell_fall")
        self.rise_slew = table(pin_body, "rise_transition")
        self.fall_slew = table(pin_body, "fall_transition")

    def stage(self, slew, load, resistance, wire_cap, far_cap):
        """Delay to the far end of a wire and the slew there"""
        elmore = resistance * (wire_cap / 2 + far_cap)
        out_slew = max(interpolate(self.rise_slew, slew, load), interpolate(self.fall_slew, slew, load)) \
            + 2.2 * elmore
        delay = max(interpolate(self.rise, slew, load), interpolate(self.fall, slew, load)) + 0.69 * elmore
        return delay, out_slew


def input_capacitance(text, name, pin):
    body = liberty_cell(text, name)
    start = re.search(r"pin\s*\(\s*\"?%s\"?\s*\)\s*\{" % pin, body).end()
    return float(re.search(r"capacitance\s*:\s*([\d.eE+-]+)", body[start:]).group(1))


def repeater_table(liberty, rc_script, cap_scale, drivers, repeater, slew_in, load_cap, max_slew):
    """Repeaters with the least delay over each wire length, for each driver, within the slew limit"""
    text = open(liberty).read()
    wire = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", open(rc_script).read())
    resistance = float(wire.group(1))
    capacitance = float(wire.group(2)) * cap_scale
    buffer = Timing(text, repeater, "X")
    buffer_cap = input_capacitance(text, repeater, "A")
    counts = {}
    for master, output in drivers:
        driver = Timing(text, master, output)
        rows = []
        for length in range(0, 1601, 50):
            best = None
            for count in range(0, 6):
                segment = length / (count + 1)
                delay, slew = 0.0, slew_in
                for index in range(count + 1):
                    cell = driver if index == 0 else buffer
                    far = load_cap if index == count else buffer_cap
                    step, slew = cell.stage(slew, capacitance * segment + far, resistance * segment,
                                            capacitance * segment, far)
                    delay += step
                key = (slew > max_slew, delay)
                if best is None or key < (best[2] > max_slew, best[1] - 1e-4):
                    best = (count, delay, slew)
            rows.append((length, *best))
        counts[master] = rows
    return counts, resistance, capacitance, buffer_cap


# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Tcl plan of a metal-only ECO from its patch and mapped logic.")
    parser.add_argument("--patch", required=True, help="JSON of the patch")
    parser.add_argument("--mapped", required=True, help="mapped netlist of the new logic")
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty")
    parser.add_argument("--rc", required=True, help="the platform's RC script")
    parser.add_argument("--cap-scale", type=float, default=1.12, help="capacitance scale of the slow corner")
    parser.add_argument("--slew", type=float, default=0.15, help="input slew of the driver in ns")
    parser.add_argument("--load", type=float, default=0.004, help="load at the far end in pF")
    parser.add_argument("--max-slew", type=float, default=0.5, help="slew limit at the far end in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patch = json.load(open(args.patch))
    text = open(args.mapped).read()
    body = text[text.index("module"):]
    cells = []
    for master, name, connections in INSTANCE.findall(body):
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(connections) if net}
        cells.append((name.lstrip("\\").strip(), master, pins))
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M))

    masters = sorted({master for _, master, _ in cells} - {"sg13g2_tielo", "sg13g2_tiehi"})
    drivers = [(master, "X" if master in ("sg13g2_buf_4", "sg13g2_mux2_1") else "Y") for master in masters]
    drivers.append(("sg13g2_sdfrbp_1", "Q"))
    counts, resistance, capacitance, buffer_cap = repeater_table(
        args.liberty, args.rc, args.cap_scale, drivers, "sg13g2_buf_4", args.slew, args.load, args.max_slew)

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/eco_metal_plan.py from {args.patch} and {args.mapped}\n\n")
        out.write(f"# Repeaters (sg13g2_buf_4) with the least delay at the slow corner over a wire of each\n"
                  f"# length, with at most {args.max_slew * 1000:.0f} ps slew at its end where that can be had,\n"
                  f"# by driver: wire {resistance * 1000:.3f} ohm/um and {capacitance * 1000:.4f} fF/um,\n"
                  f"# repeater input {buffer_cap * 1000:.2f} fF, end load {args.load * 1000:.1f} fF, input slew "
                  f"{args.slew * 1000:.0f} ps. Each row gives the length in um, the count, the delay and the\n"
                  f"# end slew in ns.\n")
        out.write("set eco_repeaters {\n")
        for master, rows in sorted(counts.items()):
            out.write(f"    {master} {{\n")
            for length, count, delay, slew in rows:
                out.write(f"        {{{length:5d} {count} {delay:.3f} {slew:.3f}}}\n")
            out.write("    }\n")
        out.write("}\n\n")

        out.write("set eco_inputs {\n")
        for port, source in sorted(patch["inputs"].items()):
            if source["kind"] == "layout":
                out.write(f"    {port} {{layout {{{tcl_list(source['nets'])}}}}}\n")
            else:
                out.write(f"    {port} {{register {tcl_word(source['register'])}}}\n")
        out.write("}\n\nset eco_outputs {\n")
        for port in sorted(patch["outputs"]):
            out.write(f"    {port} {tcl_word(aliases.get(port, port))}\n")
        out.write("}\n\nset eco_cells {\n")
        for name, master, pins in cells:
            pin_list = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{tcl_word(name)} {master} {{{pin_list}}}}}\n")
        out.write("}\n\nset eco_registers {\n")
        for register in patch["registers"]:
            out.write(f"    {{{tcl_word(register['name'])} {register['master']} {{\n")
            for pin, source in sorted(register["pins"].items()):
                if source["kind"] == "layout":
                    value = f"layout {{{tcl_list(source['nets'])}}}"
                elif source["kind"] == "patch":
                    value = f"patch {source['port']}"
                elif source["kind"] == "register":
                    value = f"register {tcl_word(source['register'])}"
                elif source["kind"] == "output":
                    value = f"output {tcl_word(source['net'])}"
                else:
                    value = f"constant {source['value']}"
                out.write(f"        {pin} {{{value}}}\n")
            out.write("    }}\n")
        out.write("}\n\nset eco_rewires {\n")
        for rewire in patch["rewires"]:
            out.write(f"    {{{tcl_word(rewire['instance'])} {rewire['pin']} {tcl_word(rewire['old'])} {rewire['new']}}}\n")
        out.write("}\n")
    print(f"eco_metal_plan: {len(cells)} mapped cells, {len(patch['registers'])} registers, "
          f"{len(patch['rewires'])} moved loads")


if __name__ == "__main__":
    main()
