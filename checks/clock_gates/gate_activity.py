#!/usr/bin/env python3
"""Bank activity of the design on a bench run."""

import argparse
import collections
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAMS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
TB_FILES = ["tb/acq_tb_pkg.sv", "tb/soapberry_acq_tb.sv"]


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if status != 0:
        sys.exit(f"gate-activity: FAIL, {command[0]} exited with {status}, see {log}")


def bank_name(cell):
    # Name a register after the wire it drives, without the bit range or the suffix
    name = cell.split("/", 1)[-1]
    name = re.sub(r"_bank$", "", name)
    return re.sub(r"\[\d+:\d+\]$", "", name)


def bit_name(cell, bit):
    # Name one bit of a probed register after the wire that the register drives
    name = re.sub(r"_bank$", "", cell.split("/", 1)[-1])
    match = re.match(r"(.*)\[(\d+):(\d+)\]$", name)
    if match:
        return f"{match.group(1)}[{int(match.group(3)) + bit}]"
    return f"{name}[{bit}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tests", nargs="+", default=["+test=workload"])
    parser.add_argument("--threads", default="4")
    # A run set that is too small to raise every enable, such as one bench run, still writes its tables
    # and signatures; the gates are then listed but not judged, and the output says so.
    parser.add_argument("--gates-not-judged", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Map every register to a probe
    netlist = os.path.join(args.out, "probed.v")
    liberty = [os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
    liberty += [os.path.join("build", "kit", f"{sram}_typ_1p20V_25C.lib") for sram in SRAMS]
    script = os.path.join(args.out, "probe.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -lib {' '.join(liberty)}\n")
        handle.write(f"read_slang {' '.join(args.rtl)} --top soapberry_acq --ignore-assertions\n")
        handle.write("hierarchy -top soapberry_acq\n")
        handle.write("proc\nmemory -nomap\nmemory_map\nopt_expr\nopt_clean\nopt_dff\nopt_clean\n")
        handle.write("rename -wire -suffix _bank\n")
        handle.write(f"write_json {os.path.join(args.out, 'registers.json')}\n")
        handle.write(f"read_verilog -lib {os.path.join(HERE, 'bank_probe_stub.v')}\n")
        handle.write(f"techmap -map {os.path.join(HERE, 'probe_map.v')} t:$dff t:$dffe t:$adff t:$adffe\n")
        handle.write("select -assert-none t:$dff t:$dffe t:$adff t:$adffe t:$sdff t:$sdffe t:$aldff t:$dffsr t:$dlatch\n")
        handle.write("techmap t:$bwmux t:$bmux t:$demux\n")
        handle.write(f"write_verilog -noattr {netlist}\n")
    print(f"gate-activity: probing the registers of {len(args.rtl)} RTL files", flush=True)
    run(["yosys", "-q", "-l", os.path.join(args.out, "probe.log"), script], os.path.join(args.out, "yosys.out"))

    # Build the bench around the probed netlist
    sram_models = [os.path.join(KIT, "sg13g2_sram", "verilog", f"{sram}.v") for sram in SRAMS]
    sram_models.append(os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    obj = os.path.join(args.out, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "-j", args.threads, "--Mdir", obj,
               "--top-module", "gate_activity_tb", "-o", "bench", "-Itb", "rtl/acq_pkg.sv",
               os.path.join(HERE, "bank_probe.sv")] + sram_models + [netlist] + TB_FILES + \
              [os.path.join(HERE, "gate_activity_tb.sv")]
    print("gate-activity: building the bench", flush=True)
    run(command, os.path.join(args.out, "build.log"))

    # Run each test and collect the probes
    gates = collections.OrderedDict()
    signatures = []
    for test in args.tests:
        label = test.split()[0].lstrip("+").replace("test=", "")
        log = os.path.join(args.out, f"run_{label}.log")
        print(f"gate-activity: running {test}", flush=True)
        run([os.path.join(obj, "bench")] + test.split() + ["+period_ns=7.692"], log)
        lines = open(log).read().splitlines()
        if not any(line.strip() == "BENCH PASS" for line in lines) or any("BENCH FAIL" in line for line in lines):
            sys.exit(f"gate-activity: FAIL, the bench did not pass {test}, see {log}")
        cycles = None
        banks = collections.OrderedDict()
        for line in lines:
            match = re.match(r"cycles (\d+)$", line)
            if match:
                cycles = int(match.group(1))
                continue
            match = re.match(r"gate (\S+) (\d+) (\d+)$", line)
            if match:
                name = re.sub(r"^gate_activity_tb\.tb\.dut\.", "", match.group(1)).replace("\\", "")
                counts = gates.setdefault(name, {})
                counts[label] = (int(match.group(2)), int(match.group(3)))
                continue
            match = re.match(r"signature (\S+) (\d+) ([0-9a-f]+)$", line)
            if match:
                signatures.append(f"{label}\t{bit_name(match.group(1), int(match.group(2)))}\t{match.group(3)}")
                continue
            match = re.match(r"bank (\S+) (\d+) (\d) (\d+) (\d+)$", line)
            if not match:
                continue
            name = bank_name(match.group(1))
            width, has_enable, edges, loads = (int(value) for value in match.groups()[1:])
            entry = banks.setdefault((name, has_enable, edges, loads), [0])
            entry[0] += width
        if cycles is None or not banks:
            sys.exit(f"gate-activity: FAIL, {log} has no cycle count or no probe")
        table = os.path.join(args.out, f"banks_{label}.tsv")
        with open(table, "w") as handle:
            handle.write(f"# cycles {cycles}\n")
            handle.write("register\tflops\tenable\tclock_edges\tloads\n")
            for (name, has_enable, edges, loads), (width,) in banks.items():
                handle.write(f"{name}\t{width}\t{has_enable}\t{edges}\t{loads}\n")
        print(f"gate-activity: {label}: {cycles} cycles, {len(banks)} registers, table {table}", flush=True)
    # Keep each register's signature for a comparison between designs
    with open(os.path.join(args.out, "signatures.tsv"), "w") as handle:
        handle.write("\n".join(signatures) + "\n")

    # Show every gate's enable high and low over the runs
    failed = 0
    with open(os.path.join(args.out, "gates.tsv"), "w") as handle:
        handle.write("gate\t" + "\t".join(f"{label}_high\t{label}_low" for label in gates_labels(gates)) + "\n")
        for name, counts in gates.items():
            high = sum(value[0] for value in counts.values())
            low = sum(value[1] for value in counts.values())
            cells = "\t".join(f"{counts.get(label, (0, 0))[0]}\t{counts.get(label, (0, 0))[1]}" for label in gates_labels(gates))
            handle.write(f"{name}\t{cells}\n")
            if high == 0 or low == 0:
                verdict = "NOT JUDGED" if args.gates_not_judged else "FAIL"
                print(f"gate-activity: {verdict}, the enable of {name} was {'never high' if high == 0 else 'never low'}")
                failed += 1
    print(f"gate-activity: {len(gates)} clock gates, {len(gates) - failed} with the enable seen high and low, "
          f"table {os.path.join(args.out, 'gates.tsv')}")
    if not gates:
        sys.exit("gate-activity: FAIL, no clock gate found")
    if args.gates_not_judged:
        print("gate-activity: gates not judged (--gates-not-judged), the runs passed the bench")
        return
    if failed:
        sys.exit("gate-activity: FAIL")
    print("gate-activity: PASS")


def gates_labels(gates):
    labels = []
    for counts in gates.values():
        for label in counts:
            if label not in labels:
                labels.append(label)
    return labels


if __name__ == "__main__":
    main()
