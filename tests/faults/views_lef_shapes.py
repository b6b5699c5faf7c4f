#!/usr/bin/env python3
# ==============================================================================
# views_lef_shapes.py
# Deliberate test fault: abstract shapes on TopMetal2 and in the PLL corner
# ==============================================================================

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
if not size:
    sys.exit(f"views_lef_shapes: no SIZE in {source}")
width = float(size.group(1))

# One obstruction on the chip's layer mid-block, one on Metal1 in the corner
shapes = ("  OBS\n"
          "    LAYER TopMetal2 ;\n"
          "      RECT 1000.000 800.000 1010.000 810.000 ;\n"
          "    LAYER Metal1 ;\n"
          f"      RECT {width - 100:.3f} 50.000 {width - 90:.3f} 60.000 ;\n")
text, count = re.subn(r"^  OBS\n", shapes, text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"views_lef_shapes: no OBS section in {source}")

open(target, "w").write(text)
