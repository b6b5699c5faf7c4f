#!/usr/bin/env python3
# ==============================================================================
# signoff_agreement.py
# Routed slacks of the flow beside the sign-off's
# ==============================================================================

import argparse
import json
import os
import re
import sys

from port_slacks import GROUPS as PORT_GROUPS

TOLERANCE_NS = 0.020

# Flow corner, its side, the sign-off's corner and the check
CORNERS = {
    "slow": ("max", "slow_1p08V_125C", "setup"),
    "fast": ("min", "fast_1p32V_m40C", "hold"),
}

# Path classes by end and start, the first match wins. An empty pattern
# matches anything.
CLASSES = [
    ("u_align.align_pixels from u_win_rd", r"^u_align\.align_pixels\[", r"^u_win_rd\."),
    ("SATD row_pairs from search_row", r"^u_satd\d+\.row_pairs\[", r"^u_satd\d+\.search_row\["),
    ("SATD row_pairs from u_cand.predicted_register", r"^u_satd\d+\.row_pairs\[", r"^u_cand\.predicted_register\["),
    ("SATD row_pairs from u_cur_wr.cur_row_a/b", r"^u_satd\d+\.row_pairs\[", r"^u_cur_wr\.cur_row_[ab]\["),
    ("SATD row_pairs from u_cand.search_register", r"^u_satd\d+\.row_pairs\[", r"^u_cand\.search_register\["),
    ("SATD block_sum from accumulator", r"^u_satd\d+\.block_sum\[", r"^u_satd\d+\.accumulator\["),
    ("u_cand.search_register from search_enable", r"^u_cand\.search_register\[", r"^u_cand\.search_enable"),
    ("u_cand rows from u_interp.sample_tag", r"^u_cand\.(search|predicted)_register\[", r"^u_interp\.sample_tag"),
    ("u_pred.left_top from u_mode.md_mode", r"^u_pred\.left_top\[", r"^u_mode\.md_mode"),
    ("Interpolator line_0 from horizontal_enable", r"^u_interp\.g_column\[\d+\]\.line_0\[", r"^u_interp\.horizontal_enable"),
    ("u_mode, u_seq from u_ring.mask", r"^u_(mode|seq)\.", r"^u_ring\.mask"),
    ("SRAM read captures", r"", r"/[AB]_DOUT\["),
    ("Clock gate enables", r"/GATE$", r""),
    ("Reset pins (recovery, removal)", r"/RESET_B$", r""),
]


class Unreadable(Exception):
    pass


def sram_input_group(endpoint):
    """Pin group of an SRAM input, as the margins report groups them, or None."""
    match = re.search(r"\.u_macro/([AB])_(\w+?)(\[\d+\])?$", endpoint)
    if not match:
        return None
    port, function = match.group(1), match.group(2)
    if function in ("MEN", "WEN", "REN"):
        function = "MEN/WEN/REN"
    elif function.startswith("BIST_") or function == "DLY":
        function = "BIST/DLY"
    return "SRAM inputs %s_%s" % (port, function)


def path_class(endpoint, startpoint):
    group = sram_input_group(endpoint)
    if group:
        return group
    for name, side, pattern in PORT_GROUPS:
        port = startpoint if side == "start" else endpoint
        if "/" not in port and re.match(pattern, port):
            return name[0].upper() + name[1:]
    for name, end_pattern, start_pattern in CLASSES:
        if re.search(end_pattern, endpoint) and re.search(start_pattern, startpoint):
            return name
    return "Other endpoints"


