#!/usr/bin/env python3
# ==============================================================================
# optimistic_endpoint.py
# Deliberate test fault: one flow slack above the sign-off's
# ==============================================================================

import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--flow", required=True, help="the flow's endpoint table of the slow corner")
parser.add_argument("--signoff", required=True, help="the sign-off's output folder of one configuration")
parser.add_argument("--out", required=True)
parser.add_argument("--above", type=float, default=0.050, help="ns more than the sign-off's slack")
arguments = parser.parse_args()

# The sign-off's worst setup endpoint, which every comparison includes
worst = None
with open(os.path.join(arguments.signoff, "timing", "func", "slow_1p08V_125C", "sta.tsv")) as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == "max" and (worst is None or float(fields[4]) < worst[0]):
            worst = (float(fields[4]), fields[5])
if worst is None:
    sys.exit("optimistic_endpoint: no setup slack in the sign-off's table")

lines = open(arguments.flow).read().splitlines()
changed = 0
for index, line in enumerate(lines):
    fields = line.split("\t")
    if fields[0] == "slack" and fields[1] == "max" and fields[4] == worst[1]:
        fields[3] = "%.6f" % (worst[0] + arguments.above)
        lines[index] = "\t".join(fields)
        changed += 1
if changed != 1:
    sys.exit("optimistic_endpoint: %s is not in %s once" % (worst[1], arguments.flow))

open(arguments.out, "w").write("\n".join(lines) + "\n")
print(worst[1])
