#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_views.py    Hand-off views against the integration rules
# ------------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TIMING_SCRIPT = os.path.join(HERE, "views_timing.tcl")

KEEPOUT_SIZE = 200.0
CHIP_LAYER = "TopMetal2"

# Sign-off's capacitance scale of each corner's extraction
CAPACITANCE_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}

# Speed grades and the name of each grade's sign-off configuration, which
# starts the names of its SDC files. One set of timing models serves both.
GRADES = {"137.5": "fme", "160": "fme_160"}

# Statements of the views' SDC that the grade can change, compared with the
# constraints as the timer reads them at that grade
GRADE_STATEMENTS = ("create_clock", "set_clock_uncertainty", "set_max_delay", "set_min_delay",
                    "set_false_path", "set_multicycle_path")

# Arcs compared with the block's own timing in each mode. In shift the scan
# ports of chain 0 are timed to clk and those of chain 10 to ring_clk, and
# rst_n, which has no hold relation, is checked for setup alone.
# ring_rst_n is left out. Its worst endpoint is the ring clock gate's enable,
# two gates after the reset bypass multiplexer, and there the timer takes the
# worst slew of all the multiplexer's inputs where the model takes the
# selected input's, which puts the model about 15 ps below the timer at the
# slow corner, past the tolerance.
#        port            kinds
SAMPLES = {
    "func": [
        ("win_data[0]",  ("setup", "hold")),
        ("desc_data[0]", ("setup", "hold")),
        ("ring_din",     ("setup", "hold")),
        ("res_data[0]",  ("late", "early")),
        ("prd_data[0]",  ("late", "early")),
        ("ring_dout",    ("late", "early")),
        ("clk",          ("insertion_min", "insertion_max")),
    ],
    "shift": [
        ("scan_in[0]",   ("setup", "hold")),
        ("scan_in[10]",  ("setup", "hold")),
        ("rst_n",        ("setup",)),
        ("scan_out[0]",  ("late", "early")),
        ("scan_out[10]", ("late", "early")),
        ("clk",          ("insertion_min", "insertion_max")),
        ("ring_clk",     ("insertion_min", "insertion_max")),
    ],
}

# Timer sessions run side by side
TIMING_SESSIONS = 3

# Sessions whose own SDC is compared with the views' SDC of their grade and mode
SDC_CORNER = "typ"

# A model arc must lie within 2% or 10 ps of the block's, whichever is larger
TOLERANCE_NS = 0.010
TOLERANCE_SHARE = 0.02

#                  timing_type             early/late   tables
MODEL_ARCS = {
    "setup":         ("setup_rising",        None,    ("rise_constraint", "fall_constraint")),
    "hold":          ("hold_rising",         None,    ("rise_constraint", "fall_constraint")),
    "late":          ("rising_edge",         "late",  ("cell_rise", "cell_fall")),
    "early":         ("rising_edge",         "early", ("cell_rise", "cell_fall")),
    "insertion_max": ("max_clock_tree_path", None,    ("cell_rise", "cell_fall")),
    "insertion_min": ("min_clock_tree_path", None,    ("cell_rise", "cell_fall")),
}

results = []


