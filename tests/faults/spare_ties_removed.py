#!/usr/bin/env python3
# ==============================================================================
# spare_ties_removed.py
# Deliberate test fault: one spare group without its ties
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("def_file")
parser.add_argument("def_output")
parser.add_argument("--mode", choices=("remove", "borrow"), default="remove",
                    help="loads left on the removed nets, or moved to the next group's ties")
args = parser.parse_args()

text = open(args.netlist).read()
NET = r"(?:\\\S+ |[^\s()]+)"
TIE = r"^ +sg13g2_(tielo|tiehi) (spare_(g\d+)_tie(?:lo|hi)_\d+) +\(\.L_(?:LO|HI)\((%s)\)\);\n" % NET

ties = list(re.finditer(TIE, text, re.M))
groups = sorted(set(match.group(3) for match in ties))
if len(groups) < 2:
    sys.exit("spare_ties_removed: fewer than two groups with ties in %s" % args.netlist)
group, other = groups[0], groups[1]
removed = [match for match in ties if match.group(3) == group]
for match in reversed(removed):
    text = text[:match.start()] + text[match.end():]

# The group's loads moved onto the next group's tie nets, low to low and high to high
if args.mode == "borrow":
    donors = {kind: [match.group(4).strip() for match in ties if match.group(3) == other and match.group(1) == kind]
              for kind in ("tielo", "tiehi")}
    mapping = {}
    for kind in ("tielo", "tiehi"):
        own = [match.group(4).strip() for match in removed if match.group(1) == kind]
        for index, net in enumerate(own):
            mapping[net] = donors[kind][index % len(donors[kind])]
    pattern = re.compile(r"^( +sg13g2_\w+ spare_%s_\w+ +\()(.*?)(\);)$" % group, re.S | re.M)

    def retie(match):
        body = re.sub(r"\((%s)\)" % NET, lambda pin: "(%s)" % mapping.get(pin.group(1).strip(), pin.group(1)),
                      match.group(2))
        return match.group(1) + body + match.group(3)

    text = pattern.sub(retie, text)
open(args.output, "w").write(text)

# The tie cells out of the DEF's components and nets
layout = open(args.def_file).read()
names = [match.group(2) for match in removed]
layout, count = re.subn(r"^ *- (?:%s) \S+ [^;]*;\n" % "|".join(names), "", layout, flags=re.M)
if count != len(names):
    sys.exit("spare_ties_removed: %d of %d tie cells found in %s" % (count, len(names), args.def_file))
components = re.search(r"^COMPONENTS (\d+) ;", layout, re.M)
layout = (layout[:components.start(1)] + str(int(components.group(1)) - count) + layout[components.end(1):])
layout = re.sub(r"\( (?:%s) L_(?:LO|HI) \) ?" % "|".join(names), "", layout)
open(args.def_output, "w").write(layout)
print("spare_ties_removed: %d ties of %s removed%s" %
      (len(names), group, ", loads moved to the ties of " + other if args.mode == "borrow" else ""))
