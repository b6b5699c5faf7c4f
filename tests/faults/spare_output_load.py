#!/usr/bin/env python3
# ==============================================================================
# spare_output_load.py
# Deliberate test fault: a load on one spare output
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--load", choices=("spare", "register"), default="spare",
                    help="the next spare inverter's input, or a functional register's D")
args = parser.parse_args()

text = open(args.netlist).read()
NET = r"(?:\\\S+ |[^\s()]+)"
LOAD_NET = "spare_fault_load"


def statement(pattern):
    return re.search(r"^ +%s +\((?P<body>.*?)\);$" % pattern, text, re.S | re.M)


def connect(match, pin):
    """Statement text with the pin on the load net, added where it was left out."""
    body, count = re.subn(r"\.%s\(%s?\)" % (pin, NET), ".%s(%s)" % (pin, LOAD_NET), match.group("body"))
    if count == 0:
        body = match.group("body") + ",\n    .%s(%s)" % (pin, LOAD_NET)
    return body


driver = statement(r"sg13g2_inv_2 (?P<name>spare_(?P<group>g\d+)_inv_2_0)")
if not driver:
    sys.exit("spare_output_load: no spare inverter in %s" % args.netlist)
if args.load == "spare":
    load = statement(r"sg13g2_inv_2 (?P<name>spare_%s_inv_2_1)" % driver.group("group"))
    pin = "A"
else:
    load = statement(r"sg13g2_sdfrbpq_\d (?P<name>\\?(?!spare_)\S+)")
    pin = "D"
if not load:
    sys.exit("spare_output_load: no %s load in %s" % (args.load, args.netlist))

# Later statement first, so the earlier offsets hold
edits = sorted([(driver, connect(driver, "Y")), (load, connect(load, pin))], key=lambda item: -item[0].start("body"))
for match, body in edits:
    text = text[:match.start("body")] + body + text[match.end("body"):]
declaration = re.search(r"^ wire ", text, re.M)
text = text[:declaration.start()] + " wire %s;\n" % LOAD_NET + text[declaration.start():]

open(args.output, "w").write(text)
print("spare_output_load: %s/Y drives %s/%s" % (driver.group("name"), load.group("name"), pin))
