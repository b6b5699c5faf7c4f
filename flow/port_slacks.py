#!/usr/bin/env python3
# ==============================================================================
# port_slacks.py
# Worst sign-off slack of each port group
# ==============================================================================

import argparse
import os
import re
import sys

GROUPS = [
    ("west inputs", "start", r"^(win|cur|desc)_"),
    ("west outputs (ready)", "end", r"^(win|cur|desc)_"),
    ("east inputs (ready)", "start", r"^(res|prd)_"),
    ("east outputs", "end", r"^(res|prd)_"),
    ("ring inputs", "start", r"^ring_"),
    ("ring outputs", "end", r"^ring_"),
    ("scan inputs", "start", r"^scan_in"),
    ("scan outputs", "end", r"^scan_out"),
]
MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def worst_slacks(path):
    worst = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise ValueError("%s: short slack line: %s" % (path, line.strip()))
            kind, slack, end, start = fields[1], float(fields[4]), fields[5], fields[6]
            for name, side, pattern in GROUPS:
                if re.match(pattern, start if side == "start" else end):
                    key = (name, kind)
                    worst[key] = min(worst.get(key, slack), slack)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Worst slack of each port group from the sign-off's timing tables.")
    parser.add_argument("--timing", required=True, help="the sign-off's timing folder")
    arguments = parser.parse_args()
    print("%-22s %-5s %-16s %9s %9s" % ("Ports", "Mode", "Corner", "Setup", "Hold"))
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(arguments.timing, mode, corner, "sta.tsv")
            try:
                worst = worst_slacks(path)
            except (OSError, ValueError) as fault:
                print("port slacks: %s" % fault)
                return 1
            for name, _, _ in GROUPS:
                if mode == "func" and name.startswith("scan"):
                    continue
                setup, hold = worst.get((name, "max")), worst.get((name, "min"))
                if setup is None or hold is None:
                    print("port slacks: no %s path of %s in %s" % ("setup" if setup is None else "hold", name, path))
                    return 1
                print("%-22s %-5s %-16s %+9.3f %+9.3f" % (name, mode, corner, setup, hold))
    return 0


if __name__ == "__main__":
    sys.exit(main())
