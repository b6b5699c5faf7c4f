#!/usr/bin/env python3
# ==============================================================================
# eco2_lef_pin_changed.py
# Deliberate test fault: a pin shape moved or two pins swapped
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--mode", choices=("moved", "swapped"), required=True)
arguments = parser.parse_args()

text = open(arguments.source).read()

# Signal pins as whole blocks, supply pins left alone
pins = [match for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S)
        if "USE SIGNAL" in match.group(0)]
if len(pins) < 2:
    sys.exit(f"eco2_lef_pin_changed: {len(pins)} signal pins in {arguments.source}")

if arguments.mode == "moved":
    # The first signal pin's first rectangle, one micron along x
    first = pins[0]
    block = first.group(0)
    rect = re.search(r"RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+) ;", block)
    if not rect:
        sys.exit(f"eco2_lef_pin_changed: pin {first.group(1)} has no RECT")
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    moved = f"RECT  {x1 + 1:.3f} {y1:.3f} {x2 + 1:.3f} {y2:.3f} ;"
    block = block[:rect.start()] + moved + block[rect.end():]
    text = text[:first.start()] + block + text[first.end():]
    print(f"eco2_lef_pin_changed: {first.group(1)} {rect.group(0)} moved to {moved}")
else:
    # The first two signal pins change places, shapes and all
    first, second = pins[0], pins[1]
    text = (text[:first.start()] + second.group(0) + text[first.end():second.start()]
            + first.group(0) + text[second.end():])
    print(f"eco2_lef_pin_changed: {first.group(1)} and {second.group(1)} swapped")

open(arguments.target, "w").write(text)
