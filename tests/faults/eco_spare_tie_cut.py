#!/usr/bin/env python3
# ==============================================================================
# eco_spare_tie_cut.py
# Deliberate test fault: one unused spare input cut from its tie
# ==============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("def_file")
parser.add_argument("output_netlist")
parser.add_argument("output_def")
parser.add_argument("--reports", required=True, help="reports folder of the ECO stage, for the used spares")
parser.add_argument("--cell", default="sg13g2_nand2_1")
parser.add_argument("--pin", default="A")
args = parser.parse_args()

used = set(line.split("\t")[0] for line in open(os.path.join(args.reports, "7_eco_spares.tsv")).read().splitlines()[1:])
netlist = open(args.netlist).read()
layout = open(args.def_file).read()

# First spare of the cell that the ECO left free
for spare in re.finditer(r"^ +%s (spare_\w+) +\((.*?)\);" % re.escape(args.cell), netlist, re.S | re.M):
    if spare.group(1) not in used:
        break
else:
    sys.exit("eco_spare_tie_cut: no free spare %s in %s" % (args.cell, args.netlist))
name = spare.group(1)
tie = re.search(r",?\s*\.%s\(([^()]*)\)" % args.pin, spare.group(2))
if not tie:
    sys.exit("eco_spare_tie_cut: %s/%s is on no net" % (name, args.pin))

# The pin left open in the netlist and taken off its net in the DEF
body = spare.group(2).replace(tie.group(0), "", 1).lstrip(",").lstrip()
netlist = netlist[:spare.start(2)] + body + netlist[spare.end(2):]
layout, count = re.subn(r"\s*\( %s %s \)" % (re.escape(name), re.escape(args.pin)), "", layout, count=1)
if count != 1:
    sys.exit("eco_spare_tie_cut: no pin %s/%s in %s" % (name, args.pin, args.def_file))
open(args.output_netlist, "w").write(netlist)
open(args.output_def, "w").write(layout)
print("eco_spare_tie_cut: %s/%s cut from %s" % (name, args.pin, tie.group(1).strip()))
