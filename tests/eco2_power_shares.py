#!/usr/bin/env python3
# ==============================================================================
# eco2_power_shares.py
# Full-load power of ECO 2's registers, repeaters and moved wires
# ==============================================================================

import argparse
import os
import re
import sys

import eco_report

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "power"))
import breakdown  # noqa: E402

NETS_FILE = "7_eco_nets.tsv"
NETS_HEADER = ["net", "kind", "wire_um"]
INSTANCES_FILE = "full.instances.txt"
SUMMARY_FILE = "power.txt"

# The power script's instance sum and its full-load figure agree to rounding
SUM_LIMIT = 0.001

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_instances(path):
    """Instance to (switching, total) in W, from the timer's instance report."""
    power = {}
    body = False
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not body:
            body = bool(fields) and set(line.strip()) == {"-"}
            continue
        if not fields:
            continue
        try:
            internal, switching, leakage, total = (float(value) for value in fields[:4])
        except ValueError:
            fields = []
        if len(fields) != 5:
            raise ValueError(f"{path} line {number} is no instance row: {line.strip()[:80]}")
        power[breakdown.plain(fields[4])] = (switching, total)
    if not power:
        raise ValueError(f"{path} has no instance rows")
    return power


def read_full_load(path):
    match = re.search(r"^FIGURE power_full_mw (\d+\.\d+)$", open(path).read(), re.M)
    if not match:
        raise ValueError(f"{path} gives no FIGURE power_full_mw")
    return float(match.group(1))


def drivers_of(netlist, cells, nets):
    """Driving instances of each net, or the input port of that name."""
    instances, _ = breakdown.read_netlist(netlist, cells)
    inputs = set()
    for body in re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]*);", open(netlist).read(), re.M):
        inputs.update(breakdown.plain(name) for name in body.split(","))
    wanted = set(nets)
    drivers = {net: [] for net in nets}
    for name, (cell, pins) in instances.items():
        for pin, connected in pins.items():
            if cells[cell].directions.get(pin) != "output":
                continue
            for net in connected:
                if net in wanted:
                    drivers[net].append(name)
    for net in nets:
        if not drivers[net] and net.split("[")[0] in inputs:
            drivers[net] = ["port"]
    return instances, drivers


# ------------------------------------------------------------------------------
# Shares
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Share of ECO 2's new cells and moved wires in full-load power.")
    parser.add_argument("--reports", required=True, help="reports folder of the ECO stage")
    parser.add_argument("--netlist", required=True, help="the ECO's final netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and SRAM Liberty, for pin directions")
    parser.add_argument("--power", nargs="+", required=True, metavar="GRADE=DIR",
                        help="runs folder of the power script at each grade")
    parser.add_argument("--out", required=True, help="table of every item at every grade")
    args = parser.parse_args()

    runs = dict(item.split("=", 1) for item in args.power if "=" in item)
    if len(runs) != len(args.power):
        sys.exit("FAIL --power takes GRADE=DIR")

    try:
        used = eco_report.read_spares(args.reports)
        moved = [net.replace("\\", "") for _, (net, kind, _) in
                 eco_report.read_table(os.path.join(args.reports, NETS_FILE), NETS_HEADER) if kind == "moved"]
        cells = {}
        for library in args.liberty:
            breakdown.read_liberty(library, cells)
        instances, drivers = drivers_of(args.netlist, cells, moved)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL cannot read the inputs ({error})")

    registers = sorted(name for name, entry in used.items() if eco_report.is_register(entry))
    repeaters = sorted(name for name, entry in used.items()
                       if entry["function"].startswith(("repeater ", "clock buffer ")))
    if not registers or not repeaters:
        fail(f"{len(registers)} new registers and {len(repeaters)} repeaters in the spare report")
    for name in registers + repeaters:
        if name not in instances:
            fail(f"{name} of the spare report is not in {args.netlist}")
    for net in moved:
        if not drivers[net]:
            fail(f"moved net {net} has no driver in {args.netlist}")

    # A moved net's switching power is its driver's, because the timer gives
    # a cell the switching power of the nets that it drives. A driver of two
    # moved nets counts once in the total.
    shares = [("new registers", "cells", registers), ("repeaters", "cells", repeaters),
              ("moved wires", "nets", moved)]
    rows = []
    for grade, folder in runs.items():
        try:
            power = read_instances(os.path.join(folder, INSTANCES_FILE))
            full_mw = read_full_load(os.path.join(folder, SUMMARY_FILE))
        except (OSError, ValueError) as error:
            fail(f"{grade}: cannot read the power script's report ({error})")
            continue
        if len(power) != len(instances):
            fail(f"{grade}: the power report lists {len(power)} instances, the netlist has {len(instances)}")
        cells_mw = 1e3 * sum(total for name, (_, total) in power.items()
                             if name in instances and not instances[name][0].startswith("RM_"))
        if abs(cells_mw - full_mw) > SUM_LIMIT * full_mw:
            fail(f"{grade}: the instances add up to {cells_mw:.3f} mW, the full-load figure is {full_mw:.3f} mW")

        print(f"shares: grade {grade}, full load {full_mw:.3f} mW of standard cells ({folder})")
        for share, unit, items in shares:
            counted = {}
            for item in items:
                if unit == "cells":
                    if item not in power:
                        fail(f"{grade} {share}: {item} is not in the power report")
                        continue
                    item_mw = 1e3 * power[item][1]
                    counted[item] = item_mw
                elif drivers[item] == ["port"]:
                    item_mw = 0.0
                else:
                    missing = [driver for driver in drivers[item] if driver not in power]
                    if missing:
                        fail(f"{grade} {share}: {missing[0]}, the driver of {item}, is not in the power report")
                        continue
                    item_mw = 1e3 * sum(power[driver][0] for driver in drivers[item])
                    counted.update((driver, 1e3 * power[driver][0]) for driver in drivers[item])
                rows.append((grade, share, item, item_mw))
            total_mw = sum(counted.values())
            print(f"  {share:14s} {len(items):5d} {unit:5s} {total_mw:10.6f} mW {100 * total_mw / full_mw:9.5f}%")
            rows.append((grade, share, "total", total_mw))
        driven = sum(1 for net in moved if drivers[net] == ["port"])
        if driven:
            print(f"  {driven} moved nets are driven from input ports, which carry no cell power")

    with open(args.out, "w") as table:
        table.write("grade\tshare\titem\tmw\n")
        for grade, share, item, item_mw in rows:
            table.write(f"{grade}\t{share}\t{item}\t{item_mw:.6f}\n")
    print(f"shares: every item in {args.out}")
    print(f"SHARES FAIL: {len(failures)} problems" if failures else "SHARES PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
