#!/usr/bin/env python3
"""Register banks of one level: flops, load enable, load share and register power."""

import argparse
import collections
import json
import re
import sys


def base_name(name):
    # Strip the suffix, bit ranges and indices from a register's name
    name = re.sub(r"_bank$", "", name)
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"_reg\b", "", name)
    return re.sub(r"\[[\d:]+\]", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True, help="registers.json of the probe run")
    parser.add_argument("--activity", required=True, help="banks_TEST.tsv of the probe run")
    parser.add_argument("--power", required=True, help="power/instances.tsv of the level's sign-off run")
    parser.add_argument("--scope", default="", help="instance of the level in the probed design, e.g. u_slice0")
    parser.add_argument("--exclude", default="", help="instances left out, as a regular expression")
    parser.add_argument("--out", required=True)
    parser.add_argument("--note", default="", help="a line on the runs that gave the inputs")
    args = parser.parse_args()
    prefix = args.scope + "." if args.scope else ""

    # Read the activity of each register
    cycles = None
    activity = {}
    for line in open(args.activity):
        match = re.match(r"# cycles (\d+)", line)
        if match:
            cycles = int(match.group(1))
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or fields[0] == "register":
            continue
        activity.setdefault(fields[0], []).append((int(fields[1]), int(fields[3]), int(fields[4])))
    if not cycles or not activity:
        sys.exit(f"bank-table: FAIL, no cycle count or no register in {args.activity}")

    # Group the registers by clock and load enable
    design = json.load(open(args.registers))["modules"]["soapberry_acq"]
    net_name = {}
    for name, net in design["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in net_name or not net["hide_name"]):
                if bit not in net_name or net_name[bit][1]:
                    net_name[bit] = (name, net["hide_name"])
    banks = collections.OrderedDict()
    for cell_name, cell in design["cells"].items():
        if cell["type"] not in ("$dff", "$dffe", "$adff", "$adffe"):
            continue
        register = cell_name
        if not register.startswith(prefix) or (args.exclude and re.match(args.exclude, register)):
            continue
        connections = cell["connections"]
        enable = connections.get("EN", ["1"])[0]
        clock = connections["CLK"][0]
        unit = cell_name[len(prefix):].split(".")[0] if "." in cell_name[len(prefix):] else "(level)"
        key = (net_name.get(clock, ("?", 1))[0], enable, unit if enable == "1" else "")
        bank = banks.setdefault(key, {"registers": collections.OrderedDict(), "flops": 0, "edges": 0, "loads": 0})
        width = int(cell["parameters"]["WIDTH"], 2)
        probe_name = re.sub(r"\[\d+:\d+\]_bank$", "", cell_name)
        probe_name = re.sub(r"_bank$", "", probe_name)
        counts = [entry for entry in activity.get(probe_name, []) if entry[0] >= 1]
        if not counts:
            sys.exit(f"bank-table: FAIL, register {cell_name} has no activity line")
        edges = max(entry[1] for entry in counts)
        loads = max(entry[2] for entry in counts)
        register_name = base_name(cell_name)[len(prefix):]
        bank["registers"][register_name] = bank["registers"].get(register_name, 0) + width
        bank["flops"] += width
        bank["edges"] = max(bank["edges"], edges)
        bank["loads"] = max(bank["loads"], loads)

    # Add the register power of each bank from the sign-off run
    flop_power = collections.defaultdict(float)
    flop_count = collections.Counter()
    for line in open(args.power):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6 or fields[0] == "instance":
            continue
        if not re.match(r"sg13g2_s?df", fields[1]):
            continue
        flop_power[base_name(fields[0])] += float(fields[5])
        flop_count[base_name(fields[0])] += 1
    if not flop_count:
        sys.exit(f"bank-table: FAIL, no flip-flop in {args.power}")
    claimed = set()
    # A register split over banks shares its power by flops
    # Write the table, largest banks first
    rows = []
    for (clock, enable, _), bank in banks.items():
        registers = list(bank["registers"])
        power = 0.0
        counted = 0
        for register, width in bank["registers"].items():
            if register in flop_count:
                share = min(width, flop_count[register])
                power += flop_power[register] * share / flop_count[register]
                counted += share
                claimed.add(register)
        unit = registers[0].split(".")[0] if "." in registers[0] else "(level)"
        enable_name = "every cycle" if enable == "1" else (net_name.get(enable, ("?", 1))[0]
                                                            if not net_name.get(enable, ("?", 1))[1] else "logic")
        rows.append((unit, clock[len(prefix):] if clock.startswith(prefix) else clock, bank["flops"], counted,
                     enable_name[len(prefix):] if enable_name.startswith(prefix) else enable_name,
                     100.0 * bank["loads"] / cycles, 100.0 * bank["edges"] / cycles, power * 1e3,
                     " ".join(sorted(registers))))
    rows.sort(key=lambda row: (-row[7], row[0]))
    missing = set(flop_count) - claimed
    with open(args.out, "w") as handle:
        handle.write("# Generated by checks/clock_gates/bank_table.py (make bank-activity); do not edit\n")
        if args.note:
            handle.write(f"# {args.note}\n")
        handle.write(f"# {cycles} core clock cycles; load and clock shares are of those cycles\n")
        handle.write("unit\tclock\tflops\tflops_in_power\tenable\tload_pct\tclock_pct\tpower_mw\tregisters\n")
        for row in rows:
            handle.write("%s\t%s\t%d\t%d\t%s\t%.3f\t%.1f\t%.3f\t%s\n" % row)
    total = sum(row[7] for row in rows)
    print(f"bank-table: {len(rows)} banks, {sum(row[2] for row in rows)} flops, {total:.2f} mW of registers, "
          f"{len(missing)} registers of the power run unmatched", flush=True)
    for register in sorted(missing):
        print(f"bank-table: unmatched {register} ({flop_count[register]} flops)")
    print(f"bank-table: table {args.out}")


if __name__ == "__main__":
    main()
