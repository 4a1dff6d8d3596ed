#!/usr/bin/env python3
"""Judge the timing-check violations of a timed simulation."""

import argparse
import collections
import fnmatch
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="tab-separated violation list with a header row")
    parser.add_argument("--scope", default="", help="instance prefix to take off the names")
    parser.add_argument("--allow", action="append", default=[],
                        help="glob of instances whose violations lie outside the window under test")
    parser.add_argument("--allow-list", help="file of instance names, one a line, allowed as by --allow")
    parser.add_argument("--protect", action="append", default=[],
                        help="glob of instances on the path under test, never allowed")
    parser.add_argument("--checks", default="$setup,$hold,$setuphold",
                        help="kinds of check that may be allowed; every other kind fails anywhere")
    parser.add_argument("--spans", help="file of spans to leave out, a begin and an end in ns a line")
    parser.add_argument("--unit-ps", type=float, default=1.0, help="picoseconds in a unit of the time column")
    parser.add_argument("--title", default="timing checks")
    args = parser.parse_args()

    # Read the list, failing where it is missing or has no header
    try:
        with open(args.report) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"{args.title}: FAIL, cannot read {args.report}: {error}")
        return 1
    if not lines:
        print(f"{args.title}: FAIL, {args.report} is empty, not even a header row")
        return 1
    header = lines[0].split("\t")
    if "instance" not in header or "check" not in header:
        print(f"{args.title}: FAIL, {args.report} has no instance and check columns")
        return 1
    instance_column = header.index("instance")
    time_column = header.index("t") if "t" in header else 0
    spans = []
    if args.spans:
        try:
            with open(args.spans) as handle:
                spans = [tuple(float(value) for value in line.split()) for line in handle if line.strip()]
        except (OSError, ValueError) as error:
            print(f"{args.title}: FAIL, cannot read {args.spans}: {error}")
            return 1
        if not spans:
            print(f"{args.title}: FAIL, {args.spans} lists no span")
            return 1
    allowed_checks = set(args.checks.split(","))
    listed = set()
    if args.allow_list:
        try:
            with open(args.allow_list) as handle:
                listed = {name.strip() for name in handle if name.strip()}
        except OSError as error:
            print(f"{args.title}: FAIL, cannot read {args.allow_list}: {error}")
            return 1
    check_column = header.index("check")

    # Count the violations by instance and check, allowed or not
    allowed = collections.Counter()
    in_spans = collections.Counter()
    faults = collections.Counter()
    first_fault = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split("\t")
        instance = fields[instance_column]
        if args.scope and instance.startswith(args.scope):
            instance = instance[len(args.scope):]
        key = (instance, fields[check_column])
        instant = float(fields[time_column]) * args.unit_ps / 1000.0
        if any(begin <= instant < end for begin, end in spans):
            in_spans[fields[check_column]] += 1
            continue
        matched = instance in listed or any(fnmatch.fnmatchcase(instance, pattern) for pattern in args.allow)
        if any(fnmatch.fnmatchcase(instance, pattern) for pattern in args.protect):
            matched = False
        if matched and fields[check_column] in allowed_checks:
            allowed[key] += 1
        else:
            faults[key] += 1
            first_fault.setdefault(key, line)

    # Report every instance
    for check, count in sorted(in_spans.items()):
        print(f"  while a reset takes hold: {count} {check}")
    for (instance, check), count in sorted(allowed.items()):
        print(f"  allowed: {count} {check} on {instance}")
    for (instance, check), count in sorted(faults.items()):
        print(f"  FAULT:   {count} {check} on {instance}, first: {first_fault[(instance, check)]}")
    total_allowed = sum(allowed.values()) + sum(in_spans.values())
    total_faults = sum(faults.values())
    if total_faults:
        print(f"{args.title}: FAIL, {total_faults} violations in the window under test, "
              f"{total_allowed} outside it")
        return 1
    print(f"{args.title}: PASS, no violation in the window under test, {total_allowed} outside it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
