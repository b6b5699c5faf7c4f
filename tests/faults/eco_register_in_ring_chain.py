#!/usr/bin/env python3
# ==============================================================================
# eco_register_in_ring_chain.py
# Deliberate test fault: a new clk register stitched into the ring_clk chain
# ==============================================================================

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("chains")
parser.add_argument("def_file")
parser.add_argument("output_chains")
parser.add_argument("output_def")
parser.add_argument("--reports", required=True, help="reports folder of the ECO stage, for the new registers")
parser.add_argument("--ring-chain", type=int, default=10)
args = parser.parse_args()

rows = [line.split("\t") for line in open(os.path.join(args.reports, "7_eco_spares.tsv")).read().splitlines()[1:]]
registers = [row[0] for row in rows if len(row) > 3 and row[3].split()[:1] == ["register"]]
chains = json.load(open(args.chains))
by_index = {chain["index"]: chain for chain in chains["chains"]}
ring = by_index[args.ring_chain]
home = next((chain for chain in chains["chains"] for name in registers if name in chain["flops"]), None)
if home is None or home is ring:
    sys.exit("eco_register_in_ring_chain: no new register in a clk chain of %s" % args.chains)
name = next(name for name in registers if name in home["flops"])
position = home["flops"].index(name)
if position + 1 >= len(home["flops"]):
    sys.exit("eco_register_in_ring_chain: %s ends chain %d" % (name, home["index"]))
after = home["flops"][position + 1]
middle = len(ring["flops"]) // 2
ring_ahead, ring_after = ring["flops"][middle - 1], ring["flops"][middle]

layout = open(args.def_file).read()
start = re.search(r"^NETS \d+ ;$", layout, re.M).end()
end = re.search(r"^END NETS$", layout, re.M).start()
nets = layout[start:end]


def net_of(instance, pin):
    match = re.search(r"^    - (\S+)[^;+]*?\( %s %s \)" % (re.escape(instance), re.escape(pin)), nets, re.M)
    if not match:
        sys.exit("eco_register_in_ring_chain: no net on %s/%s in %s" % (instance, pin, args.def_file))
    return match.group(1)


def move(instance, pin, net):
    global nets
    member = "( %s %s )" % (instance, pin)
    nets, removed = re.subn(r"\s*%s" % re.escape(member), "", nets, count=1)
    nets, added = re.subn(r"^(    - %s)(?= )" % re.escape(net), lambda match: match.group(1) + " " + member, nets,
                          count=1, flags=re.M)
    if removed != 1 or added != 1:
        sys.exit("eco_register_in_ring_chain: %s not moved to %s" % (member, net))


# Out of its chain: the next flop takes the register's own scan input
chain_in, register_out, ring_in = net_of(name, "SCD"), net_of(name, "Q"), net_of(ring_after, "SCD")
move(after, "SCD", chain_in)

# Into the ring chain, between two ring registers
move(name, "SCD", ring_in)
move(ring_after, "SCD", register_out)
open(args.output_def, "w").write(layout[:start] + nets + layout[end:])

home["flops"].remove(name)
home["length"] -= 1
ring["flops"].insert(middle, name)
ring["length"] += 1
json.dump(chains, open(args.output_chains, "w"), indent=1)
print("eco_register_in_ring_chain: %s moved from chain %d to chain %d, between %s and %s" %
      (name, home["index"], ring["index"], ring_ahead, ring_after))
