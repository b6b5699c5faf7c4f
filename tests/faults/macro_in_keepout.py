#!/usr/bin/env python3
# ==============================================================================
# macro_in_keepout.py
# Deliberate test fault: current SRAM moved into the keep-out
# ==============================================================================

import re
import sys

path = sys.argv[1]
text = open(path).read()

die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
x = int(die.group(1)) - 150000

pattern = r"(- u_cur\.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist \+ (?:FIXED|PLACED) \( )\d+ \d+( \) \w+)"
text, count = re.subn(pattern, r"\g<1>%d 20000\g<2>" % x, text)
if count != 1:
    sys.exit("macro_in_keepout: u_cur not found in %s" % path)

open(path, "w").write(text)
