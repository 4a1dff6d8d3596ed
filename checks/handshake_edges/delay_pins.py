#!/usr/bin/env python3
"""Copy an SDF file with a delay added to the wires that end at chosen pins or start at chosen drivers."""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?")


def add_delay(triple, extra):
    """Add extra to every value of an SDF triple such as (0.1::0.2), leaving empty fields empty."""
    values = triple[1:-1].split(":")
    values = [f"{float(value) + extra:.4f}" if NUMBER.fullmatch(value) else value for value in values]
    return "(" + ":".join(values) + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", action="append", default=[],
                        help="load pin of an INTERCONNECT row, as the SDF writes it")
    parser.add_argument("--from", dest="driver", action="append", default=[],
                        help="driver pin of INTERCONNECT rows, as the SDF writes it; every row from it changes")
    parser.add_argument("--add", type=float, required=True, help="delay to add, in the SDF's time unit")
    args = parser.parse_args()
    if not args.pin and not args.driver:
        parser.error("give at least one --pin or --from")

    # Change the INTERCONNECT rows whose load is one of the pins, or whose driver is one of the drivers
    changed = {pin: 0 for pin in args.pin + args.driver}
    out = []
    with open(args.source) as handle:
        for line in handle:
            fields = line.split()
            key = None
            if len(fields) >= 3 and fields[0] == "(INTERCONNECT":
                key = fields[2] if fields[2] in args.pin else fields[1] if fields[1] in args.driver else None
            if key is not None:
                changed[key] += 1
                head = line[:line.index(fields[2]) + len(fields[2])]
                tail = line[len(head):]
                line = head + re.sub(r"\([^()]*\)", lambda match: add_delay(match.group(0), args.add), tail)
            out.append(line)

    # Refuse to write a copy that misses a pin
    missing = [pin for pin, count in changed.items() if count == 0]
    if missing:
        print(f"delay_pins: no INTERCONNECT row ends at or starts from {', '.join(missing)}")
        return 1
    with open(args.target, "w") as handle:
        handle.writelines(out)
    for pin, count in changed.items():
        print(f"delay_pins: {args.add:+.3f} on {count} row(s) at {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
