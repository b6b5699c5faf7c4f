#!/usr/bin/env python3
# ==============================================================================
# floorplan_tables.py
# Floorplan tables of the specification from a DEF
# ==============================================================================

import argparse
import os
import re
import sys
import textwrap

EDGES = ["west", "east", "north", "south"]

# Lines that the specification's includes cut the fragment at
PART_MARKER = ".. part: %s"


class LayoutError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"\bCLASS\s+(\w+)", match.group(2))
            if not size or not kind:
                raise LayoutError("LEF macro %s in %s has no SIZE or CLASS" % (match.group(1), path))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    return sizes


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise LayoutError("the DEF has no %s section" % name)
    statements = [item.strip() for item in match.group(1).split(";")]
    return [item for item in statements if item]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise LayoutError("the DEF has no UNITS or no rectangular DIEAREA")

    rows = []
    for match in re.finditer(r"^ROW (.*);", text, re.M):
        row = re.match(r"\S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 $", match.group(1))
        if not row:
            raise LayoutError("unparsed row: ROW %s" % match.group(1))
        rows.append(tuple(int(value) for value in row.groups()))

    components = []
    for statement in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not match:
            raise LayoutError("unparsed component: %s" % statement[:80])
        components.append({
            "name": unescape(match.group(1)),
            "master": match.group(2),
            "origin": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        })

    pins = []
    for statement in section(text, "PINS"):
        match = re.match(r"- (\S+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        if not match:
            raise LayoutError("unparsed pin: %s" % statement[:80])
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not place or len(shapes) != 1 or statement.count("+ PORT") > 1:
            raise LayoutError("pin %s is not placed as one shape" % match.group(1))
        layer, x1, y1, x2, y2 = shapes[0]
        offset = turn((int(x1) + int(x2)) / 2.0, (int(y1) + int(y2)) / 2.0, place.group(4))
        pins.append({
            "name": unescape(match.group(1)),
            "layer": layer,
            "centre": (int(place.group(2)) + offset[0], int(place.group(3)) + offset[1]),
        })

    blockages = []
    for statement in section(text, "BLOCKAGES"):
        match = re.match(r"- (LAYER (\S+)|PLACEMENT)(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$",
                         statement, re.S)
        if not match or "POLYGON" in statement or statement.count("RECT") != 1:
            raise LayoutError("unparsed blockage: %s" % statement[:80])
        blockages.append({
            "layer": match.group(2),
            "soft": "+ SOFT" in match.group(3) or "+ PARTIAL" in match.group(3),
            "box": tuple(int(value) for value in match.group(4, 5, 6, 7)),
        })

    return {
        "scale": int(units.group(1)),
        "die": tuple(int(value) for value in die.groups()),
        "rows": rows,
        "components": components,
        "pins": pins,
        "blockages": blockages,
    }


def turn(x, y, orient):
    """A shape's offset from its origin, under the DEF orientation."""
    turns = {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x),
    }
    if orient not in turns:
        raise LayoutError("unknown orientation %s" % orient)
    return turns[orient]


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------


def core_of(rows):
    """Core box, row height and site width from the rows, which may be cut."""
    if not rows:
        raise LayoutError("the DEF has no rows")
    heights = sorted({y for _, y, _, _ in rows})
    steps = {step for _, _, _, step in rows}
    pitches = {upper - lower for lower, upper in zip(heights, heights[1:])}
    if len(steps) != 1 or len(pitches) != 1:
        raise LayoutError("rows are not on one grid: pitches %s, steps %s" % (sorted(pitches), sorted(steps)))
    step = steps.pop()
    pitch = pitches.pop()
    box = (min(x for x, _, _, _ in rows), heights[0],
           max(x + count * step for x, _, count, _ in rows), heights[-1] + pitch)
    return box, len(heights), (box[2] - box[0]) // step, pitch, step


