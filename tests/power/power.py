#!/usr/bin/env python3
# ==============================================================================
# power.py
# Standard-cell power of an fme netlist for three workloads
# ==============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

import breakdown

HERE = os.path.dirname(os.path.abspath(__file__))
WRAPPER = os.path.join(HERE, "power_dump.sv")
SETTINGS = os.path.join(HERE, "power.vlt")
SCRIPT = os.path.join(HERE, "power.tcl")
BENCH = "tb/fme_tb.sv"
SCOPE = "fme_tb/dut"
ANNOTATION_LIMIT = 0.95

# Run, plusargs, window figures
WORKLOADS = [
    ("full",    "+test=workload",     "load_start_ns", "load_end_ns"),
    ("idle",    "+test=idle",         "idle_start_ns", "idle_end_ns"),
    ("1080p15", "+test=rate_1080p15", "rate_start_ns", "rate_end_ns"),
]

# Ratio, numerator, limit
RATIOS = [
    ("idle_ratio",    "idle",    0.15),
    ("1080p15_ratio", "1080p15", 0.58),
]

# Full-load limit in mW by grade, from the specification's power recovery section
TARGETS = {
    "137.5": 52.3,
    "160":   60.9,
}

# Share of the total that the groups and the units may miss
SPLIT_LIMIT = 0.001

failures = []


def fail(message):
    print(f"POWER FAIL: {message}")
    failures.append(message)


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def build(args, sources):
    stamp = os.path.join(args.work, "sources.sha256")
    binary = os.path.join(args.work, "obj", "Vpower_dump")
    key = digest(sources)
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == key:
        print(f"power: model of {args.netlist} is up to date")
        return binary

    # The dump module is a second top beside the bench, which is left as it
    # is. Models go in as libraries, so that unused cells don't become tops
    # as well. Nets of the netlist start with an underscore, which the trace
    # leaves out unless told otherwise.
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-MULTITOP", "-DFUNCTIONAL",
               "--trace", "--trace-underscore",
               "--prefix", "Vpower_dump", "-Mdir", os.path.join(args.work, "obj"),
               "-j", str(args.threads), "--build-jobs", str(args.threads)]
    command += sources[:3]
    for model in sources[3:-1]:
        command += ["-v", model]
    command += sources[-1:]
    log = os.path.join(args.work, "build.log")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        with open(log) as handle:
            errors = [line.rstrip() for line in handle if line.startswith("%Error")]
        for line in errors[:10]:
            print(line)
        print(f"POWER FAIL: simulator build failed, see {log}")
        sys.exit(1)
    with open(stamp, "w") as handle:
        handle.write(key)
    print(f"power: model built in {time.time() - start:.0f} s")
    return binary


def bench_period(path):
    """clk period_ns of a design description, the period of its bench."""
    try:
        clocks = json.load(open(path))["clocks"]
        return float(next(clock["period_ns"] for clock in clocks if clock["port"] == "clk"))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"POWER FAIL: no clk period_ns in {path} ({error})")
        sys.exit(1)


def session(args, extra, log):
    environment = dict(os.environ, POWER_NETLIST=args.netlist, POWER_SCOPE=SCOPE, POWER_SDC=args.sdc,
                       FME_GRADE=args.grade, **extra)
    if args.spef:
        environment["POWER_SPEF"] = args.spef
    with open(log, "w") as handle:
        status = subprocess.call(["sta", "-no_splash", "-exit", SCRIPT], env=environment,
                                 stdout=handle, stderr=subprocess.STDOUT)
    return status, open(log).read()


def constraints_period(text):
    match = re.search(r"^POWER clk_period ([\d.]+)$", text, re.M)
    return float(match.group(1)) if match else None


def check_period(args):
    # The constraints of the grade are read once before anything is built, so
    # that a bench period that is not the grade's stops the run at once.
    log = os.path.join(args.runs, "constraints.log")
    status, text = session(args, {}, log)
    cells = re.search(r"^POWER cells (\d+)$", text, re.M)
    if not cells or int(cells.group(1)) == 0:
        print(f"POWER FAIL: the timer cannot read the netlist {args.netlist}, see {log}")
        sys.exit(1)
    read_structure(args, re.findall(r"^POWER liberty (\S+)$", text, re.M), int(cells.group(1)))
    period = constraints_period(text)
    if status != 0 or re.search(r"^Error", text, re.M) or period is None:
        print(f"POWER FAIL: the constraints of grade {args.grade} gave no clk period, see {log}")
        sys.exit(1)
    # The bench may run clk up to 1% faster than the constraints, never slower,
    # since power grows with the clock.
    if not period * 0.99 - 1e-6 <= args.period_ns <= period + 1e-6:
        print(f"POWER FAIL: grade {args.grade}: the bench runs clk at {args.period_ns} ns "
              f"and the constraints at {period} ns")
        sys.exit(1)
    args.constraints_period_ns = period


