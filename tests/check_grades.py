#!/usr/bin/env python3
# ==============================================================================
# check_grades.py
# Speed grades of the sign-off configurations against each other
# ==============================================================================

import argparse
import fnmatch
import json
import os
import re
import sys
import tomllib

# A grade is named by its clk frequency in MHz, and its period is rounded to 10 ps
PERIOD_ROUNDING_NS = 0.005

GRADE_VARIABLE = "FME_GRADE"
CLOCK = "clk"

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------


def read_toml(path, seen=()):
    """A configuration with its included files, as a list of (path, table)."""
    if path in seen:
        raise ValueError("%s includes itself" % path)
    with open(path, "rb") as file:
        table = tomllib.load(file)
    tables = [(path, table)]
    includes = table.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        tables += read_toml(include, seen + (path,))
    return tables


def limits_period(tables, name):
    """clk period of the functional mode in the locked limits of the configuration."""
    limits = [(path, table) for path, table in tables if os.path.basename(path) == name + ".limits.toml"]
    if len(limits) != 1:
        raise ValueError("%s does not include signoff/%s.limits.toml" % (name, name))
    path, table = limits[0]
    for clock in table.get("timing", {}).get("clock", []):
        names = clock.get("name", [])
        names = [names] if isinstance(names, str) else names
        modes = clock.get("modes", ["func"])
        if any(fnmatch.fnmatchcase(CLOCK, pattern) for pattern in names) and "func" in modes:
            return float(clock["period_ns"]), path
    raise ValueError("%s gives no %s period for func" % (path, CLOCK))


def mode_grades(tables):
    """FME_GRADE of every mode, by mode name."""
    grades = {}
    for path, table in tables:
        for mode in table.get("mode", []):
            grades[mode["name"]] = mode.get("vars", {}).get(GRADE_VARIABLE)
    return grades


def sdc_grade_periods(path):
    """The SDC's grade table: grade name to clk period."""
    text = open(path).read()
    match = re.search(r"^\s*set\s+grade_periods\s+\{([^}]*)\}", text, re.M)
    if not match:
        raise ValueError("%s has no 'set grade_periods {...}'" % path)
    words = match.group(1).split()
    if not words or len(words) % 2:
        raise ValueError("%s: the grade table is not a list of grade and period pairs" % path)
    return {grade: float(period) for grade, period in zip(words[::2], words[1::2])}


def without_clock_period(design):
    """The design description with clk's period_ns and target_ns taken out."""
    design = json.loads(json.dumps(design))
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == CLOCK]
    if len(clocks) != 1:
        raise ValueError("the design description has %d entries for %s" % (len(clocks), CLOCK))
    for key in ("period_ns", "target_ns"):
        clocks[0].pop(key, None)
    return design


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------


def run_checks(configs, sdc):
    results = []

    def report(name, passed, detail):
        results.append(passed)
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))

    table = sdc_grade_periods(sdc)
    designs = {}
    for name, grade in configs:
        tables = read_toml(os.path.join("signoff", name + ".toml"))
        period, limits = limits_period(tables, name)

        # The grade's name and the locked period agree
        nominal = 1000.0 / float(grade)
        report("period/%s" % name, abs(nominal - period) <= PERIOD_ROUNDING_NS,
               "%s MHz is %.4f ns, %s gives %.2f ns" % (grade, nominal, limits, period))

        # Every mode selects the configuration's grade
        grades = mode_grades(tables)
        if not grades:
            report("grade/%s" % name, False, "no [[mode]] entry")
        for mode, value in grades.items():
            report("grade/%s/%s" % (name, mode), value == grade,
                   "%s = %s, the configuration's grade is %s" % (GRADE_VARIABLE, value, grade))

        # The constraints' table gives the locked period for that grade
        found = table.get(grade)
        report("sdc/%s" % name, found is not None and abs(found - period) < 1e-9,
               "%s gives %s ns for grade %s, the limits %.2f ns" % (
                   sdc, "no period" if found is None else "%.2f" % found, grade, period))

        # The design description targets the locked period, and the bench clocks clk at exactly it
        design_path = tables[0][1].get("design")
        if not design_path:
            report("design/%s" % name, False, "no design description")
            continue
        design = json.load(open(design_path))
        clock = [entry for entry in design.get("clocks", []) if entry.get("port") == CLOCK]
        bench, target = [clock[0].get(key) for key in ("period_ns", "target_ns")] if len(clock) == 1 else [None, None]
        passed = (target is not None and abs(target - period) < 1e-9 and bench is not None
                  and abs(bench - period) < 1e-9)
        report("design/%s" % name, passed, "%s gives %s period_ns %s and target_ns %s, the limits %.2f ns" % (
            design_path, CLOCK, bench, target, period))
        designs[design_path] = without_clock_period(design)

    # The design descriptions differ in clk's period alone
    paths = sorted(designs)
    for other in paths[1:]:
        same = designs[other] == designs[paths[0]]
        report("same_design/%s" % other, same, "%s %s %s but for the %s period" % (
            other, "equals" if same else "differs from", paths[0], CLOCK))
    if len(paths) < 2:
        report("same_design", False, "only %d design description is named" % len(paths))
    return results


def main():
    parser = argparse.ArgumentParser(description="Hold the sign-off configurations to their speed grades.")
    parser.add_argument("configs", nargs="+", metavar="NAME=GRADE",
                        help="a configuration signoff/NAME.toml and the grade that its modes must set")
    parser.add_argument("--sdc", default="constraints/fme.sdc")
    arguments = parser.parse_args()
    try:
        configs = [tuple(entry.split("=", 1)) for entry in arguments.configs]
        if any(len(entry) != 2 or not entry[1] for entry in configs):
            raise ValueError("a configuration is given as NAME=GRADE")
        results = run_checks(configs, arguments.sdc)
    except (OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError) as fault:
        print("FAIL inputs: %s: %s" % (type(fault).__name__, fault))
        return 1
    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