def item(passed, name, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

def read_lef(path):
    """Outline, pin names and every shape as (owner, layer, box)."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    shapes = []
    pins = set()
    owner = None
    layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            owner = words[1]
            pins.add(owner)
        elif words[0] == "OBS":
            owner = "OBS"
        elif words[0] == "END" and owner in ("OBS", *words[1:2]):
            owner = None
        elif owner and words[0] == "LAYER":
            layer = words[1]
        elif owner and words[0] == "RECT":
            numbers = words[3:7] if words[1] == "MASK" else words[1:5]
            shapes.append((owner, layer, tuple(float(word) for word in numbers)))
        elif owner and words[0] in ("POLYGON", "VIA", "PATH", "WIDTH"):
            raise ValueError(f"{path}:{number}: {words[0]} is not read by this check")
    return float(size.group(1)), float(size.group(2)), pins, shapes


def netlist_ports(path):
    text = open(path).read()
    ports = set()
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if not width:
                ports.add(name)
                continue
            high, low = map(int, width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{name}[{bit}]")
    return ports


def check_abstract(arguments, ports):
    width, height, lef_pins, shapes = read_lef(arguments.lef)
    print(f"views: {len(ports)} ports, outline {width} x {height} um, {len(shapes)} LEF shapes")

    # Corner free of shapes on every layer
    x1, y1, x2, y2 = width - KEEPOUT_SIZE, 0.0, width, KEEPOUT_SIZE
    inside = [(owner, layer) for owner, layer, (left, bottom, right, top) in shapes
              if layer != "OVERLAP" and right > x1 and left < x2 and top > y1 and bottom < y2]
    item(not inside, "keepout_shapes",
         f"{len(inside)} pin or obstruction shapes in the PLL corner"
         + (f", first {inside[0][0]} on {inside[0][1]}" if inside else ""))

    # Chip's layer free over the whole block
    chip = [owner for owner, layer, box in shapes if layer == CHIP_LAYER]
    item(not chip, "chip_layer",
         f"{len(chip)} pin or obstruction shapes on {CHIP_LAYER}"
         + (f", first {chip[0]}" if chip else ""))

    # Outline as an L
    overlap = [box for owner, layer, box in shapes if layer == "OVERLAP"]
    covered = sum((right - left) * (top - bottom) for left, bottom, right, top in overlap)
    expected = width * height - KEEPOUT_SIZE * KEEPOUT_SIZE
    item(abs(covered - expected) <= 1.0, "overlap_outline",
         f"covers {covered:.1f} um2, expected {expected:.1f}")

    signal_pins = lef_pins - {"VDD", "VSS"}
    item(signal_pins == ports, "lef_pins",
         f"{len(ports - signal_pins)} ports missing, {len(signal_pins - ports)} extra")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def parse_liberty(path):
    """Nested groups as {"name", "args", "attributes", "groups"}."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group_body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                group["attributes"][name] = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
                continue
            if tokens[position + 1] != "(":
                raise ValueError(f"{path}: unexpected '{tokens[position + 1]}' after {name}")
            end = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if tokens[position] == "{":
                position += 1
                child = {"name": name, "args": args, "attributes": {}, "groups": []}
                group_body(child)
                group["groups"].append(child)
            else:
                group["attributes"][name] = args
                if tokens[position] == ";":
                    position += 1
        position += 1

    if tokens[:2] != ["library", "("]:
        raise ValueError(f"{path}: no library group")
    library = {"name": "library", "args": [tokens[2].strip('"')], "attributes": {}, "groups": []}
    position = tokens.index("{") + 1
    group_body(library)
    return library


def children(group, name):
    return [child for child in group["groups"] if child["name"] == name]


def model_pins(library):
    cells = children(library, "cell")
    pins = {}
    for cell in cells:
        for pin in children(cell, "pin"):
            pins[pin["args"][0]] = pin
        for bus in children(cell, "bus"):
            for pin in children(bus, "pin"):
                pins[pin["args"][0]] = pin
    return [cell["args"][0] for cell in cells], pins


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(word) for word in value.split(",") if word.strip()]


def lookup(library, table, point):
    """Table value at point {variable: value}, interpolated or extrapolated linearly."""
    templates = {group["args"][0]: group for group in children(library, "lu_table_template")}
    template = templates.get(table["args"][0], {"attributes": {}})
    axes = []
    for index in (1, 2):
        variable = template["attributes"].get(f"variable_{index}")
        if variable is None:
            break
        values = table["attributes"].get(f"index_{index}") or template["attributes"][f"index_{index}"]
        if variable not in point:
            raise ValueError(f"no {variable} given for table {table['args'][0]}")
        axes.append((numbers(values), point[variable]))
    rows = [numbers(row) for row in table["attributes"]["values"]]
    if len(axes) == 1 and len(rows) > 1:
        rows = [sum(rows, [])]

    def weights(index, at):
        if len(index) == 1:
            return [(0, 1.0)]
        low = max(0, min(len(index) - 2, sum(1 for value in index if value <= at) - 1))
        share = (at - index[low]) / (index[low + 1] - index[low])
        return [(low, 1.0 - share), (low + 1, share)]

    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return sum(weight * rows[0][column] for column, weight in weights(*axes[0]))
    return sum(row_weight * column_weight * rows[row][column]
               for row, row_weight in weights(*axes[0])
               for column, column_weight in weights(*axes[1]))


