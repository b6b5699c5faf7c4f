#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Placed fme layout against its floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import json
import os
import re
import sys

import eco_report

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Outline fixed at RTL freeze: die, core insets, rows and sites
DIE = (2216.16, 1583.82)
CORE = (10.08, 11.34, 2206.08, 1572.48)
ROWS = 413
SITES = 4575
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# Utilization as the floorplan measures it (scan flops included, before any
# repair), and the placed figure after repair
UTILIZATION = 53.0
UTILIZATION_BAND = 1.0
PLACED_UTILIZATION_BAND = 3.0
KEEPOUT_SIZE = 200.0
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
CORE_CHAINS = 10
RING_CHAINS = 1
CHAIN_BALANCE = 0.05

PIN_EDGES = {"west": 230, "east": 100, "north": 6, "south": 26}
PIN_GROUPS = [
    (("win_", "cur_", "desc_"), "west"),
    (("res_", "prd_"), "east"),
    (("ring_",), "north"),
    (("clk", "rst_n", "scan_", "test_mode"), "south"),
]

# Window copy 1 is flipped under copy 0, the current SRAM sits upright.
MACRO_ORIENTS = [(r"u_win_c1_b[012]", "FS"), (r"u_win_c0_b[012]", "N"), (r"u_cur\b", "N")]

# First stages of fme_sync and fme_reset_sync, by their register names
SYNCHRONIZER_FIRST_STAGES = ["*.meta", "*.meta[$_]*", "*.stage1", "*.stage1[$_]*"]

# Spare cells are named spare_<group>_<cell>_<k>, with <cell> the LEF name
# less its sg13g2_ prefix. Every input is tied low but the flops' resets.
SPARE_NAME = re.compile(r"^spare_(g\d+)_(\w+)_(\d+)$")
SPARE_CELL_PREFIX = "sg13g2_"
SPARE_TIED_HIGH = ("RESET_B",)
TIE_LEVELS = {"sg13g2_tielo": "low", "sg13g2_tiehi": "high"}

# Cells that a clock trace passes through, from their input, and clock gates,
# from their clock pin
CLOCK_BUFFERS = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
CLOCK_GATES = re.compile(r"^sg13g2_s?lgcp")
CHAIN_CLOCKS = {index: "clk" for index in range(CORE_CHAINS)}
CHAIN_CLOCKS[CORE_CHAINS] = "ring_clk"

METAL_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------


