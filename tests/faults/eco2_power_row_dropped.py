#!/usr/bin/env python3
# ==============================================================================
# eco2_power_row_dropped.py
# Deliberate test fault: a new register missing from the power report
# ==============================================================================

import argparse
import os
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("runs", help="runs folder of the power script at one grade")
parser.add_argument("spares", help="the ECO stage's report of used spares")
parser.add_argument("output", help="folder for the faulty copy")
args = parser.parse_args()

register = None
for line in open(args.spares).read().splitlines()[1:]:
    fields = line.split("\t")
    if len(fields) > 3 and fields[3].startswith("register "):
        register = fields[0]
        break
if register is None:
    sys.exit(f"eco2_power_row_dropped: no new register in {args.spares}")

os.makedirs(args.output, exist_ok=True)
shutil.copyfile(os.path.join(args.runs, "power.txt"), os.path.join(args.output, "power.txt"))
kept = []
dropped = 0
for line in open(os.path.join(args.runs, "full.instances.txt")):
    fields = line.split()
    if len(fields) == 5 and fields[4].replace("\\", "") == register:
        dropped += 1
        continue
    kept.append(line)
if dropped != 1:
    sys.exit(f"eco2_power_row_dropped: {register} is in {dropped} rows of the power report")
with open(os.path.join(args.output, "full.instances.txt"), "w") as handle:
    handle.writelines(kept)
print(register)