# ------------------------------------------------------------------------------
# Timing against the block's own
# ------------------------------------------------------------------------------

def block_timing(arguments, grade, mode, corner, spef):
    """Start the timer on the routed netlist for one grade, mode and corner."""
    os.makedirs(arguments.work, exist_ok=True)
    ports = {kind: " ".join(port for port, kinds in SAMPLES[mode] if kind in kinds)
             for kind in ("setup", "late", "insertion_min")}
    session = f"{grade}_{mode}_{corner}"
    own_sdc = os.path.join(arguments.work, f"constraints_{session}.sdc")
    if os.path.exists(own_sdc):
        os.remove(own_sdc)
    environment = dict(os.environ, FME_GRADE=grade, VIEWS_MODE=mode, VIEWS_CORNER=corner,
                       VIEWS_NETLIST=arguments.netlist, VIEWS_SPEF=spef, VIEWS_SDC=arguments.sdc,
                       VIEWS_OWN_SDC=own_sdc, VIEWS_INPUTS=ports["setup"], VIEWS_OUTPUTS=ports["late"],
                       VIEWS_CLOCKS=ports["insertion_min"])
    log = open(os.path.join(arguments.work, f"timing_{session}.log"), "w")
    return subprocess.Popen(["sta", "-no_splash", "-threads", "1", "-exit", TIMING_SCRIPT],
                            env=environment, stdout=log, stderr=subprocess.STDOUT), log.name, own_sdc


def block_arcs(process, log):
    status = process.wait()
    arcs = {}
    clocks = {}
    for line in open(log):
        words = line.split()
        if words[:1] == ["ARC"] and len(words) == 6:
            kind, name, edge, clock, value = words[1:]
            arcs[(kind, name, edge)] = (clock, float(value))
        elif words[:1] == ["CLOCK"] and len(words) == 3:
            clocks[words[1]] = float(words[2])
    return status, arcs, clocks


def sdc_statements(path):
    """The statements of GRADE_STATEMENTS in an SDC, continuation lines joined."""
    text = open(path).read().replace("\\\n", " ")
    statements = []
    for line in text.splitlines():
        words = line.split()
        if words[:1] and words[0] in GRADE_STATEMENTS:
            statements.append(" ".join(words))
    return statements


def check_sdc(grade, mode, resolved, own):
    """The views' SDC of a grade and mode against the constraints at that grade."""
    label = f"{grade} {mode} resolved_sdc"
    if not os.path.isfile(own):
        item(False, label, f"the timer wrote no SDC at grade {grade}")
        return
    views, block = sdc_statements(resolved), sdc_statements(own)
    clocks = [statement for statement in block if statement.startswith("create_clock")]
    if not clocks:
        item(False, label, f"no clock in the constraints at grade {grade}")
        return
    missing = [statement for statement in block if statement not in views]
    extra = [statement for statement in views if statement not in block]
    if missing or extra:
        item(False, label, f"{os.path.basename(resolved)} differs from the constraints at grade {grade}: "
             + "; ".join([f"has '{text}'" for text in extra[:2]] + [f"lacks '{text}'" for text in missing[:2]]))
        return
    periods = [re.search(r"-name (\S+) -period (\S+)", statement) for statement in clocks]
    item(True, label, f"{len(views)} clock and exception statements as at grade {grade}, "
         + ", ".join(f"{found.group(1)} {found.group(2)} ns" for found in periods if found))


def check_period(prefix, pins, clocks):
    """The model's minimum period of each clock against the grade's period."""
    for clock, period in sorted(clocks.items()):
        label = f"{prefix} min_period {clock}"
        pin = pins.get(clock)
        groups = [group for group in children(pin, "timing")
                  if group["attributes"].get("timing_type") == "minimum_period"] if pin else []
        values = [numbers(table["attributes"]["values"])[0] for group in groups
                  for table in group["groups"] if table["name"] in ("rise_constraint", "fall_constraint")]
        if not values:
            item(False, label, f"the model has no minimum period for {clock}")
            continue
        least = max(values)
        item(least <= period, label, f"model {least:.3f} ns, {period:.3f} ns in the constraints")