def macros_of(layout, sizes):
    macros = []
    scale = layout["scale"]
    unknown = sorted({component["master"] for component in layout["components"]} - set(sizes))
    if unknown:
        raise LayoutError("no LEF for %s" % ", ".join(unknown[:5]))
    for component in layout["components"]:
        width, height, kind = sizes[component["master"]]
        if kind != "BLOCK":
            continue
        if component["origin"] is None:
            raise LayoutError("macro %s is not placed" % component["name"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["origin"]
        box = (x, y, x + round(width * scale), y + round(height * scale))
        macros.append(dict(component, box=box))
    if not macros:
        raise LayoutError("the DEF has no macros")
    return sorted(macros, key=lambda macro: (macro["box"][0], macro["box"][1], macro["name"]))


def keepout_of(layout):
    """Hard placement blockage, with the layers blocked over exactly its box."""
    hard = [blockage["box"] for blockage in layout["blockages"]
            if blockage["layer"] is None and not blockage["soft"]]
    if len(hard) != 1:
        raise LayoutError("expected one hard placement blockage, found %d" % len(hard))
    layers = [blockage["layer"] for blockage in layout["blockages"]
              if blockage["layer"] is not None and blockage["box"] == hard[0]]
    soft = sorted(blockage["box"] for blockage in layout["blockages"]
                  if blockage["layer"] is None and blockage["soft"])
    return hard[0], layers, soft


def stacked_spaces(macros):
    """Spaces between macros that share their west and east edges."""
    spaces = []
    columns = {}
    for macro in macros:
        columns.setdefault((macro["box"][0], macro["box"][2]), []).append(macro)
    for column in columns.values():
        column.sort(key=lambda macro: macro["box"][1])
        for lower, upper in zip(column, column[1:]):
            if upper["box"][1] > lower["box"][3]:
                spaces.append((lower, upper, lower["box"][3], upper["box"][1]))
    return spaces


def edge_of(centre, die):
    distances = {
        "west": centre[0] - die[0],
        "east": die[2] - centre[0],
        "south": centre[1] - die[1],
        "north": die[3] - centre[1],
    }
    return min(distances, key=distances.get)


def pin_groups(pins, die):
    """Pins by edge and by the name part before the first underscore."""
    groups = {}
    for pin in pins:
        edge = edge_of(pin["centre"], die)
        base = pin["name"].split("[")[0]
        stem = base.split("_")[0]
        group = groups.setdefault((edge, stem), {"ports": set(), "pins": []})
        group["ports"].add(base)
        group["pins"].append(pin)
    rows = []
    for (edge, stem), group in groups.items():
        along = 1 if edge in ("west", "east") else 0
        positions = sorted(pin["centre"][along] for pin in group["pins"])
        label = stem + "_*" if len(group["ports"]) > 1 else group["ports"].pop()
        rows.append({
            "edge": edge,
            "label": label,
            "count": len(group["pins"]),
            "layers": sorted({pin["layer"] for pin in group["pins"]}),
            "axis": "y" if along else "x",
            "first": positions[0],
            "last": positions[-1],
        })
    return sorted(rows, key=lambda row: (EDGES.index(row["edge"]), row["first"]))


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------


def microns(value, scale):
    text = "%.3f" % (value / float(scale))
    return text[:-1] if text.endswith("0") else text


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def fragment(layout, sizes, source):
    scale = layout["scale"]

    def point(x, y):
        return "%s, %s" % (microns(x, scale), microns(y, scale))

    def box_text(box):
        return "%s to %s" % (point(box[0], box[1]), point(box[2], box[3]))

    def size_text(box):
        return "%s x %s" % (microns(box[2] - box[0], scale), microns(box[3] - box[1], scale))

    die = layout["die"]
    core, row_count, site_count, row_height, site_width = core_of(layout["rows"])
    keepout, keepout_layers, soft = keepout_of(layout)
    macros = macros_of(layout, sizes)
    if not layout["pins"]:
        raise LayoutError("the DEF has no signal pins")
    groups = pin_groups(layout["pins"], die)

    lines = [
        ".. Generated by flow/floorplan_tables.py from %s. Do not edit." % source,
        "   make floorplan-tables writes a fresh copy into the build folder.",
        "",
    ]

    # Outline
    lines += [PART_MARKER % "outline", ""]
    lines += table(["Box", "South-west to north-east (µm)", "Size (µm)"], [
        ["Die", box_text(die), size_text(die)],
        ["Core", box_text(core), size_text(core)],
    ])
    lines += ["", "The core holds %d rows of %s µm by %d sites of %s µm." % (
        row_count, microns(row_height, scale), site_count, microns(site_width, scale)), ""]

    # Keep-out
    lines += [PART_MARKER % "keep-out", ""]
    lines += table(["Box", "South-west to north-east (µm)", "Size (µm)"], [
        ["Keep-out", box_text(keepout), size_text(keepout)],
    ])
    lines += [""] + textwrap.wrap("It is blocked for placement and on %d layers: %s." % (
        len(keepout_layers), ", ".join(keepout_layers)), 79) + [""]

    # Macros
    lines += [PART_MARKER % "macros", ""]
    lines += table(["Instance", "Master", "Orientation", "Origin (µm)", "Box (µm)"], [
        [macro["name"], macro["master"], macro["orient"], point(*macro["origin"]), box_text(macro["box"])]
        for macro in macros
    ])
    spaces = stacked_spaces(macros)
    if spaces:
        lines += ["", "Macros stacked on the same west and east edges leave these spaces between them.", ""]
        lines += table(["Below", "Above", "y (µm)", "Height (µm)"], [
            [lower["name"], upper["name"], "%s to %s" % (microns(bottom, scale), microns(top, scale)),
             microns(top - bottom, scale)]
            for lower, upper, bottom, top in spaces
        ])
    if soft:
        lines += ["", "Soft placement blockages, which take buffers only, cover these boxes.", ""]
        lines += table(["South-west to north-east (µm)", "Size (µm)"],
                       [[box_text(box), size_text(box)] for box in soft])
    lines.append("")

    # Pins
    lines += [PART_MARKER % "pins", ""]
    edges = []
    for edge in EDGES:
        rows = [row for row in groups if row["edge"] == edge]
        if rows:
            along = rows[0]["axis"]
            edges.append([edge.capitalize(), str(sum(row["count"] for row in rows)),
                          ", ".join(sorted({layer for row in rows for layer in row["layers"]})),
                          "%s = %s" % (along, microns(min(row["first"] for row in rows), scale)),
                          "%s = %s" % (along, microns(max(row["last"] for row in rows), scale))])
    lines += table(["Edge", "Pins", "Layer", "First centre (µm)", "Last centre (µm)"], edges)
    lines += ["", "Within each edge the pins fall into these groups.", ""]
    lines += table(["Edge", "Ports", "Pins", "Layer", "First centre (µm)", "Last centre (µm)"], [
        [row["edge"].capitalize(), "``%s``" % row["label"], str(row["count"]), ", ".join(row["layers"]),
         "%s = %s" % (row["axis"], microns(row["first"], scale)),
         "%s = %s" % (row["axis"], microns(row["last"], scale))]
        for row in groups
    ])
    lines += [""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the floorplan tables of the specification from a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master in the DEF")
    parser.add_argument("--out", required=True, help="reStructuredText fragment to write")
    arguments = parser.parse_args()

    try:
        sizes = read_lef_sizes(arguments.lef)
        text = fragment(read_def(arguments.def_file), sizes, arguments.def_file)
    except (OSError, LayoutError) as fault:
        print("floorplan tables: %s" % fault, file=sys.stderr)
        return 1

    folder = os.path.dirname(arguments.out)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(arguments.out, "w", encoding="utf-8") as out:
        out.write(text)
    print("floorplan tables: %s from %s" % (arguments.out, arguments.def_file))
    return 0


if __name__ == "__main__":
    sys.exit(main())