def read_structure(args, libraries, count):
    # The netlist is read here as well, for the cells that the units are
    # built from, and must give the timer's instance count
    try:
        args.cells = {}
        for library in libraries:
            breakdown.read_liberty(library, args.cells)
        args.instances, args.ports = breakdown.read_netlist(args.netlist, args.cells)
    except (OSError, ValueError) as error:
        print(f"POWER FAIL: cannot read the netlist {args.netlist} ({error})")
        sys.exit(1)
    if not libraries or len(args.instances) != count:
        print(f"POWER FAIL: cannot read the netlist {args.netlist}: {len(args.instances)} instances "
              f"here, {count} in the timer")
        sys.exit(1)
    args.attribution = None


def simulate(args, binary, name, plusargs, extra, log):
    command = [binary] + plusargs.split() + [f"+period_ns={args.period_ns}", "+verilator+rand+reset+2"] + extra
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{name}: simulation did not end within {args.timeout} s")
        return None
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    print(f"power: {name} {' '.join(extra[:1]) or 'bench'} ran {time.time() - start:.1f} s")
    if result.returncode != 0:
        fail(f"{name}: simulator ended with {result.returncode}, see {log}")
        return None
    lines = result.stdout.splitlines()
    stated = [float(match.group(1)) for line in lines
              for match in [re.match(r"note: test .*, clk ([\d.]+) ns,", line)] if match]
    if len(stated) != 1 or abs(stated[0] - args.period_ns) > 0.0005:
        fail(f"{name}: the bench states clk {stated or 'nowhere'}, not {args.period_ns} ns")
        return None
    return lines


def trim_trace(source, target):
    """Signals kept, and the first and last time of the trace in ns."""
    # The trace holds the whole bench, reals included, which the power tool
    # can't read. Keep the design's scope alone.
    path = []
    keep = set()
    header = []
    inside = SCOPE.split("/")
    scale = None
    ended = False
    times = []
    with open(source, errors="replace") as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words[:1] == ["$timescale"]:
                while "$end" not in words:
                    words += next(reader, "$end").split()
                header.append(" ".join(words) + "\n")
                match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)$", " ".join(words[1:-1]))
                units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
                scale = int(match.group(1)) * units[match.group(2)] if match else None
            elif words[:1] == ["$scope"]:
                path.append(words[2])
                if path[:len(inside)] == inside[:len(path)]:
                    header.append(line)
            elif words[:1] == ["$upscope"]:
                if path[:len(inside)] == inside[:len(path)]:
                    header.append(line)
                path.pop()
            elif words[:1] == ["$var"]:
                if path[:len(inside)] == inside and words[1] != "real":
                    keep.add(words[3])
                    header.append(line)
            elif words[:1] == ["$enddefinitions"]:
                header.append(line)
                writer.writelines(header)
                ended = True
                break
            elif not path:
                header.append(line)
        for line in reader:
            first = line[:1]
            if first == "#" and line[1:].strip().isdigit():
                times.append(int(line[1:]))
                del times[1:-1]
                writer.write(line)
            elif first in "01xzXZ" and line[1:].strip() in keep:
                writer.write(line)
            elif first in "bBrR":
                if line.split()[-1] in keep:
                    writer.write(line)
            elif line.strip():
                writer.write(line)
    if not ended or scale is None or not times:
        return 0, None, None
    return len(keep), times[0] * scale, times[-1] * scale


def figures(lines):
    values = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (-?\d+)$", line)
        if match:
            values[match.group(1)] = int(match.group(2))
    return values