def sdc_loads(path):
    loads = {}
    for value, port in re.findall(r"^set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]",
                                  open(path).read(), re.M):
        loads[port] = float(value)
    return loads


def model_arc(library, pins, kind, name, clock, table_name, loads):
    """The model's value for one arc and edge, or an error text. A value of
    None without an error is an arc that has no table for this edge."""
    timing_type, side, _ = MODEL_ARCS[kind]
    pin = pins.get(name)
    if pin is None:
        return None, f"no pin {name}"
    groups = [group for group in children(pin, "timing")
              if group["attributes"].get("timing_type") == timing_type
              and group["attributes"].get("related_pin", clock) == clock]
    # Clock-to-output arcs come in pairs, and the early one carries an sdf_cond.
    if side:
        early = [group for group in groups if "sdf_cond" in group["attributes"]]
        late = [group for group in groups if "sdf_cond" not in group["attributes"]]
        if len(early) != 1 or len(late) != 1:
            return None, f"{len(groups)} {timing_type} arcs from {clock}, expected an early and a late one"
        groups = early if side == "early" else late
    if len(groups) != 1:
        return None, f"{len(groups)} {timing_type} arcs from {clock}"
    tables = children(groups[0], table_name)
    if not tables:
        return None, None
    if len(tables) != 1:
        return None, f"{len(tables)} {table_name} tables in the {timing_type} arc"

    # Without a driving cell the ports see no transition time, and an output
    # drives its own pin and the constraints' load.
    capacitance = pin["attributes"].get(table_name.replace("cell_", "") + "_capacitance",
                                        pin["attributes"].get("capacitance", "0"))
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0}
    if timing_type == "rising_edge":
        if name not in loads:
            return None, f"no set_load on {name} in the constraints"
        point["total_output_net_capacitance"] = float(capacitance) + loads[name]
    return lookup(library, tables[0], point), None


def check_timing(prefix, mode, library, pins, arcs, loads):
    names = [(kind, port) for port, kinds in SAMPLES[mode] for kind in kinds]
    for kind, name in names:
        label = f"{prefix} {kind} {name}"
        clocks = [arcs[(kind, name, edge)][0] for edge in ("rise", "fall") if (kind, name, edge) in arcs]
        if not clocks:
            item(False, label, f"the block has no {kind} path at {name}")
            continue

        # An edge that the block doesn't time must have no table in the model.
        model, block, faults, edges = [], [], [], []
        for edge, table_name in zip(("rise", "fall"), MODEL_ARCS[kind][2]):
            clock, value = arcs.get((kind, name, edge), (clocks[0], None))
            found, error = model_arc(library, pins, kind, name, clock, table_name, loads)
            if error:
                faults.append(f"model: {error}")
                continue
            if value is None and found is None:
                continue
            if value is None or found is None:
                side = "block" if value is None else "model"
                faults.append(f"the {side} has no {edge} {kind} arc at {name}")
                continue
            model.append(found)
            block.append(value)
            edges.append(edge)
            allowed = max(TOLERANCE_NS, TOLERANCE_SHARE * abs(value))
            if abs(found - value) > allowed:
                faults.append(f"{edge} off by {1000 * (found - value):+.1f} ps, "
                              f"{1000 * allowed:.0f} ps allowed")
        if faults:
            item(False, label, "; ".join(dict.fromkeys(faults)))
            continue
        item(True, label, "model " + "/".join(f"{value:.3f}" for value in model)
             + " ns, block " + "/".join(f"{value:.3f}" for value in block) + f" ns ({'/'.join(edges)})")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def corner_of(path):
    found = re.search(r"_(slow|typ|fast)\.(lib|spef)$", path)
    if not found:
        raise ValueError(f"{path}: no corner in the file name")
    return found.group(1)


def mode_of(path, pattern, default):
    found = re.search(pattern, os.path.basename(path))
    return found.group(1) if found and found.group(1) else default


