#!/usr/bin/env python3
# ==============================================================================
# eco_report_row_dropped.py
# Deliberate test fault: a used spare missing from the ECO report
# ==============================================================================

import argparse
import os
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reports", help="reports folder of the ECO stage")
parser.add_argument("output", help="folder for the faulty copy")
parser.add_argument("--type", default="sdfrbp_1", help="type of the spare whose row is dropped")
args = parser.parse_args()

os.makedirs(args.output, exist_ok=True)
for name in ("7_eco_spares.tsv", "7_eco_tied.tsv"):
    shutil.copyfile(os.path.join(args.reports, name), os.path.join(args.output, name))

path = os.path.join(args.output, "7_eco_spares.tsv")
lines = open(path).read().splitlines(True)
for index, line in enumerate(lines[1:], 1):
    fields = line.split("\t")
    if len(fields) > 1 and fields[1].replace("sg13g2_", "") == args.type:
        del lines[index]
        break
else:
    sys.exit("eco_report_row_dropped: no used %s in %s" % (args.type, path))
open(path, "w").write("".join(lines))
print("eco_report_row_dropped: %s left out of the report" % fields[0])
