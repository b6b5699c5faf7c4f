#!/usr/bin/env python3
# ==============================================================================
# eco2_gds_base_shape.py
# Deliberate test fault: one shape added on a base layer
# ==============================================================================

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from compare_gds_layers import KIT_LAYERS, kit_layers, read_gds  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--layer", default="GatPoly.drawing", help="the kit's name of the layer")
arguments = parser.parse_args()

numbers = {name: key for key, name in kit_layers(KIT_LAYERS).items()}
if arguments.layer not in numbers:
    sys.exit(f"eco2_gds_base_shape: no layer {arguments.layer} in {KIT_LAYERS}")
layer, datatype = numbers[arguments.layer]

# A square of half a micron in the middle of the top cell
layout, top = read_gds(arguments.source)
centre = top.bbox().center()
half = int(0.25 / layout.dbu)
top.shapes(layout.layer(layer, datatype)).insert(
    db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
layout.write(arguments.target)
print(f"eco2_gds_base_shape: {arguments.layer} ({layer}/{datatype}) square at "
      f"{centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f} um in {top.name}")