def parse_slack(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable("%s: slack '%s' is no number" % (where, text))


def flow_table(paths):
    """Endpoint slacks of the flow's routed timing by side, the clk period and the reference registers."""
    slacks = {}
    references = {}
    period = None
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as fault:
            raise Unreadable("flow table: %s" % fault)
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            where = "%s:%d" % (path, number)
            if line.startswith("#"):
                continue
            if fields[0] == "period" and len(fields) == 3 and fields[1] == "clk":
                value = parse_slack(fields[2], where)
                if period is not None and abs(value - period) > 1e-4:
                    raise Unreadable("%s: clk period %.4f ns, another table has %.4f ns" % (where, value, period))
                period = value
            elif fields[0] == "reference" and len(fields) == 4 and fields[3] in CORNERS:
                references[(fields[1], fields[3])] = fields[2]
            elif fields[0] == "slack" and len(fields) == 6 and fields[1] in ("max", "min"):
                if CORNERS.get(fields[2], (None,))[0] != fields[1]:
                    raise Unreadable("%s: %s slack at the %s corner" % (where, fields[1], fields[2]))
                side = slacks.setdefault(fields[1], {"path": path})
                if side["path"] != path:
                    raise Unreadable("%s: %s slacks in %s too" % (where, fields[1], side["path"]))
                side[fields[4]] = (parse_slack(fields[3], where), fields[5])
            else:
                raise Unreadable("%s: cannot read '%s'" % (where, line))
    if period is None:
        raise Unreadable("flow tables: no clk period")
    for side in ("max", "min"):
        if side not in slacks or len(slacks[side]) == 1:
            raise Unreadable("flow tables: no %s slacks" % side)
        del slacks[side]["path"]
    return slacks, period, references


def signoff_table(path, side):
    """Endpoint slacks of one side, and the reference register of each clock, from the sign-off's table of one corner."""
    slacks = {}
    references = {}
    worst = None
    try:
        lines = open(path).read().splitlines()
    except OSError as fault:
        raise Unreadable("sign-off table: %s" % fault)
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = "%s:%d" % (path, number)
        if fields[0] == "nearest":
            if len(fields) != 2 or "," not in fields[1]:
                raise Unreadable("%s: cannot read '%s'" % (where, line))
            clock, register = fields[1].split(",", 1)
            references[clock] = register
        if fields[0] == "worst" and len(fields) == 3 and fields[1] == side:
            worst = parse_slack(fields[2], where)
        if fields[0] != "slack" or len(fields) < 2 or fields[1] != side:
            continue
        if len(fields) != 7:
            raise Unreadable("%s: short slack line '%s'" % (where, line))
        slack = parse_slack(fields[4], where)
        if fields[5] not in slacks or slack < slacks[fields[5]][0]:
            slacks[fields[5]] = (slack, fields[6])
    if not slacks:
        raise Unreadable("%s: no %s slack section" % (path, side))
    if worst is None:
        raise Unreadable("%s: no worst %s slack" % (path, side))
    if abs(min(slack for slack, _ in slacks.values()) - worst) > 1e-6:
        raise Unreadable("%s: the worst %s slack %.6f is not the least of its endpoints" % (path, side, worst))
    return slacks, references


def signoff_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
        return report["figures"]
    except (OSError, ValueError, KeyError, TypeError) as fault:
        raise Unreadable("sign-off report %s: %s" % (path, fault))


def pair_rows(flow, signoff):
    """Class worsts and the ten worst endpoints, each as a pair of slacks at one endpoint."""
    classes = {}
    for endpoint in set(signoff) | set(flow):
        startpoint = signoff[endpoint][1] if endpoint in signoff else flow[endpoint][1]
        classes.setdefault(path_class(endpoint, startpoint), []).append(endpoint)

    rows = []
    for name in sorted(classes, key=lambda name: min(signoff.get(e, flow.get(e))[0] for e in classes[name])):
        members = classes[name]
        by_signoff = min((e for e in members if e in signoff), key=lambda e: signoff[e][0], default=None)
        by_flow = min((e for e in members if e in flow), key=lambda e: flow[e][0], default=None)
        rows.append((name, len(members), by_signoff))
        if by_flow != by_signoff:
            rows.append(("  flow's worst", len(members), by_flow))

    ranked = sorted(signoff, key=lambda e: signoff[e][0])[:10]
    ranked += [e for e in sorted(flow, key=lambda e: flow[e][0])[:10] if e not in ranked]
    ranked.sort(key=lambda e: signoff.get(e, (float("inf"),))[0])
    return rows, ranked


def pair_text(label, endpoint, flow, signoff, failed, pessimistic):
    if endpoint not in signoff or endpoint not in flow:
        failed.append("%s: %s is timed on one side only" % (label, endpoint))
        ours = "%+.3f" % flow[endpoint][0] if endpoint in flow else "none"
        theirs = "%+.3f" % signoff[endpoint][0] if endpoint in signoff else "none"
        return [ours, theirs, "-", "FAIL", endpoint, ""]
    difference = flow[endpoint][0] - signoff[endpoint][0]
    flag = ""
    text = "%s: %s, flow %+.3f ns, sign-off %+.3f ns" % (label, endpoint, flow[endpoint][0], signoff[endpoint][0])
    if difference > TOLERANCE_NS:
        flag = "FAIL"
        failed.append("%s, the flow %.3f ns more optimistic" % (text, difference))
    elif difference < -TOLERANCE_NS:
        flag = "low"
        pessimistic.append("%s, the flow %.3f ns more pessimistic" % (text, -difference))
    start = "" if flow[endpoint][1] == signoff[endpoint][1] else "flow from %s" % flow[endpoint][1]
    return ["%+.3f" % flow[endpoint][0], "%+.3f" % signoff[endpoint][0], "%+.3f" % difference, flag, endpoint, start]


def table_lines(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(str(field).ljust(width) for field, width in zip(row, widths)).rstrip() for row in [header] + rows]


def main():
    parser = argparse.ArgumentParser(description="The flow's routed slacks beside the sign-off's, endpoint by endpoint.")
    parser.add_argument("--flow", required=True, nargs="+", help="the flow's endpoint tables of the routed layout, one a corner")
    parser.add_argument("--signoff", required=True, help="the sign-off's output folder of one configuration")
    parser.add_argument("--mode", default="func")
    arguments = parser.parse_args()

    out = []
    failed = []
    pessimistic = []
    compared = set()
    try:
        flow, flow_period, flow_references = flow_table(arguments.flow)
        figures = signoff_figures(arguments.signoff)
        if "period_clk_ns" not in figures:
            raise Unreadable("sign-off report: no period_clk_ns figure")
        if abs(figures["period_clk_ns"] - flow_period) > 1e-4:
            raise Unreadable("the flow timed clk at %.4f ns and the sign-off at %.4f ns" % (flow_period, figures["period_clk_ns"]))
        out.append("Routed slack of the flow and of the sign-off in %s, clk %.2f ns (ns)" % (arguments.mode, flow_period))
        out.append("flow: %s" % " ".join(arguments.flow))
        out.append("sign-off: %s" % arguments.signoff)
        reference_rows = []
        for scene, (side, corner, check) in CORNERS.items():
            path = os.path.join(arguments.signoff, "timing", arguments.mode, corner, "sta.tsv")
            signoff, signoff_references = signoff_table(path, side)
            figure = "%s_slack_%s_%s_ns" % (check, arguments.mode, corner)
            if figure not in figures:
                raise Unreadable("sign-off report: no %s figure" % figure)
            if abs(figures[figure] - min(slack for slack, _ in signoff.values())) > 1e-6:
                raise Unreadable("sign-off report: %s is %s, its endpoint table's least is not" % (figure, figures[figure]))
            for clock in sorted(set(signoff_references) | {clock for clock, at in flow_references if at == scene}):
                ours = flow_references.get((clock, scene), "none")
                theirs = signoff_references.get(clock, "none")
                reference_rows.append([clock, scene, ours, theirs, "same" if ours == theirs else "other"])
            ours = flow[side]
            rows, ranked = pair_rows(ours, signoff)
            if not rows or not ranked:
                raise Unreadable("no %s classes or endpoints to compare" % check)

            out += ["", "%s, %s corner, worst endpoint of each class" % (check.capitalize(), scene), ""]
            table = []
            for name, count, endpoint in rows:
                compared.add((check, endpoint))
                table.append([name, count] + pair_text("%s %s" % (check, name.strip()), endpoint, ours, signoff,
                                                       failed, pessimistic))
            out += table_lines(["class", "endpoints", "flow", "sign-off", "difference", "", "endpoint", "note"], table)

            out += ["", "%s, %s corner, ten worst endpoints of each side" % (check.capitalize(), scene), ""]
            table = []
            for rank, endpoint in enumerate(ranked, 1):
                compared.add((check, endpoint))
                table.append([rank, path_class(endpoint, signoff.get(endpoint, ours.get(endpoint))[1])]
                             + pair_text("%s rank %d" % (check, rank), endpoint, ours, signoff, failed, pessimistic))
            out += table_lines(["rank", "class", "flow", "sign-off", "difference", "", "endpoint", "note"], table)

            only_flow = sorted(set(ours) - set(signoff))
            only_signoff = sorted(set(signoff) - set(ours))
            out += ["", "%d endpoints timed by both, %d by the flow alone, %d by the sign-off alone"
                    % (len(set(ours) & set(signoff)), len(only_flow), len(only_signoff))]
            if only_flow or only_signoff:
                failed.append("%s: the endpoint sets differ, such as %s" % (check, (only_flow + only_signoff)[0]))

        out += ["", "Reference register of the port budgets", ""]
        out += table_lines(["clock", "corner", "flow", "sign-off", ""], reference_rows)
    except Unreadable as fault:
        print("\n".join(out))
        print("FAIL input: %s" % fault)
        print("agreement: FAIL")
        return 1

    out.append("")
    if pessimistic:
        out.append("%d compared %s more pessimistic than the sign-off by over %.0f ps, which is allowed:"
                   % (len(pessimistic), "endpoint reads" if len(pessimistic) == 1 else "endpoints read", TOLERANCE_NS * 1000))
        out += ["  " + line for line in pessimistic]
    out += ["FAIL " + line for line in failed]
    out.append("agreement: %d pairs compared, %d more optimistic than the sign-off by over %.0f ps, %d more pessimistic"
               % (len(compared), len([line for line in failed if "optimistic" in line]), TOLERANCE_NS * 1000,
                  len(pessimistic)))
    out.append("agreement: %s" % ("FAIL" if failed else "PASS"))
    print("\n".join(out))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
