#!/usr/bin/env python3
# ==============================================================================
# eco_report_connection_changed.py
# Deliberate test fault: a listed connection that the netlist does not have
# ==============================================================================

import argparse
import os
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reports", help="reports folder of the ECO stage")
parser.add_argument("output", help="folder for the faulty copy")
args = parser.parse_args()

os.makedirs(args.output, exist_ok=True)
for name in ("7_eco_spares.tsv", "7_eco_tied.tsv"):
    shutil.copyfile(os.path.join(args.reports, name), os.path.join(args.output, name))

# The nets of the first two pins on different nets of one row swapped
path = os.path.join(args.output, "7_eco_spares.tsv")
lines = open(path).read().splitlines(True)
for index, line in enumerate(lines[1:], 1):
    fields = line.rstrip("\n").split("\t")
    pins = [item.split("=", 1) for item in fields[-1].split()]
    named = [position for position, (_, net) in enumerate(pins) if net]
    pair = next(((first, second) for first in named for second in named
                 if first < second and pins[first][1] != pins[second][1]), None)
    if pair:
        first, second = pair
        pins[first][1], pins[second][1] = pins[second][1], pins[first][1]
        fields[-1] = " ".join("=".join(item) for item in pins)
        lines[index] = "\t".join(fields) + "\n"
        break
else:
    sys.exit("eco_report_connection_changed: no row with two pins on different nets in %s" % path)
open(path, "w").write("".join(lines))
print("eco_report_connection_changed: %s listed with %s=%s and %s=%s" %
      (fields[0], pins[first][0], pins[first][1], pins[second][0], pins[second][1]))