def read_lef_macros(paths):
    """Size, class and signal pin rectangles of each LEF macro, in microns."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = []
            inputs = []
            outputs = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                if direction and direction.group(1) in ("OUTPUT", "INOUT"):
                    outputs.append(pin.group(1))
                else:
                    inputs.append(pin.group(1))
                for rect in re.findall(r"RECT\s+([-\d.\s]+);", pin.group(2)):
                    pins.append([float(value) for value in rect.split()])
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "pins": pins,
                "inputs": inputs,
                "outputs": outputs,
            }
    return macros


def def_statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def route_boxes(statement, vias, scale):
    """Rectangles of wires and vias in one routed net, as (layer, x1, y1, x2, y2)."""
    boxes = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        width = float(tokens[1]) / scale if len(tokens) > 1 and re.match(r"^\d+$", tokens[1]) else 0.0
        points = []
        index = 0
        while index < len(tokens):
            # A patch is a rectangle around the last point, given as offsets
            if tokens[index] == "RECT" and points and index + 6 < len(tokens):
                x1, y1, x2, y2 = (float(value) / scale for value in tokens[index + 2:index + 6])
                boxes.append((layer, points[-1][0] + x1, points[-1][1] + y1, points[-1][0] + x2, points[-1][1] + y2))
                index += 7
                continue
            if tokens[index] == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x) / scale,
                               last[1] if y == "*" else float(y) / scale))
                index += 4
                continue
            if tokens[index] in vias and points:
                for via_layer in vias[tokens[index]]:
                    boxes.append((via_layer, points[-1][0], points[-1][1], points[-1][0], points[-1][1]))
            index += 1
        half = width / 2.0
        for start, end in zip(points, points[1:]):
            boxes.append((layer, min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                          max(start[0], end[0]) + half, max(start[1], end[1]) + half))
    return boxes


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    vias = {}
    for statement in def_statements(text, "VIAS"):
        name = statement.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        vias[name] = list(layers.groups()) if layers else []
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        tokens = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[tokens[1]] = {
            "master": tokens[2],
            "placed": bool(place),
            "x": float(place.group(2)) / scale if place else 0.0,
            "y": float(place.group(3)) / scale if place else 0.0,
            "orient": place.group(4) if place else "",
        }
    pins = {}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        boxes = []
        if place:
            origin_x, origin_y = float(place.group(2)), float(place.group(3))
            for layer, x1, y1, x2, y2 in layers:
                boxes.append((layer, (origin_x + float(x1)) / scale, (origin_y + float(y1)) / scale,
                              (origin_x + float(x2)) / scale, (origin_y + float(y2)) / scale))
        pins[name.replace("\\", "")] = {
            "use": use.group(1) if use else "SIGNAL",
            "placed": bool(place),
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "boxes": boxes,
        }
    special = []
    for statement in def_statements(text, "SPECIALNETS"):
        special.extend(route_boxes(statement, vias, scale))
    nets = {}
    clock_nets = set()
    wires = []
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        if re.search(r"\+ USE CLOCK\b", statement):
            clock_nets.add(name)
        wires.extend(route_boxes(statement, vias, scale))
    blockages = re.findall(r"- (LAYER \S+|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                           text[text.find("BLOCKAGES"):])
    return {
        "die": die,
        "rows": rows,
        "components": components,
        "pins": pins,
        "special": special,
        "nets": nets,
        "clock_nets": clock_nets,
        "wires": wires,
        "blockages": [(kind, *[float(value) / scale for value in box]) for kind, *box in blockages],
    }


def read_connectivity(path):
    """Components and net connections of a routed DEF, without its wires."""
    text = open(path).read()
    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        tokens = statement.split()
        components[tokens[1]] = {"master": tokens[2]}
    nets = {}
    clock_nets = set()
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        if re.search(r"\+ USE CLOCK\b", statement):
            clock_nets.add(name)
    if not components or not nets:
        raise ValueError("%s has no COMPONENTS or no NETS section" % path)
    return {"components": components, "nets": nets, "clock_nets": clock_nets}


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------


def overlaps(a, b):
    return max(a[0], b[0]) < min(a[2], b[2]) and max(a[1], b[1]) < min(a[3], b[3])


# Coordinates are DEF units over 1000, so sums and differences carry rounding
EPSILON = 0.0005


def covers(outer, inner):
    return (outer[0] <= inner[0] + EPSILON and outer[1] <= inner[1] + EPSILON
            and outer[2] >= inner[2] - EPSILON and outer[3] >= inner[3] - EPSILON)


def component_box(component, lef):
    master = lef[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(master, orient):
    """Edge of the placed macro that its signal pins lie on."""
    centres_y = [(rect[1] + rect[3]) / 2.0 for rect in master["pins"]]
    centres_x = [(rect[0] + rect[2]) / 2.0 for rect in master["pins"]]
    if all(y < 1.0 for y in centres_y):
        side = "south"
    elif all(y > master["height"] - 1.0 for y in centres_y):
        side = "north"
    elif all(x < 1.0 for x in centres_x):
        side = "west"
    elif all(x > master["width"] - 1.0 for x in centres_x):
        side = "east"
    else:
        return "mixed"
    flips = {
        "N": {},
        "FS": {"south": "north", "north": "south"},
        "FN": {"west": "east", "east": "west"},
        "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
    }
    return flips.get(orient, {}).get(side, side) if orient in flips else "turned"


def edge_of(pin, die):
    distances = {
        "west": pin["x"] - die[0],
        "east": die[2] - pin["x"],
        "south": pin["y"] - die[1],
        "north": die[3] - pin["y"],
    }
    return min(distances, key=distances.get)


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------


def spare_ties(layout, chains, lef, used=(), tied_inputs=()):
    """Spare cells by name, their group, and each fault of their ties. The
    spares that an ECO uses are left to its own check, and a tie cell may also
    load the functional inputs that the ECO tied."""
    components = layout["components"]
    net_of = {member: net for net, members in layout["nets"].items() for member in members}
    spares = {}
    faults = {}
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        spares[name] = match.group(1) if match else None
        if not match or SPARE_CELL_PREFIX + match.group(2) != component["master"]:
            faults.setdefault(name, []).append("%s (%s) is not named spare_<group>_<cell>_<k> after its cell"
                                               % (name, component["master"]))
    in_chains = {flop for chain in chains["chains"] for flop in chain["flops"]}

    def outside(member, group):
        return member[0] == "PIN" or (spares.get(member[0]) != group and
                                      (unescape(member[0]), member[1]) not in tied_inputs)

    for name, group in spares.items():
        if name in used:
            continue
        master = components[name]["master"]
        fault = faults.setdefault(name, [])
        if name in in_chains:
            fault.append("%s is in a scan chain" % name)
        touched = [net_of[(name, pin)] for pin in lef[master]["inputs"] + lef[master]["outputs"]
                   if (name, pin) in net_of]
        fault += ["%s is on the clock net %s" % (name, net) for net in touched if net in layout["clock_nets"]]

        # tie cells load only spares of their own group
        if master in TIE_LEVELS:
            for pin in lef[master]["outputs"]:
                net = net_of.get((name, pin))
                fault += ["%s/%s (net %s) reaches %s %s outside group %s" % (name, pin, net, *member, group)
                          for member in layout["nets"].get(net, []) if member != (name, pin) and outside(member, group)]
            continue

        # inputs on a tie cell of the group, low but for resets
        for pin in lef[master]["inputs"]:
            level = "high" if pin in SPARE_TIED_HIGH else "low"
            wanted = "a tie-%s cell of group %s" % (level, group)
            net = net_of.get((name, pin))
            if net is None:
                fault.append("%s/%s is open, not on %s" % (name, pin, wanted))
                continue
            drivers = [member for member in layout["nets"][net] if member[0] == "PIN" or
                       member[1] in lef.get(components.get(member[0], {}).get("master"), {}).get("outputs", [])]
            tie = len(drivers) == 1 and drivers[0][0] != "PIN" and spares.get(drivers[0][0]) == group \
                and TIE_LEVELS.get(components[drivers[0][0]]["master"]) == level
            if not tie:
                fault.append("%s/%s is on net %s, driven by %s, not by %s" % (
                    name, pin, net, " and ".join("%s %s" % member for member in drivers) or "nothing", wanted))

        # outputs open
        for pin in lef[master]["outputs"]:
            net = net_of.get((name, pin))
            loads = [member for member in layout["nets"].get(net, []) if member != (name, pin)]
            if loads:
                fault.append("%s/%s drives net %s with %d loads, such as %s %s" % (
                    name, pin, net, len(loads), *loads[0]))
    return spares, {name: fault for name, fault in faults.items() if fault}


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------


def run_checks(layout, floorplan, settings, chains, lef, final=None, eco=None):
    results = []

    def report(name, passed, detail):
        results.append(passed)
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))

    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    keepout = (die[2] - KEEPOUT_SIZE, die[1], die[2], die[1] + KEEPOUT_SIZE)
    components = layout["components"]
    missing = sorted({c["master"] for c in components.values() if c["master"] not in lef})
    if missing:
        report("libraries", False, "no LEF for %s" % ", ".join(missing[:5]))
        return results

    # outline and keep-out
    report("outline", abs(width - DIE[0]) < EPSILON and abs(height - DIE[1]) < EPSILON and die[:2] == [0.0, 0.0],
           "die %.2f x %.2f um at (%.2f, %.2f), fixed %.2f x %.2f um" % (width, height, die[0], die[1], *DIE))
    rows = layout["rows"]
    row_box = (min(row[0] for row in rows), min(row[1] for row in rows),
               max(row[2] for row in rows), max(row[1] for row in rows) + ROW_HEIGHT) if rows else (0, 0, 0, 0)
    row_count = len({round(row[1], 3) for row in rows})
    site_count = round((row_box[2] - row_box[0]) / SITE_WIDTH)
    report("core", all(abs(a - b) < EPSILON for a, b in zip(row_box, CORE)) and row_count == ROWS
           and site_count == SITES and [round(value, 3) for value in settings["core"]] == list(CORE),
           "rows span (%.2f, %.2f) to (%.2f, %.2f) um, %d rows of %d sites; fixed (%.2f, %.2f) to (%.2f, %.2f), "
           "%d rows of %d sites" % (*row_box, row_count, site_count, *CORE, ROWS, SITES))
    report("keepout_setting", [round(value, 3) for value in settings["keepout"]] ==
           [round(value, 3) for value in keepout],
           "flow keeps %s, target %s" % (settings["keepout"], [round(value, 2) for value in keepout]))

    # utilization at the floorplan and after placement
    core = CORE
    overlap = (max(0.0, min(keepout[2], core[2]) - max(keepout[0], core[0]))
               * max(0.0, min(keepout[3], core[3]) - max(keepout[1], core[1])))
    free = (core[2] - core[0]) * (core[3] - core[1]) - overlap

    def utilization_of(items):
        cell_area = 0.0
        macro_area = 0.0
        for component in items:
            master = lef[component["master"]]
            area = master["width"] * master["height"]
            if master["class"] == "BLOCK":
                macro_area += area
            elif not re.search(r"fill|decap|tap", component["master"]):
                cell_area += area
        return 100.0 * (cell_area + macro_area) / free, cell_area, macro_area

    if floorplan is None:
        report("utilization", False, "no floorplan DEF to measure")
    else:
        utilization, cell_area, macro_area = utilization_of(floorplan["components"].values())
        # The outline was sized for 53% at RTL freeze and is fixed since. A
        # netlist that power recovery made smaller leaves it less full, and
        # nothing is added to fill it, so only the upper edge of the band holds.
        report("utilization", utilization <= UTILIZATION + UTILIZATION_BAND and floorplan["die"] == die,
               "%.1f %% at the floorplan (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2), "
               "outline sized for %.0f %%, at most %.0f %%"
               % (utilization, cell_area, macro_area, free, UTILIZATION, UTILIZATION + UTILIZATION_BAND))
    # The band after repair was set for the placed layout. A routed layout
    # also holds the clock tree, whose buffers are left out of the figure.
    tree = {instance for net in layout["clock_nets"] for instance, pin in layout["nets"][net]
            if pin in ("X", "Y") and re.match(r"sg13g2_(buf|inv)_", components.get(instance, {}).get("master", ""))}
    utilization, cell_area, macro_area = utilization_of(
        [component for name, component in components.items() if name not in tree])
    tree_note = ""
    if tree:
        routed, routed_cells, _ = utilization_of(components.values())
        tree_note = "; clock tree of %d cells (%.0f um2) left out, %.1f %% with it" % (
            len(tree), routed_cells - cell_area, routed)
    report("placed_utilization", utilization <= UTILIZATION + PLACED_UTILIZATION_BAND,
           "%.1f %% placed (cells %.0f um2), at most %.0f %% after repair%s"
           % (utilization, cell_area, UTILIZATION + PLACED_UTILIZATION_BAND, tree_note))

    # placement
    unplaced = [name for name, component in components.items() if not component["placed"]]
    report("placed", not unplaced, "%d of %d components unplaced%s" % (
        len(unplaced), len(components), (", such as " + unplaced[0]) if unplaced else ""))

    # nothing of ours in the keep-out
    inside = [name for name, component in components.items()
              if component["placed"] and overlaps(component_box(component, lef), keepout)]
    report("keepout_cells", not inside, "%d cells in the keep-out%s" % (
        len(inside), (", such as " + inside[0]) if inside else ""))
    grid = [box for box in layout["special"] if overlaps(box[1:], keepout)]
    report("keepout_grid", not grid, "%d supply shapes in the keep-out%s" % (
        len(grid), (" on " + grid[0][0]) if grid else ""))
    wires = [box for box in layout["wires"] if overlaps(box[1:], keepout)]
    pin_shapes = [name for name, pin in layout["pins"].items()
                  if any(overlaps(box[1:], keepout) for box in pin["boxes"])]
    report("keepout_wires", not wires and not pin_shapes, "%d wires and %d pins in the keep-out" % (
        len(wires), len(pin_shapes)))
    blocked = {kind.split()[-1] for kind, *box in layout["blockages"] if covers(box, keepout)}
    needed = {"PLACEMENT"} | set(METAL_ORDER)
    report("keepout_blocked", needed <= blocked, "blocked for %s%s" % (
        ", ".join(sorted(blocked & needed)), (", open on " + ", ".join(sorted(needed - blocked)))
        if needed - blocked else ""))

    # pins by edge
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    counts = {edge: 0 for edge in PIN_EDGES}
    misplaced = []
    for name, pin in signal_pins.items():
        if not pin["placed"]:
            misplaced.append(name)
            continue
        edge = edge_of(pin, die)
        counts[edge] += 1
        for prefixes, wanted in PIN_GROUPS:
            if name.startswith(prefixes) and edge != wanted:
                misplaced.append(name)
    report("pin_edges", counts == PIN_EDGES and not misplaced,
           "west %(west)d, east %(east)d, north %(north)d, south %(south)d" % counts
           + ("; off their edge: %s" % ", ".join(misplaced[:5]) if misplaced else ""))

    # macros: orientation and pin edges facing the logic
    cells = [component_box(component, lef) for component in components.values()
             if component["placed"] and lef[component["master"]]["class"] != "BLOCK"]
    macro_lines = []
    macro_faults = []
    for name, component in sorted(components.items()):
        master = lef[component["master"]]
        if master["class"] != "BLOCK":
            continue
        wanted = [orient for pattern, orient in MACRO_ORIENTS if re.search(pattern, unescape(name))]
        side = pin_side(master, component["orient"])
        box = component_box(component, lef)
        depth = 30.0
        front = {
            "south": (box[0], box[1] - depth, box[2], box[1]),
            "north": (box[0], box[3], box[2], box[3] + depth),
            "west": (box[0] - depth, box[1], box[0], box[3]),
            "east": (box[2], box[1], box[2] + depth, box[3]),
        }.get(side)
        facing = front is not None and covers(core, front) and any(overlaps(cell, front) for cell in cells)
        if not wanted or component["orient"] != wanted[0] or not facing:
            macro_faults.append(unescape(name))
        macro_lines.append("%s %s pins %s" % (unescape(name), component["orient"], side))
    report("macros", not macro_faults and len(macro_lines) == 7,
           "%d macros; %s" % (len(macro_lines), "; ".join(macro_lines))
           + (" -- wrong or not facing logic: %s" % ", ".join(macro_faults) if macro_faults else ""))

    # scan chains
    by_clock = {}
    for chain in chains["chains"]:
        by_clock.setdefault(chain["clock"], []).append(chain)
    core_lengths = [len(chain["flops"]) for chain in by_clock.get("clk", [])]
    ring_lengths = [len(chain["flops"]) for chain in by_clock.get("ring_clk", [])]
    balance = (max(core_lengths) - min(core_lengths)) / max(core_lengths) if core_lengths else 1.0
    report("chains", len(core_lengths) == CORE_CHAINS and len(ring_lengths) == RING_CHAINS
           and len(chains["chains"]) == CORE_CHAINS + RING_CHAINS,
           "%d chains: %d on clk (%s), %d on ring_clk (%s)" % (
               len(chains["chains"]), len(core_lengths), ", ".join(map(str, core_lengths)),
               len(ring_lengths), ", ".join(map(str, ring_lengths))))
    report("chain_balance", balance <= CHAIN_BALANCE,
           "clk chains within %.1f %%, limit %.0f %%" % (100.0 * balance, 100.0 * CHAIN_BALANCE))
    in_chains = [flop for chain in chains["chains"] for flop in chain["flops"]]
    flops = {name for name, component in components.items() if re.match(r"sg13g2_sdf", component["master"])}
    # After an ECO the chains also hold the spare flops that it used, and a DEF
    # with spares holds the free ones, which no chain takes
    if eco:
        flops = {name for name in flops if not name.startswith("spare_")} | \
            {name for name, entry in eco[0].items() if eco_report.is_register(entry)}
    strays = flops.symmetric_difference(in_chains)
    report("chain_cover", not strays and len(in_chains) == len(set(in_chains)),
           "%d scan flops, %d chain places%s" % (len(flops), len(in_chains),
                                                  (", unmatched such as " + sorted(strays)[0]) if strays else ""))
    ends = [chain["flops"][-1] for chain in chains["chains"] if chain["flops"]]
    bad_ends = [end for end in ends
                if any(fnmatch.fnmatchcase(unescape(end), pattern) for pattern in SYNCHRONIZER_FIRST_STAGES)]
    stages = [flop for flop in flops
              if any(fnmatch.fnmatchcase(unescape(flop), pattern) for pattern in SYNCHRONIZER_FIRST_STAGES)]
    report("chain_ends", not bad_ends and stages,
           "%d synchronizer first stages in the layout, none ends a chain%s" % (
               len(stages), (": " + ", ".join(bad_ends)) if bad_ends else ""))
    # nets that test_mode reaches through buffers and inverter pairs, with
    # whether they carry it inverted
    net_of = {member: net for net, members in layout["nets"].items() for member in members}
    inverted = {net_of.get(("PIN", "test_mode")): False}
    grown = True
    while grown:
        grown = False
        for (instance, pin), net in list(net_of.items()):
            if pin != "A" or net not in inverted:
                continue
            master = components.get(instance, {}).get("master", "")
            if master.startswith("sg13g2_buf"):
                output, flipped = net_of.get((instance, "X")), inverted[net]
            elif master.startswith("sg13g2_inv"):
                output, flipped = net_of.get((instance, "Y")), not inverted[net]
            else:
                continue
            if output and output not in inverted:
                inverted[output] = flipped
                grown = True
    test_nets = {net for net, flipped in inverted.items() if not flipped}
    ungated = []
    for chain in chains["chains"]:
        out_net = net_of.get(("PIN", chain["scan_out"]))
        gated = False
        # Port buffers may stand between the AND2 and the port
        for _ in range(8):
            driver = None
            for instance, pin in layout["nets"].get(out_net, []):
                master = components.get(instance, {}).get("master", "")
                if pin == "X" and master.startswith("sg13g2_and2"):
                    gated = net_of.get((instance, "A")) in test_nets or net_of.get((instance, "B")) in test_nets
                if pin == "X" and master.startswith("sg13g2_buf"):
                    driver = instance
            if gated or driver is None:
                break
            out_net = net_of.get((driver, "A"))
        if not gated:
            ungated.append(chain["scan_out"])
    report("scan_outputs", not ungated, "%d scan outputs through an AND2 with test_mode%s" % (
        len(chains["chains"]) - len(ungated), ("; not: " + ", ".join(ungated)) if ungated else ""))

    # layers
    top = METAL_ORDER.index(TOP_SIGNAL_LAYER)
    setting_ok = settings["signal_layers"][-1] == TOP_SIGNAL_LAYER and settings["clock_layers"][-1] == TOP_SIGNAL_LAYER
    high_pins = [name for name, pin in signal_pins.items()
                 if any(box[0] in METAL_ORDER and METAL_ORDER.index(box[0]) > top for box in pin["boxes"])]
    high_wires = [box for box in layout["wires"] if box[0] in METAL_ORDER and METAL_ORDER.index(box[0]) > top]
    report("signal_layers", setting_ok and not high_pins and not high_wires,
           "signals routed on %s to %s, %d pins and %d wires above %s" % (
               settings["signal_layers"][0], settings["signal_layers"][-1], len(high_pins), len(high_wires),
               TOP_SIGNAL_LAYER))
    supply_layers = {box[0] for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")
                     for box in pin["boxes"]}
    supply_nets = {pin_name for pin_name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    report("supply_pins", supply_layers == {SUPPLY_PIN_LAYER} and {"VDD", "VSS"} <= supply_nets,
           "%s on %s" % (", ".join(sorted(supply_nets)), ", ".join(sorted(supply_layers)) or "nothing"))
    chip_shapes = [box for box in layout["special"] + layout["wires"] if box[0] == CHIP_LAYER]
    chip_pins = [name for name, pin in layout["pins"].items() if any(box[0] == CHIP_LAYER for box in pin["boxes"])]
    report("chip_layer", not chip_shapes and not chip_pins, "%d shapes and %d pins on %s" % (
        len(chip_shapes), len(chip_pins), CHIP_LAYER))
    if final is None:
        return results

    # spares in the final layout and their ties
    final_components = final["components"]
    used, tied_inputs = eco if eco else ({}, {})
    spares, faults = spare_ties(final, chains, lef, used, tied_inputs)
    tied = [name for name in spares if name not in faults and name not in used]
    masters = [final_components[name]["master"] for name in tied]
    flop_count = sum(1 for master in masters if master.startswith("sg13g2_sdf"))
    gate_count = sum(1 for master in masters if master.startswith("sg13g2_slgcp"))
    tie_loads = [len(members) - 1 for net, members in final["nets"].items()
                 if any(member[0] in spares and final_components[member[0]]["master"] in TIE_LEVELS
                        for member in members)]
    messages = [message for name in sorted(faults) for message in faults[name]]
    if not spares:
        detail = "no spare cells (spare_*) in the final layout"
    elif faults:
        detail = "%d of %d spare cells not tied to their own group's tie cells: %s%s" % (
            len(faults), len(spares), "; ".join(messages[:3]),
            " and %d more" % (len(messages) - 3) if len(messages) > 3 else "")
    else:
        detail = ("%d spare cells in %d groups, each input on its own group's ties (%s high, all others low): "
                  "%d scan flops, %d clock gates, %d other cells and %d tie cells with %d to %d loads"
                  % (len(spares), len(set(spares.values())), " ".join(SPARE_TIED_HIGH), flop_count, gate_count,
                     len(tied) - flop_count - gate_count - len(tie_loads), len(tie_loads),
                     min(tie_loads, default=0), max(tie_loads, default=0)))
    if eco:
        missing = sorted(name for name in used if name not in spares)
        detail = detail.replace("spare cells in", "spare cells, %d of them used by the ECO, in" % len(used), 1) + \
            ("; not in the final layout: %s" % ", ".join(missing) if missing else "")
        faults.update({name: ["missing"] for name in missing})
    report("final_spares", not faults, detail)

    # every scan flop of the final layout in a chain or a tied spare
    final_flops = {name for name, component in final_components.items()
                   if re.match(r"sg13g2_sdf", component["master"])}
    spare_flops = final_flops.intersection(tied)
    strays = (final_flops - spare_flops).symmetric_difference(in_chains)
    report("final_chain_cover", not strays,
           "%d scan flops in the final layout: %d in chains, %d tied spares left out%s%s" % (
               len(final_flops), len(final_flops & set(in_chains)), len(spare_flops),
               ", %d used spares in chains" % len(final_flops & set(used) & set(in_chains)) if eco else "",
               (", unmatched such as " + sorted(strays)[0]) if strays else ""))
    if not eco:
        return results

    # The clock that each chained flop's clock pin traces back to, through
    # buffers, inverters and clock gates, in the final layout
    final_net_of = {member: net for net, members in final["nets"].items() for member in members}
    roots = {}

    def clock_root(net):
        seen = []
        while net not in roots:
            if net is None or net in seen:
                return "no clock (%s)" % ("open" if net is None else "a loop at " + net)
            seen.append(net)
            drivers = [member for member in final["nets"].get(net, []) if member[0] == "PIN" or member[1] in
                       lef.get(final_components.get(member[0], {}).get("master"), {}).get("outputs", [])]
            if len(drivers) != 1:
                roots[net] = "no clock (%d drivers on %s)" % (len(drivers), net)
                break
            instance, pin = drivers[0]
            master = final_components[instance]["master"] if instance != "PIN" else ""
            if instance == "PIN":
                roots[net] = pin
            elif CLOCK_GATES.match(master):
                net = final_net_of.get((instance, "CLK"))
            elif CLOCK_BUFFERS.match(master):
                net = final_net_of.get((instance, "A"))
            else:
                roots[net] = "no clock (%s/%s, %s)" % (instance, pin, master)
        for item in seen:
            roots[item] = roots[net]
        return roots[net]

    mixed = []
    for chain in chains["chains"]:
        wanted = CHAIN_CLOCKS.get(chain["index"], "no chain %s" % chain["index"])
        found = {}
        for flop in chain["flops"]:
            found.setdefault(clock_root(final_net_of.get((flop, "CLK"))), []).append(flop)
        strays = sorted((root, unescape(flops[0]), len(flops)) for root, flops in found.items()
                        if root != wanted or chain["clock"] != wanted)
        if strays:
            mixed.append("chain %d (%s): %s" % (chain["index"], chain["clock"], ", ".join(
                "%d on %s such as %s" % (count, root, flop) for root, flop, count in strays)))
    report("chain_clocks", not mixed and len(chains["chains"]) == len(CHAIN_CLOCKS),
           "%d of %d chains hold a flop of another clock than their own (0 to %d clk, %d ring_clk): %s" % (
               len(mixed), len(chains["chains"]), CORE_CHAINS - 1, CORE_CHAINS, "; ".join(mixed)) if mixed else
           "%d chains, each flop clocked from its chain's own clock (0 to %d clk, %d ring_clk)" % (
               len(chains["chains"]), CORE_CHAINS - 1, CORE_CHAINS))

    # The chains as stitched: each flop's scan input from the flop ahead of it,
    # or from its chain's scan_in for the first, through buffers
    broken = []
    for chain in chains["chains"]:
        ahead = ("PIN", chain["scan_in"])
        for flop in chain["flops"]:
            net = final_net_of.get((flop, "SCD"))
            for _ in range(8):
                drivers = [member for member in final["nets"].get(net, []) if member[0] == "PIN" or member[1] in
                           lef.get(final_components.get(member[0], {}).get("master"), {}).get("outputs", [])]
                if len(drivers) != 1 or drivers[0][0] == "PIN" or \
                        not CLOCK_BUFFERS.match(final_components[drivers[0][0]]["master"]):
                    break
                net = final_net_of.get((drivers[0][0], "A"))
            if len(drivers) != 1 or drivers[0][0] != ahead[0] or (ahead[0] == "PIN" and drivers[0][1] != ahead[1]):
                broken.append("chain %d: %s/SCD from %s, not from %s" % (
                    chain["index"], unescape(flop), " and ".join("/".join(map(unescape, item)) for item in drivers)
                    or "nothing", "/".join(map(unescape, ahead))))
            ahead = (flop, "Q")
    report("chain_order", not broken,
           "%d chains stitched in the final layout in the order of the chain file%s" % (
               len(chains["chains"]), ("; %d breaks: %s" % (len(broken), "; ".join(broken[:3]))) if broken else ""))
    return results


def main():
    parser = argparse.ArgumentParser(description="Hold a placed fme DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def", help="DEF of the floorplan stage, for the utilization it was sized at")
    parser.add_argument("--settings", required=True, help="floorplan.json written by the floorplan stage")
    parser.add_argument("--chains", required=True, help="scan_chains.json written by the stitching")
    parser.add_argument("--final-def", help="routed DEF with its spare cells, for their ties and the scan cover")
    parser.add_argument("--eco-report", help="reports folder of the metal-only ECO stage that wrote --final-def, "
                                             "for its used spares, chain clocks and stitching")
    arguments = parser.parse_args()
    if arguments.eco_report and not arguments.final_def:
        parser.error("--eco-report needs --final-def")

    # the views that the layout was made with: the platform's, else the kit's SRAMs
    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2"))
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lef_files = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    for master in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"):
        own = os.path.join(platform, "lef", master + ".lef")
        lef_files.append(own if os.path.exists(own) else os.path.join(sram, master + ".lef"))
    try:
        lef = read_lef_macros(lef_files)
        layout = read_def(arguments.def_file)
        floorplan = read_def(arguments.floorplan_def) if arguments.floorplan_def else None
        settings = json.load(open(arguments.settings))
        chains = json.load(open(arguments.chains))
        final = read_connectivity(arguments.final_def) if arguments.final_def else None
        eco = (eco_report.read_spares(arguments.eco_report), eco_report.read_tied(arguments.eco_report)) \
            if arguments.eco_report else None
        results = run_checks(layout, floorplan, settings, chains, lef, final, eco)
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as fault:
        print("FAIL inputs: %s: %s" % (type(fault).__name__, fault))
        return 1
    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
