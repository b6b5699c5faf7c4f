#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_views.py    Hand-off views against the integration rules
# ------------------------------------------------------------------------------

import argparse
import re
import sys

KEEPOUT_SIZE = 200.0


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    shapes = []
    pins = set()
    owner = None
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            owner = words[1]
            pins.add(owner)
        elif words[0] == "OBS":
            owner = "OBS"
        elif words[0] == "LAYER" and owner:
            layer = words[1]
        elif words[0] == "RECT" and owner:
            numbers = [float(word) for word in words[1:5] if word != "MASK"]
            shapes.append((owner, layer, numbers))
    return float(size.group(1)), float(size.group(2)), pins, shapes


def liberty_pins(path):
    text = open(path).read()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text, re.M))
    buses = re.findall(r"^\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    return cells, pins, buses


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    faults = []
    width, height, lef_pins, shapes = read_lef(arguments.lef)
    keepout = (width - KEEPOUT_SIZE, 0.0, width, KEEPOUT_SIZE)

    # Corner free of shapes
    inside = [(owner, layer) for owner, layer, (x1, y1, x2, y2) in shapes
              if layer != "OVERLAP" and x2 > keepout[0] and x1 < keepout[2]
              and y2 > keepout[1] and y1 < keepout[3]]
    if inside:
        faults.append(f"keepout_shapes {len(inside)} shapes in the PLL corner, "
                      f"first {inside[0][0]} on {inside[0][1]}")

    # Outline as an L
    overlap = [rect for owner, layer, rect in shapes if layer == "OVERLAP"]
    covered = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in overlap)
    expected = width * height - KEEPOUT_SIZE * KEEPOUT_SIZE
    if abs(covered - expected) > 1.0:
        faults.append(f"overlap_outline covers {covered:.1f} um2, expected {expected:.1f}")

    # Ports in every view
    ports = netlist_ports(arguments.netlist)
    signal_pins = lef_pins - {"VDD", "VSS"}
    if signal_pins != ports:
        faults.append(f"lef_pins {len(ports - signal_pins)} ports missing, "
                      f"{len(signal_pins - ports)} extra")
    for path in arguments.liberty:
        cells, pins, buses = liberty_pins(path)
        if cells != ["fme"]:
            faults.append(f"liberty_cell {path} holds {cells}")
        bits = {pin for pin in pins if not any(pin == bus for bus in buses)}
        missing = [port for port in ports if port not in bits]
        if missing:
            faults.append(f"liberty_pins {path} lacks {len(missing)} ports, first {missing[0]}")

    print(f"views: {len(ports)} ports, outline {width} x {height} um, "
          f"{len(shapes)} LEF shapes, {len(arguments.liberty)} timing models")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("PASS views")


if __name__ == "__main__":
    main()
