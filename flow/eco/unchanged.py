#!/usr/bin/env python3
# Unchanged-layout check of an ECO

import argparse
import re
import subprocess
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        sys.exit(f"eco-unchanged: FAIL, no COMPONENTS section in {path}")
    cells = {}
    for entry in text[start.end():end.start()].split(";"):
        match = COMPONENT.match(entry + ";")
        if not match:
            if entry.strip():
                sys.exit(f"eco-unchanged: FAIL, unread component line in {path}: {entry.strip()[:80]}")
            continue
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        cells[name] = (master, place.groups() if place else None)
    return text, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--frozen-gds", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--xor", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Compare the cells of both layouts
    print(f"eco-unchanged: comparing {args.eco_def} with {args.frozen_def}", flush=True)
    frozen_text, frozen = components(args.frozen_def)
    eco_text, eco = components(args.eco_def)
    added = sorted(set(eco) - set(frozen))
    removed = sorted(set(frozen) - set(eco))
    common = set(frozen) & set(eco)
    resized = sorted(name for name in common if frozen[name][0] != eco[name][0])
    moved = sorted(name for name in common if frozen[name][1] != eco[name][1])
    same_bytes = frozen_text == eco_text

    # Compare the streams layer by layer
    print(f"eco-unchanged: XOR of {args.eco_gds} with {args.frozen_gds}", flush=True)
    run = subprocess.run(["klayout", "-b", "-r", args.xor, "-rd", f"a={args.frozen_gds}", "-rd", f"b={args.eco_gds}"],
                         capture_output=True, text=True)
    total = re.search(r"^XOR polygons total (\d+)$", run.stdout, re.M)
    xor_polygons = int(total.group(1)) if run.returncode == 0 and total else None

    # Write the report
    lines = [
        f"frozen DEF             {args.frozen_def}",
        f"ECO DEF                {args.eco_def}",
        f"components             {len(frozen)} frozen, {len(eco)} ECO",
        f"cells added            {len(added)}",
        f"cells removed          {len(removed)}",
        f"cells resized          {len(resized)}",
        f"cells moved            {len(moved)}",
        f"DEF bytes              {'equal' if same_bytes else 'differ'}",
        f"GDS XOR polygons       {xor_polygons if xor_polygons is not None else 'not read (klayout exit %d)' % run.returncode}",
    ]
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:20]:
            before = frozen.get(name, ("-", None))[0]
            after = eco.get(name, ("-", None))[0]
            lines.append(f"  {label} {name} {before} -> {after}")
    unchanged = not (added or removed or resized or moved) and same_bytes and xor_polygons == 0
    lines.append(f"eco-unchanged: {'PASS' if unchanged else 'FAIL'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if unchanged else 1


if __name__ == "__main__":
    sys.exit(main())
