#!/usr/bin/env python3
# ==============================================================================
# die_changed.py
# Deliberate test fault: die widened by ten microns
# ==============================================================================

import re
import sys

path = sys.argv[1]
text = open(path).read()

text, count = re.subn(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                      lambda match: "DIEAREA ( 0 0 ) ( %d %s )" % (int(match.group(1)) + 10000, match.group(2)), text)
if count != 1:
    sys.exit("die_changed: no DIEAREA in %s" % path)

open(path, "w").write(text)
