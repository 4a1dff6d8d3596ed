#!/usr/bin/env python3
"""Compare two designs' register signatures from bank activity runs, bit by bit."""

import argparse
import collections
import re
import sys


def read(path):
    signatures = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 3:
            signatures[(fields[0], fields[1])] = fields[2]
    return signatures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="signatures.tsv of the reference design")
    parser.add_argument("design", help="signatures.tsv of the design under test")
    parser.add_argument("--limit", type=int, default=20, help="differing bits to print")
    parser.add_argument("--exclude", default="", help="registers left out, as a regular expression")
    args = parser.parse_args()
    reference = read(args.reference)
    design = read(args.design)
    if args.exclude:
        left_out = {key for key in set(reference) | set(design) if re.match(args.exclude, key[1])}
        reference = {key: value for key, value in reference.items() if key not in left_out}
        design = {key: value for key, value in design.items() if key not in left_out}
        print(f"gating-lockstep: {len({key[1] for key in left_out})} register bits left out ({args.exclude})")
    if not reference or not design:
        sys.exit("gating-lockstep: FAIL, a signature file is empty")

    # Compare the bits that both designs hold
    common = sorted(set(reference) & set(design))
    differ = [key for key in common if reference[key] != design[key]]
    only_reference = sorted(set(reference) - set(design))
    only_design = sorted(set(design) - set(reference))
    runs = sorted({key[0] for key in common})
    print(f"gating-lockstep: {len(common)} register bits compared over {len(runs)} runs ({', '.join(runs)})")
    for run, name in differ[:args.limit]:
        print(f"gating-lockstep: differs in run {run}: {name}")
    for label, keys in (("the reference", only_reference), ("the design", only_design)):
        counts = collections.Counter(key[0] for key in keys)
        if keys:
            names = sorted({key[1] for key in keys})
            print(f"gating-lockstep: {len(names)} bits only in {label}, such as {', '.join(names[:6])}")
    if differ or only_reference or only_design or not common:
        print(f"gating-lockstep: FAIL, {len(differ)} bits differ, {len(only_reference)} and {len(only_design)} unpaired")
        sys.exit(1)
    print("gating-lockstep: PASS, every register bit holds the same values in both designs")


if __name__ == "__main__":
    main()
