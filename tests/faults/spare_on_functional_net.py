#!/usr/bin/env python3
# ==============================================================================
# spare_on_functional_net.py
# Deliberate test fault: one spare input on a functional net
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("def_file")
parser.add_argument("output_netlist")
parser.add_argument("output_def")
parser.add_argument("--cell", default="sg13g2_nand2_1")
parser.add_argument("--pin", default="A")
args = parser.parse_args()

netlist = open(args.netlist).read()
layout = open(args.def_file).read()
PLAIN = r"[A-Za-z_][A-Za-z0-9_]*"

# First spare of the cell type and the tie net on its pin
spare = re.search(r"^ +%s (spare_\w+) +\((.*?)\);" % re.escape(args.cell), netlist, re.S | re.M)
if not spare:
    sys.exit("spare_on_functional_net: no spare %s in %s" % (args.cell, args.netlist))
name = spare.group(1)
tie = re.search(r"\.%s\((%s)\)" % (args.pin, PLAIN), spare.group(2))
if not tie:
    sys.exit("spare_on_functional_net: %s/%s is on no net" % (name, args.pin))
tie_net = tie.group(1)

# Functional net: the data input of the first register whose net name needs no escape
for register in re.finditer(r"^ +sg13g2_sdfrbpq_\d+ (\\\S+ |\w+) +\((.*?)\);", netlist, re.S | re.M):
    data = re.search(r"\.D\((%s)\)" % PLAIN, register.group(2))
    if data and not register.group(1).startswith("spare_"):
        functional_net = data.group(1)
        register_name = register.group(1).strip().lstrip("\\")
        break
else:
    sys.exit("spare_on_functional_net: no register with a plain data net in %s" % args.netlist)

# Netlist
body = spare.group(2).replace(tie.group(0), ".%s(%s)" % (args.pin, functional_net), 1)
netlist = netlist[:spare.start(2)] + body + netlist[spare.end(2):]

# DEF nets: the pin leaves the tie net and joins the functional one
start = re.search(r"^NETS \d+ ;$", layout, re.M)
end = re.search(r"^END NETS$", layout, re.M)
if not start or not end:
    sys.exit("spare_on_functional_net: no NETS section in %s" % args.def_file)
nets = layout[start.end():end.start()]
member = "( %s %s )" % (name, args.pin)
nets, removed = re.subn(r"(^    - %s\b[^;]*?)\s*%s" % (re.escape(tie_net), re.escape(member)), r"\g<1>", nets,
                        count=1, flags=re.M)
nets, added = re.subn(r"^(    - %s)(?= )" % re.escape(functional_net), r"\g<1> %s" % member.replace("\\", r"\\"),
                      nets, count=1, flags=re.M)
if removed != 1 or added != 1:
    sys.exit("spare_on_functional_net: net %s or %s not found with its pins in %s" %
             (tie_net, functional_net, args.def_file))
layout = layout[:start.end()] + nets + layout[end.start():]

open(args.output_netlist, "w").write(netlist)
open(args.output_def, "w").write(layout)
print("spare_on_functional_net: %s/%s moved from %s to %s (D of %s)" %
      (name, args.pin, tie_net, functional_net, register_name))
