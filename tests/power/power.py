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
    # The trace holds the whole bench, reals included, which the power tool
    # can't read. Keep the design's scope alone.
    path = []
    keep = set()
    header = []
    inside = SCOPE.split("/")
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words[:1] == ["$scope"]:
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
                break
            elif not path:
                header.append(line)
        for line in reader:
            first = line[:1]
            if first in "01xzXZ" and line[1:].strip() in keep:
                writer.write(line)
            elif first in "bBrR":
                if line.split()[-1] in keep:
                    writer.write(line)
            elif line.strip():
                writer.write(line)
    return len(keep)


def figures(lines):
    values = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (-?\d+)$", line)
        if match:
            values[match.group(1)] = int(match.group(2))
    return values


def analyse(args, name, vcd):
    instances = os.path.join(args.runs, f"{name}.instances.txt")
    log = os.path.join(args.runs, f"{name}.power.log")
    start = time.time()
    status, text = session(args, {"POWER_VCD": vcd, "POWER_INSTANCES": instances}, log)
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

    # Groups in watts
    groups = {}
    for match in re.finditer(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+"
                             r"(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M):
        groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    if "Total" not in groups or "Macro" not in groups:
        fail(f"{name}: no power report in {log}")
        return None
    srams = set(re.findall(r"^POWER sram (\S+)$", text, re.M))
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
    units(name, instances_power, srams)
    return cells * 1e3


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
            power[fields[4]] = float(fields[3])
        except ValueError:
            continue
    return power


def units(name, instances_power, srams):
    # Registers and clock gates keep their unit's name; synthesized gates
    # and buffers mostly don't, so they are counted apart
    totals = {}
    for instance, power in instances_power.items():
        if instance in srams:
            continue
        plain = instance.lstrip("\\")
        unit = plain.split(".")[0] if plain.startswith("u_") else "unnamed"
        totals[unit] = totals.get(unit, 0.0) + power
    ranked = sorted(totals.items(), key=lambda item: -item[1])[:10]
    print(f"power: {name} by unit (mW) " + ", ".join(f"{unit} {1e3 * value:.3f}" for unit, value in ranked))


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
    parser.add_argument("--srams", type=int, default=7)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    paths = [args.netlist, args.sdc, args.design, args.bench] + args.models + ([args.spef] if args.spef else [])
    for path in paths:
        if not os.path.isfile(path):
            print(f"POWER FAIL: missing file {path}")
            sys.exit(1)

    # The model serves every grade, and each grade's runs have a folder of their own.
    args.period_ns = bench_period(args.design)
    args.runs = os.path.join(args.work, f"grade_{args.grade}")
    os.makedirs(args.runs, exist_ok=True)
    if os.path.exists(os.path.join(args.runs, "power.txt")):
        os.remove(os.path.join(args.runs, "power.txt"))
    check_period(args)
    print(f"power: grade {args.grade} MHz, clk {args.period_ns} ns in the bench ({args.design}), "
          f"{args.constraints_period_ns} ns in the constraints")
    binary = build(args, [SETTINGS, WRAPPER, args.bench] + args.models + [args.netlist])
    basis = "extracted parasitics" if args.spef else "no parasitics, an estimate"
    print(f"power: {args.netlist}, typical corner, {basis}")

    results = {}
    for name, plusargs, start_figure, end_figure in WORKLOADS:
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
        vcd = os.path.join(args.runs, f"{name}.vcd")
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
        signals = trim_trace(vcd, design_vcd)
        os.remove(vcd)
        if signals == 0:
            fail(f"{name}: the trace holds nothing of {SCOPE}")
            continue
        power = analyse(args, name, design_vcd)
        if power is not None:
            results[name] = power
            os.remove(design_vcd)

    # Figures and ratios, also kept in the grade's folder
    summary = [f"power: grade {args.grade} MHz, clk {args.period_ns} ns in the bench "
               f"({args.constraints_period_ns} ns in the constraints), {args.netlist}, {basis}"]
    for name, _, _, _ in WORKLOADS:
        if name in results:
            summary.append(f"FIGURE power_{name}_mw {results[name]:.3f}")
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
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
