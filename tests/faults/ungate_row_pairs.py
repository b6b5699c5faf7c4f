#!/usr/bin/env python3
# ==============================================================================
# ungate_row_pairs.py
# Deliberate test fault: one SATD unit's row pairs ungated
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--unit", default="u_satd0")
args = parser.parse_args()

text = open(args.netlist).read()

# Net on the clock input of the unit's gate
gate = re.search(r"^ +sg13g2_slgcp_1 \\%s\.u_gate\.u_cell +\([^;]*?\.CLK\((\\\S+ |[^\s()]+)\)" % args.unit,
                 text, re.S | re.M)
if not gate:
    sys.exit("ungate_row_pairs: no clock gate %s.u_gate.u_cell in %s" % (args.unit, args.netlist))
free_net = gate.group(1)

# Row-pair registers moved onto that net
pattern = re.compile(r"^( +\w+ \\%s\.row_pairs\[\d+\]\S* +\()(.*?)(\);)$" % args.unit, re.S | re.M)


def reconnect(match):
    body, count = re.subn(r"\.CLK\((?:\\\S+ |[^\s()]+)\)", ".CLK(%s)" % free_net, match.group(2))
    if count != 1:
        sys.exit("ungate_row_pairs: no clock pin on %s" % match.group(1).split()[1])
    return match.group(1) + body + match.group(3)


text, moved = pattern.subn(reconnect, text)
if moved == 0:
    sys.exit("ungate_row_pairs: no row_pairs registers of %s in %s" % (args.unit, args.netlist))

open(args.output, "w").write(text)
print("ungate_row_pairs: %d registers of %s moved to %s" % (moved, args.unit, free_net.strip()))
