#!/usr/bin/env python3
# ==============================================================================
# port_slacks.py
# Worst sign-off slack of each port group
# ==============================================================================

import argparse
import fnmatch
import os
import re
import sys
import tomllib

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


def locked_period(path):
    """clk period of the functional mode in a limits file, from the first entry that names it."""
    with open(path, "rb") as file:
        limits = tomllib.load(file)
    for clock in limits.get("timing", {}).get("clock", []):
        names = clock.get("name", [])
        names = [names] if isinstance(names, str) else names
        if any(fnmatch.fnmatchcase("clk", name) for name in names) and "func" in clock.get("modes", ["func"]):
            return float(clock["period_ns"])
    raise ValueError("%s gives no clk period for func" % path)


def worst_slacks(path):
    worst = {}
    periods = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock" and len(fields) >= 3:
                periods[fields[1]] = float(fields[2])
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise ValueError("%s: short slack line: %s" % (path, line.strip()))
            kind, slack, end, start = fields[1], float(fields[4]), fields[5], fields[6]
            for name, side, pattern in GROUPS:
                if re.match(pattern, start if side == "start" else end):
                    key = (name, kind)
                    worst[key] = min(worst.get(key, slack), slack)
    return worst, periods


def main():
    parser = argparse.ArgumentParser(description="Worst slack of each port group from the sign-off's timing tables.")
    parser.add_argument("--timing", required=True, help="the sign-off's timing folder")
    parser.add_argument("--limits", required=True, help="the configuration's limits, for the clk period of func")
    arguments = parser.parse_args()
    try:
        period = locked_period(arguments.limits)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as fault:
        print("port slacks: %s" % fault)
        return 1
    print("Worst slack of each port group in %s, clk %.2f ns in func (ns)" % (arguments.timing, period))
    print()
    print("%-22s %-5s %-16s %9s %9s" % ("Ports", "Mode", "Corner", "Setup", "Hold"))
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(arguments.timing, mode, corner, "sta.tsv")
            try:
                worst, periods = worst_slacks(path)
            except (OSError, ValueError) as fault:
                print("port slacks: %s" % fault)
                return 1
            if mode == "func" and abs(periods.get("clk", 0.0) - period) > 1e-4:
                print("port slacks: %s times clk at %s ns, the limits give %.2f ns" % (path, periods.get("clk"), period))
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
