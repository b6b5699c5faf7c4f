# ==============================================================================
# eco_report.py
# Reader of the metal-only ECO stage's reports
# ==============================================================================

import os
import re

SPARES_FILE = "7_eco_spares.tsv"
TIED_FILE = "7_eco_tied.tsv"
SPARES_HEADER = ["instance", "type", "group", "function", "distance_um", "connections"]
TIED_HEADER = ["instance", "pin", "tie_net"]

CELL_PREFIX = "sg13g2_"
SPARE_NAME = re.compile(r"^spare_g(\d{3,})_([a-z0-9_]+)_(\d+)$")
CONNECTION = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*(?:\[\d+\])?)=(\S*)$")


def read_table(path, header):
    """Rows of a tab-separated report under its exact header line."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].rstrip("\r").split("\t") != header:
        raise ValueError("%s does not start with the header '%s'" % (path, "\t".join(header)))
    rows = []
    for number, line in enumerate(lines[1:], 2):
        line = line.rstrip("\r")
        if not line.strip():
            raise ValueError("%s line %d is empty" % (path, number))
        fields = line.split("\t")
        if len(fields) != len(header) or any(not field.strip() for field in fields[:-1]):
            raise ValueError("%s line %d has %d fields, not the %d of its header: %s" %
                             (path, number, len(fields), len(header), line[:100]))
        rows.append((number, [field.strip() for field in fields]))
    return rows


def read_spares(directory):
    """Used spares by instance: type, group, function, distance and pin to net.
    An open pin maps to None, and net names lose their backslashes."""
    path = os.path.join(directory, SPARES_FILE)
    used = {}
    for number, (instance, cell, group, function, distance, connections) in read_table(path, SPARES_HEADER):
        where = "%s line %d" % (path, number)
        if instance in used:
            raise ValueError("%s lists %s a second time" % (where, instance))
        name = SPARE_NAME.match(instance)
        if not name:
            raise ValueError("%s names %s, which is not a spare" % (where, instance))
        cell = cell[len(CELL_PREFIX):] if cell.startswith(CELL_PREFIX) else cell
        group = group[1:] if group.startswith("g") else group
        if cell != name.group(2) or group.lstrip("0") != name.group(1).lstrip("0"):
            raise ValueError("%s gives %s as type %s of group %s" % (where, instance, cell, group))
        try:
            distance = float(distance)
        except ValueError:
            raise ValueError("%s gives the distance '%s'" % (where, distance))
        pins = {}
        for item in connections.split():
            match = CONNECTION.match(item)
            if not match or match.group(1) in pins:
                raise ValueError("%s has the connection '%s'" % (where, item))
            pins[match.group(1)] = match.group(2).replace("\\", "") or None
        if not pins:
            raise ValueError("%s lists no connections of %s" % (where, instance))
        used[instance] = {
            "type": cell,
            "group": name.group(1),
            "function": function,
            "distance": distance,
            "pins": pins,
            "line": number,
        }
    return used


def read_tied(directory):
    """Inputs of functional gates tied by the change: (instance, pin) to tie net."""
    path = os.path.join(directory, TIED_FILE)
    tied = {}
    for number, (instance, pin, net) in read_table(path, TIED_HEADER):
        key = (instance.replace("\\", ""), pin)
        if key in tied:
            raise ValueError("%s line %d lists %s/%s a second time" % (path, number, *key))
        tied[key] = net.replace("\\", "")
    return tied


def is_register(entry):
    return entry["function"].split()[0] == "register"
