#!/usr/bin/env python3
# ==============================================================================
# grade_swapped.py
# Deliberate test fault: fme_160's shift mode at 137.5 MHz
# ==============================================================================

import re
import sys

path = sys.argv[1]
text = open(path).read()

blocks = text.split("[[mode]]")
count = 0
for index, block in enumerate(blocks):
    if index and re.search(r'^name\s*=\s*"shift"', block, re.M):
        blocks[index], count = re.subn(r'FME_GRADE\s*=\s*"160"', 'FME_GRADE = "137.5"', block)
if count != 1:
    sys.exit("grade_swapped: no shift mode at grade 160 in %s" % path)

open(path, "w").write("[[mode]]".join(blocks))
