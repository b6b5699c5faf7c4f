#!/usr/bin/env python3
# ==============================================================================
# ungate_group.py
# Deliberate test fault: one register group off its own gate
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--unit", default="u_satd0")
parser.add_argument("--group", default="accumulator")
args = parser.parse_args()

text = open(args.netlist).read()

# Net on the clock input of the group's gate
gate_name = "%s.u_gate_%s.u_cell" % (args.unit, args.group)
gate = re.search(r"^ +sg13g2_slgcp_1 \\%s +\([^;]*?\.CLK\((\\\S+ |[^\s()]+)\)" % re.escape(gate_name),
                 text, re.S | re.M)
if not gate:
    sys.exit("ungate_group: no clock gate %s in %s" % (gate_name, args.netlist))
free_net = gate.group(1)

# Group registers moved onto that net
pattern = re.compile(r"^( +\w+ \\%s\.%s\[\d+\]\S* +\()(.*?)(\);)$" % (args.unit, args.group), re.S | re.M)


def reconnect(match):
    body, count = re.subn(r"\.CLK\((?:\\\S+ |[^\s()]+)\)", ".CLK(%s)" % free_net, match.group(2))
    if count != 1:
        sys.exit("ungate_group: no clock pin on %s" % match.group(1).split()[1])
    return match.group(1) + body + match.group(3)


text, moved = pattern.subn(reconnect, text)
if moved == 0:
    sys.exit("ungate_group: no %s registers of %s in %s" % (args.group, args.unit, args.netlist))

open(args.output, "w").write(text)
print("ungate_group: %d registers of %s.%s moved to %s" % (moved, args.unit, args.group, free_net.strip()))