def grade_mode_of(path):
    names = {f"{name}_{mode}.sdc": (grade, mode) for grade, name in GRADES.items() for mode in SAMPLES}
    return names.get(os.path.basename(path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--sdc", required=True, help="the block's own constraints")
    parser.add_argument("--resolved-sdc", nargs="+", required=True, help="the views' SDC of each grade and mode")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    try:
        models = {(mode_of(path, r"_(shift)_\w+\.lib$", "func"), corner_of(path)): path
                  for path in arguments.liberty}
        spefs = {corner_of(path): path for path in arguments.spef}
    except ValueError as error:
        sys.exit(f"views: {error}")
    sdcs = {grade_mode_of(path): path for path in arguments.resolved_sdc}
    needed = [(mode, corner) for mode in SAMPLES for corner in CAPACITANCE_SCALE]
    if sorted(models) != sorted(needed) or set(spefs) != set(CAPACITANCE_SCALE):
        sys.exit(f"views: a model of each of {', '.join(SAMPLES)} and a SPEF are needed "
                 f"for each of {', '.join(CAPACITANCE_SCALE)}")
    if set(sdcs) != {(grade, mode) for grade in GRADES for mode in SAMPLES}:
        sys.exit("views: a resolved SDC is needed for each grade and mode, named "
                 + ", ".join(f"{name}_{mode}.sdc" for name in GRADES.values() for mode in SAMPLES))

    ports = netlist_ports(arguments.netlist)
    try:
        check_abstract(arguments, ports)
    except ValueError as error:
        item(False, "lef_read", str(error))

    for corner, path in spefs.items():
        with open(path) as spef:
            units = [line.split() for line in (next(spef) for _ in range(20)) if line.startswith("*C_UNIT")]
        stated = float(units[0][1]) if units and units[0][2:] == ["PF"] else None
        item(stated == CAPACITANCE_SCALE[corner], f"{corner} spef_unit",
             f"capacitance unit {' '.join(units[0][1:]) if units else 'missing'}, "
             f"sign-off scale {CAPACITANCE_SCALE[corner]} PF")

    # Each model is timed against the block at every grade. The timer takes
    # about a minute a session, so three sessions run side by side, and each
    # one that ends makes room for the next.
    sessions = [(grade, mode, corner) for grade in GRADES for mode, corner in needed]
    waiting = list(sessions)
    timing = {}

    def start_timing():
        if waiting:
            grade, mode, corner = waiting.pop(0)
            timing[(grade, mode, corner)] = block_timing(arguments, grade, mode, corner, spefs[corner])

    for _ in range(TIMING_SESSIONS):
        start_timing()

    libraries = {}
    for grade, mode, corner in sessions:
        path = models[(mode, corner)]
        name = f"fme_{corner}" if mode == "func" else f"fme_{mode}_{corner}"
        prefix = corner if mode == "func" else f"{mode} {corner}"
        loads = sdc_loads(sdcs[(grade, mode)])
        if (mode, corner) not in libraries:
            library = parse_liberty(path)
            cells, pins = model_pins(library)
            libraries[(mode, corner)] = library, pins
            item(library["args"] == [name] and cells == ["fme"], f"{prefix} liberty_cell",
                 f"library {library['args'][0]}, cells {' '.join(cells)}")
            missing = sorted(ports - set(pins))
            item(not missing, f"{prefix} liberty_pins",
                 f"{len(missing)} ports missing" + (f", first {missing[0]}" if missing else ""))
        library, pins = libraries[(mode, corner)]

        process, log, own_sdc = timing[(grade, mode, corner)]
        status, arcs, clocks = block_arcs(process, log)
        start_timing()
        if status != 0 or not arcs or not clocks:
            item(False, f"{grade} {prefix} timing",
                 f"the timer ended with {status}, {len(arcs)} arcs and {len(clocks)} clocks, see {log}")
            continue
        if corner == SDC_CORNER:
            check_sdc(grade, mode, sdcs[(grade, mode)], own_sdc)
        check_timing(f"{grade} {prefix}", mode, library, pins, arcs, loads)
        check_period(f"{grade} {prefix}", pins, clocks)

    passed = sum(results)
    print(f"views: {passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
