#!/usr/bin/env python3
# ==============================================================================
# sram_group_lowered.py
# Fault: one SRAM input group's fast hold under its floor
# ==============================================================================

import re
import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()
start = next(index for index, line in enumerate(lines)
             if line.startswith("Worst hold slack at the SRAM inputs by pin group"))
row = start + 3
fields = re.split(r"(\s+)", lines[row])
fields[14] = "%+.3f" % 0.100
lines[row] = "".join(fields)
open(target, "w").write("\n".join(lines) + "\n")
print(lines[row].split()[0], lines[row].split()[1])
