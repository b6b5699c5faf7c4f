#!/usr/bin/env python3
# ==============================================================================
# check_sram_floors.py
# Hold at the SRAM input groups against their floors
# ==============================================================================

import argparse
import re
import sys

TITLE = "Worst hold slack at the SRAM inputs by pin group"
ROW = re.compile(r"^(\S+)\s+(\S+(?:/\S+)*)\s+(\d+) of (\d+)\s+([+-]\d+\.\d+)\s+([+-]\d+\.\d+)\s+([+-]\d+\.\d+)\s")


def read_groups(path):
    lines = open(path).read().splitlines()
    if TITLE not in "\n".join(lines):
        raise ValueError("%s has no table '%s'" % (path, TITLE))
    start = next(index for index, line in enumerate(lines) if line.startswith(TITLE))
    groups = []
    for line in lines[start + 3:]:
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            raise ValueError("%s: unparsed row '%s'" % (path, line))
        sram, group, timed, pins, slow, typical, fast = match.groups()
        groups.append((sram, group, float(slow), float(fast)))
    if not groups:
        raise ValueError("%s: the table has no rows" % path)
    return groups


def main():
    parser = argparse.ArgumentParser(description="Hold the SRAM input groups of margins reports to their floors.")
    parser.add_argument("reports", nargs="+", metavar="NAME=MARGINS_TXT")
    parser.add_argument("--slow-floor", type=float, default=0.255)
    parser.add_argument("--fast-floor", type=float, default=0.105)
    arguments = parser.parse_args()

    failed = 0
    passed = 0
    for entry in arguments.reports:
        name, _, path = entry.partition("=")
        try:
            groups = read_groups(path)
        except (OSError, ValueError, StopIteration) as fault:
            print("FAIL %s inputs: %s" % (name, fault))
            failed += 1
            continue
        for corner, floor, column in (("slow", arguments.slow_floor, 2), ("fast", arguments.fast_floor, 3)):
            worst = min(groups, key=lambda group: group[column])
            under = [group for group in groups if group[column] < floor]
            verdict = "FAIL" if under else "PASS"
            print("%s %s %s: worst group %s %s at %+.3f ns (at least %+.3f), %d of %d groups under" % (
                verdict, name, corner, worst[0], worst[1], worst[column], floor, len(under), len(groups)))
            failed += bool(under)
            passed += not under
    print("floors: %d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
