#!/usr/bin/env python3
# ==============================================================================
# truncated_input.py
# Deliberate test fault: an input file cut in half
# ==============================================================================

import os
import sys

source, target = sys.argv[1:3]
size = os.path.getsize(source)
if size < 2:
    sys.exit(f"truncated_input: {source} is too short to cut")

with open(source, "rb") as reader, open(target, "wb") as writer:
    remaining = size // 2
    while remaining > 0:
        block = reader.read(min(remaining, 1 << 24))
        writer.write(block)
        remaining -= len(block)