def analyse(args, name, vcd):
    instances = os.path.join(args.runs, f"{name}.instances.txt")
    listing = os.path.join(args.runs, f"{name}.cells.txt")
    log = os.path.join(args.runs, f"{name}.power.log")
    start = time.time()
    status, text = session(args, {"POWER_VCD": vcd, "POWER_INSTANCES": instances, "POWER_CELLS": listing}, log)
    print(f"power: {name} analysis ran {time.time() - start:.0f} s")
    if status != 0 or re.search(r"^Error", text, re.M):
        fail(f"{name}: power analysis failed, see {log}")
        return None
    period = constraints_period(text)
    if period is None or abs(period - args.constraints_period_ns) > 1e-6:
        fail(f"{name}: the analysis ran with clk at {period} ns, not {args.constraints_period_ns} ns")
        return None

    # Annotated pins
    pins = re.search(r"^POWER pins (\d+) (\d+) (\d+) (\d+)$", text, re.M)
    if not pins:
        fail(f"{name}: no pin activity count in {log}")
        return None
    from_vcd, constant, clock, other = (int(value) for value in pins.groups())
    total = from_vcd + constant + clock + other
    share = (from_vcd + constant) / total if total else 0.0
    print(f"power: {name} pins {total}: {from_vcd} from the trace, {constant} constant, "
          f"{clock} clock default, {other} without activity ({100 * share:.2f}% annotated)")
    if share < ANNOTATION_LIMIT:
        fail(f"{name}: only {100 * share:.2f}% of the pins are annotated")
        return None

    # Groups in watts
    groups = {}
    for match in re.finditer(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+"
                             r"(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M):
        groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    if "Total" not in groups or "Macro" not in groups:
        fail(f"{name}: no power report in {log}")
        return None
    srams = set(sram.replace("\\", "") for sram in re.findall(r"^POWER sram (\S+)$", text, re.M))
    if len(srams) != args.srams:
        fail(f"{name}: expected {args.srams} SRAM instances, found {len(srams)}")
        return None

    # Standard cells are every instance but the SRAMs, and must agree with
    # the report's groups without the macro group
    instances_power = read_instances(instances)
    cells = sum(power for instance, power in instances_power.items() if instance not in srams)
    grouped = groups["Total"][3] - groups["Macro"][3] - groups.get("Pad", [0.0] * 4)[3]
    if len(instances_power) == 0 or abs(cells - grouped) > 0.01 * grouped:
        fail(f"{name}: instance sum {cells:.6e} W differs from the groups' {grouped:.6e} W")
        return None
    # Idle has no net switching once the clocks are gated, but the clock
    # pins still toggle, so no internal power at all means no activity
    if cells <= 0.0 or groups["Total"][0] + groups["Total"][1] <= 0.0:
        fail(f"{name}: no activity in the window")
        return None
    for group in ("Sequential", "Combinational", "Clock"):
        internal, switching, leakage, total = groups.get(group, [0.0] * 4)
        print(f"power: {name} {group.lower():13s} {1e3 * total:9.3f} mW "
              f"(internal {1e3 * internal:.3f}, switching {1e3 * switching:.3f}, leakage {1e3 * leakage:.3f})")
    rows = split(args, name, groups, instances_power, srams, listing)
    if rows is None:
        return None
    return cells * 1e3, rows


def read_instances(path):
    power = {}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        return power
    for line in lines:
        fields = line.split()
        if len(fields) != 5:
            continue
        try:
            power[fields[4].replace("\\", "")] = float(fields[3])
        except ValueError:
            continue
    return power


def split(args, name, groups, instances_power, srams, listing):
    clock_network = set()
    registers = []
    try:
        for line in open(listing):
            fields = line.split()
            if fields[:1] == ["clock"] and len(fields) == 2:
                clock_network.add(fields[1].replace("\\", ""))
            elif fields[:1] == ["register"] and len(fields) == 6:
                registers.append((fields[1].replace("\\", ""), fields[2], *(float(value) for value in fields[3:])))
            else:
                raise ValueError(f"unparsed line {line.strip()!r}")
    except (OSError, ValueError) as error:
        fail(f"{name}: cannot read the cell listing {listing} ({error})")
        return None

    # Clock group to clock network, u_ names to their unit, other cells to the unit they feed most, else ports
    if args.attribution is None or args.attribution[0] != clock_network:
        units = breakdown.Attribution(args.instances, args.ports, args.cells, clock_network, srams)
        args.attribution = (clock_network, units)
    units = args.attribution[1]
    missing = [instance for instance in instances_power if instance not in srams and instance not in units.unit]
    if missing:
        fail(f"{name}: {len(missing)} instances of the power report are not in the netlist, {missing[0]} first")
        return None
    listed = set(register for register, *_ in registers)
    if listed != set(units.registers):
        fail(f"{name}: the timer lists {len(listed)} register clock pins, the netlist has "
             f"{len(units.registers)} registers")
        return None
    bare = sorted(set(cell for _, cell, *_ in registers if not args.cells[cell].clock_power["rise"]))
    if bare:
        fail(f"{name}: no clock-pin power in the library for {', '.join(bare)}")
        return None
    clock_pins = breakdown.clock_pin_power(registers, args.cells)

    # Rows in mW, with the register clock pins beside them
    total = 1e3 * sum(power for instance, power in instances_power.items() if instance not in srams)
    rows = [("group", "clock network", 1e3 * groups.get("Clock", [0.0] * 4)[3], None),
            ("group", "sequential", 1e3 * groups.get("Sequential", [0.0] * 4)[3], 1e3 * sum(clock_pins.values())),
            ("group", "combinational", 1e3 * groups.get("Combinational", [0.0] * 4)[3], None)]
    by_unit = {}
    pins_by_unit = {}
    for instance, power in instances_power.items():
        if instance not in srams:
            unit = units.unit[instance]
            by_unit[unit] = by_unit.get(unit, 0.0) + 1e3 * power
    for register, power in clock_pins.items():
        unit = units.registers[register]
        pins_by_unit[unit] = pins_by_unit.get(unit, 0.0) + 1e3 * power
    for unit in sorted(by_unit, key=lambda unit: (unit in ("ports", "no endpoint"), -by_unit[unit])):
        rows.append(("unit", unit, by_unit[unit], pins_by_unit.get(unit)))
    rows.append(("macro", "SRAMs", 1e3 * groups["Macro"][3], None))

    print(f"power: {name} breakdown at grade {args.grade} MHz in mW, register clock pins beside")
    print(f"  {'':6s} {'':14s} {'power':>9s} {'clk pins':>9s}")
    for kind, row, value, pins in rows:
        print(f"  {kind:6s} {row:14s} {value:9.3f}" + (f" {pins:9.3f}" if pins is not None else ""))
    print(f"  {'total':6s} {'':14s} {total:9.3f}")
    for kind in ("group", "unit"):
        summed = sum(value for row_kind, _, value, _ in rows if row_kind == kind)
        if abs(summed - total) > SPLIT_LIMIT * total:
            fail(f"{name}: the {kind}s add up to {summed:.3f} mW, not the total of {total:.3f} mW")
            return None
    if abs(rows[0][2] - by_unit.get("clock network", 0.0)) > SPLIT_LIMIT * total:
        fail(f"{name}: the clock network row gives {by_unit.get('clock network', 0.0):.3f} mW "
             f"and the timer's clock group {rows[0][2]:.3f} mW")
        return None
    return rows


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of an fme netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--grade", required=True, help="speed grade, the constraints' FME_GRADE")
    parser.add_argument("--design", required=True, help="design description of the grade, with the bench's clk")
    parser.add_argument("--bench", default=BENCH, help="top-level testbench, the project's own by default")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--runs", help="folder of the runs, grade_GRADE in the build folder by default")
    parser.add_argument("--workloads", nargs="+", choices=[name for name, *_ in WORKLOADS],
                        default=[name for name, *_ in WORKLOADS])
    parser.add_argument("--trace", action="append", default=[], metavar="WORKLOAD=VCD",
                        help="trace of the workload's window to analyse instead of tracing the bench")
    parser.add_argument("--srams", type=int, default=7)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    traces = dict(trace.split("=", 1) for trace in args.trace if "=" in trace)
    if len(traces) != len(args.trace) or not set(traces) <= set(args.workloads):
        print(f"POWER FAIL: --trace takes one of {', '.join(args.workloads)}=FILE")
        sys.exit(1)
    paths = [args.netlist, args.sdc, args.design, args.bench] + args.models + ([args.spef] if args.spef else [])
    paths += list(traces.values())
    for path in paths:
        if not os.path.isfile(path):
            print(f"POWER FAIL: missing file {path}")
            sys.exit(1)

    # The model serves every grade, and each grade's runs have a folder of their own.
    args.period_ns = bench_period(args.design)
    args.runs = args.runs or os.path.join(args.work, f"grade_{args.grade}")
    os.makedirs(args.runs, exist_ok=True)
    for report in ("power.txt", "breakdown.tsv"):
        if os.path.exists(os.path.join(args.runs, report)):
            os.remove(os.path.join(args.runs, report))
    check_period(args)
    print(f"power: grade {args.grade} MHz, clk {args.period_ns} ns in the bench ({args.design}), "
          f"{args.constraints_period_ns} ns in the constraints")
    binary = build(args, [SETTINGS, WRAPPER, args.bench] + args.models + [args.netlist])
    basis = "extracted parasitics" if args.spef else "no parasitics, an estimate"
    print(f"power: {args.netlist}, typical corner, {basis}")

    results = {}
    breakdowns = {}
    for name, plusargs, start_figure, end_figure in WORKLOADS:
        if name not in args.workloads:
            continue
        # Whole bench first, which must pass and gives the window
        lines = simulate(args, binary, name, plusargs, [], os.path.join(args.runs, f"{name}.bench.log"))
        if lines is None:
            continue
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        if not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in verdicts:
            fail(f"{name}: the bench does not pass on this netlist")
            continue
        values = figures(lines)
        if start_figure not in values or end_figure not in values:
            fail(f"{name}: the bench printed no {start_figure} and {end_figure}")
            continue
        start_ns, end_ns = values[start_figure], values[end_figure]
        if end_ns <= start_ns:
            fail(f"{name}: empty window {start_ns} to {end_ns} ns")
            continue
        print(f"power: {name} window {start_ns} to {end_ns} ns ({(end_ns - start_ns) / args.period_ns:.0f} cycles)")

        # Window alone, traced
        vcd = traces.get(name, os.path.join(args.runs, f"{name}.vcd"))
        if name in traces:
            print(f"power: {name} trace {vcd}")
        else:
            if os.path.exists(vcd):
                os.remove(vcd)
            lines = simulate(args, binary, name, plusargs,
                             [f"+dump={vcd}", f"+from_ns={start_ns}", f"+to_ns={end_ns}"],
                             os.path.join(args.runs, f"{name}.dump.log"))
            if lines is None:
                continue
            # The bench may end on the window's last edge, before the dump module
            ended = any(line.startswith("DUMP END") for line in lines) or figures(lines).get(end_figure) == end_ns
            if not ended or not os.path.isfile(vcd):
                fail(f"{name}: the trace did not cover the window")
                continue
        design_vcd = os.path.join(args.runs, f"{name}.design.vcd")
        signals, first_ns, last_ns = trim_trace(vcd, design_vcd)
        if name not in traces:
            os.remove(vcd)
        if signals == 0:
            fail(f"{name}: the trace holds nothing of {SCOPE}, or no header and times")
            continue
        # A trace cut short still gives plausible rates, over a shorter time
        if first_ns > start_ns + args.period_ns or last_ns < end_ns - args.period_ns:
            fail(f"{name}: the trace runs from {first_ns:.0f} to {last_ns:.0f} ns and does not cover "
                 f"the window {start_ns} to {end_ns} ns")
            continue
        analysed = analyse(args, name, design_vcd)
        if analysed is not None:
            results[name], breakdowns[name] = analysed
            os.remove(design_vcd)

    # Figures and ratios, also kept in the grade's folder
    summary = [f"power: grade {args.grade} MHz, clk {args.period_ns} ns in the bench "
               f"({args.constraints_period_ns} ns in the constraints), {args.netlist}, {basis}"]
    for name, _, _, _ in WORKLOADS:
        if name in results:
            summary.append(f"FIGURE power_{name}_mw {results[name]:.3f}")
    target = TARGETS.get(args.grade)
    if target is None:
        fail(f"no full-load target for grade {args.grade}")
    elif "full" in results:
        verdict = "PASS" if results["full"] <= target else "FAIL"
        summary.append(f"FIGURE power_full_target_mw {target:.1f}")
        summary.append(f"{verdict}: grade {args.grade} full = {results['full']:.3f} mW (target {target:.1f} mW)")
        if verdict == "FAIL":
            failures.append("full_target")
    else:
        fail("full-load target: figure missing")
    for ratio, name, limit in RATIOS:
        if name in results and "full" in results:
            value = results[name] / results["full"]
            verdict = "PASS" if value <= limit else "FAIL"
            summary.append(f"FIGURE power_{ratio} {value:.4f}")
            summary.append(f"{verdict}: grade {args.grade} {name} / full = {100 * value:.1f}% "
                           f"(limit {100 * limit:.0f}%)")
            if verdict == "FAIL":
                failures.append(ratio)
        else:
            fail(f"{ratio}: figures missing")
    if failures:
        summary.append(f"POWER FAIL: grade {args.grade}, {len(failures)} problems")
    else:
        summary.append(f"POWER PASS: grade {args.grade}")
    print("\n".join(summary))
    with open(os.path.join(args.runs, "power.txt"), "w") as report:
        report.write("\n".join(summary) + "\n")
    with open(os.path.join(args.runs, "breakdown.tsv"), "w") as table:
        table.write("workload\tgrade\tkind\trow\tmw\tclock_pins_mw\n")
        for name in breakdowns:
            for kind, row, value, pins in breakdowns[name] + [("total", "standard cells", results[name], None)]:
                table.write(f"{name}\t{args.grade}\t{kind}\t{row}\t{value:.3f}\t"
                            f"{'' if pins is None else f'{pins:.3f}'}\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
