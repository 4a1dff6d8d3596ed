#!/usr/bin/env python3
"""Compare the flow's endpoint slacks with sign-off's, or with those of a later stage, endpoint by endpoint.

Reads the flow's endpoint table (flow/correlate/endpoints.tcl) and either the timing facts of a sign-off
run (timing/MODE/CORNER/sta.tsv, the sign-off command's own output) or, with --stage, the endpoint table
of the final layout. For each mode, corner, side and class of endpoint it prints how many endpoints pair
up, the worst slack on each side, and how the first reading differs from the second (first minus second:
above zero, the first reads too high). The last column, near, is the largest difference over the
endpoints that the first reading puts under 0.25 ns of hold slack or 1.5 ns of setup slack, which are
the endpoints that a repair with the margins of the design plan can reach.

usage: compare.py FLOW_TSV SIGNOFF_DIR
       compare.py --stage STAGE_TSV FINAL_TSV
"""
import argparse
import sys
from collections import defaultdict
from pathlib import Path

SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = {"max": ("setup", "output setup", "recovery"), "min": ("hold", "output hold", "removal")}
NEAR = {"max": 1.5, "min": 0.25}


def classify(endpoint, startpoint, check=""):
    """Class of an endpoint by what it is and where its worst path starts."""
    if check in ("recovery", "removal") or endpoint.endswith("/RESET_B"):
        return "reset"
    if "/" not in endpoint:
        return "output port"
    if "/" not in startpoint:
        return "input port"
    if endpoint.startswith("u_slice") or startpoint.startswith("u_slice"):
        return "cross-level"
    if "u_sram/" in endpoint:
        return "SRAM input"
    if "u_sram/" in startpoint:
        return "SRAM output"
    if endpoint.endswith("/SCD"):
        return "scan input"
    return "register"


def read_flow(path):
    """Endpoint table: (mode, corner, side) -> endpoint -> (slack, startpoint, check)."""
    table = defaultdict(dict)
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: unparsed line")
            scene, side, slack, endpoint, startpoint = fields
            if side not in CHECKS:
                sys.exit(f"{path}:{number}: unknown side {side}")
            mode, corner = ("shift", scene[6:]) if scene.startswith("shift_") else ("func", scene)
            table[(mode, corner, side)][endpoint] = (float(slack), startpoint, "")
    if not table:
        sys.exit(f"{path}: no endpoints")
    return table


def read_signoff(directory, mode, corner, side):
    path = Path(directory) / "timing" / mode / SIGNOFF_CORNERS[corner] / "sta.tsv"
    if not path.exists():
        sys.exit(f"{path}: missing")
    ends = {}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 7:
                sys.exit(f"{path}: unparsed slack line: {line.strip()}")
            check, slack, endpoint, startpoint = fields[2], float(fields[4]), fields[5], fields[6]
            if check not in CHECKS[side]:
                sys.exit(f"{path}: unknown check {check}")
            if endpoint not in ends or slack < ends[endpoint][0]:
                ends[endpoint] = (slack, startpoint, check)
    if not ends:
        sys.exit(f"{path}: no {side} slacks")
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="store_true", help="compare with the final layout's table")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first = read_flow(args.first)
    final = read_flow(args.second) if args.stage else None
    print(f"{'mode':5} {'corner':6} {'side':4} {'class':12} {'paired':>6} {'1st only':>8} {'2nd only':>8}"
          f" {'1st worst':>9} {'2nd worst':>9} {'mean diff':>9} {'min diff':>8} {'max diff':>8} {'near':>7}")
    for key in sorted(first):
        mode, corner, side = key
        if final is not None:
            if key not in final:
                sys.exit(f"{args.second}: no {mode} {corner} {side} endpoints")
            second = final[key]
        else:
            second = read_signoff(args.second, mode, corner, side)
        ours = first[key]
        classes = defaultdict(lambda: {"diffs": [], "near": [], "first": [], "second": [], "first_only": 0,
                                       "second_only": 0})
        for endpoint, (slack, startpoint, _) in ours.items():
            check = second[endpoint][2] if endpoint in second else ""
            entry = classes[classify(endpoint, startpoint, check)]
            entry["first"].append(slack)
            if endpoint in second:
                entry["diffs"].append(slack - second[endpoint][0])
                if slack < NEAR[side]:
                    entry["near"].append(slack - second[endpoint][0])
            else:
                entry["first_only"] += 1
        for endpoint, (slack, startpoint, check) in second.items():
            entry = classes[classify(endpoint, startpoint, check)]
            entry["second"].append(slack)
            if endpoint not in ours:
                entry["second_only"] += 1
        for name in sorted(classes):
            entry = classes[name]
            diffs = entry["diffs"]
            worst_first = f"{min(entry['first']):9.3f}" if entry["first"] else f"{'-':>9}"
            worst_second = f"{min(entry['second']):9.3f}" if entry["second"] else f"{'-':>9}"
            if diffs:
                stats = f"{sum(diffs) / len(diffs):9.3f} {min(diffs):8.3f} {max(diffs):8.3f}"
            else:
                stats = f"{'-':>9} {'-':>8} {'-':>8}"
            near = f"{max(entry['near']):7.3f}" if entry["near"] else f"{'-':>7}"
            print(f"{mode:5} {corner:6} {side:4} {name:12} {len(diffs):6d} {entry['first_only']:8d}"
                  f" {entry['second_only']:8d} {worst_first} {worst_second} {stats} {near}")


if __name__ == "__main__":
    main()
