#!/usr/bin/env python3
# Scan shift simulation

import argparse
import fnmatch
import json
import os
import random
import re
import subprocess
import sys

PLATFORM = "/opt/orfs/flow/platforms/ihp-sg13g2"
CELL_LIB = f"{PLATFORM}/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
HERE = os.path.dirname(os.path.abspath(__file__))
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Stop(Exception):
    pass


def fail(text):
    raise Stop(text)


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as text:
            tail = text.read().splitlines()[-15:]
        fail(f"{command[0]} exited with {result.returncode}, see {log}:\n  " + "\n  ".join(tail))


def read_text(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as text:
        return text.read()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def bit_names(name, module):
    if name not in module.widths:
        return [name]
    high, low = module.widths[name]
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def parse_expression(tokens, position, module):
    # Read a net, bit, part select, constant or concatenation, most significant bit first
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            more, position = parse_expression(tokens, position, module)
            bits += more
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        size, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        width = int(size) if size else 32
        return [f"1'b{(number >> i) & 1}" for i in range(width - 1, -1, -1)], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    return bit_names(name, module), position


def parse_netlist(path):
    # Split a structural netlist into modules, ports, instances and assigns
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    statement = []
    for token in tokens + [";"]:
        if token in (";", "endmodule") or (token == "module" and not statement):
            if token == "module":
                statement = ["module"]
                continue
            if statement:
                module = parse_statement(statement, module, modules, path)
            statement = []
            if token == "endmodule":
                module = None
            continue
        statement.append(token)
    return modules


def parse_statement(tokens, module, modules, path):
    keyword = tokens[0]
    if keyword == "module":
        module = Module(tokens[1])
        modules[module.name] = module
        return module
    if module is None:
        fail(f"{path}: statement outside a module: {' '.join(tokens[:6])}")
    if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
        position = 1
        width = None
        if tokens[position] == "[":
            width = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        for name in tokens[position:]:
            if name == ",":
                continue
            if width:
                module.widths[name] = width
            if keyword in ("input", "output", "inout"):
                module.ports[name] = keyword
        return module
    if keyword == "assign":
        left, position = parse_expression(tokens, 1, module)
        right, position = parse_expression(tokens, position + 1, module)
        module.assigns += list(zip(left, right))
        return module
    cell = keyword
    position = 1
    if tokens[position] == "#":
        depth = 0
        while True:
            depth += tokens[position] == "("
            depth -= tokens[position] == ")"
            position += 1
            if depth == 0 and tokens[position - 1] == ")":
                break
    name = tokens[position]
    pins = {}
    position += 2
    while position < len(tokens) and tokens[position] == ".":
        pin = tokens[position + 1]
        position += 3
        if tokens[position] == ")":
            bits = []
        else:
            bits, position = parse_expression(tokens, position, module)
        pins[pin] = bits
        position += 1
        if tokens[position] == ",":
            position += 1
    module.instances[name] = (cell, pins)
    return module


def read_cell_models(path):
    # Take each cell's pin directions and kind from the Liberty models
    cells = {}
    for body in read_text(path).split("endmodule"):
        match = re.search(r"module\s+(\S+?)\s*\(", body)
        if not match:
            continue
        ports = {}
        for direction, name in re.findall(r"^\s*(input|output)\s+(\S+);", body, flags=re.M):
            ports[name] = direction
        cells[match.group(1)] = {"ports": ports, "flop": "posedge" in body}
    return cells


class Level:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.parent = {}
        self.loads = {}
        self.drivers = {}
        self.flops = set()
        self.scan_flops = set()
        self.cells = cells
        self.blocks = blocks

        # Join the nets of every assign
        for left, right in module.assigns:
            self.join(left, right)

        # Sort every pin into loads and drivers
        for name, (cell, pins) in module.instances.items():
            ports = self.ports_of(cell)
            if cell in cells and cells[cell]["flop"]:
                self.flops.add(name)
                if "SCD" in ports:
                    self.scan_flops.add(name)
            for pin, bits in pins.items():
                pin_bits = [pin] if len(bits) == 1 and cell in cells else self.pin_bits(cell, pin, len(bits))
                for pin_bit, net in zip(pin_bits, bits):
                    direction = ports.get(pin_bit.split("[")[0], "input")
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(self.find(net), []).append((name, pin_bit))
        for port, direction in module.ports.items():
            for net in bit_names(port, module):
                table = self.drivers if direction == "input" else self.loads
                table.setdefault(self.find(net), []).append(("", net))

    def ports_of(self, cell):
        if cell in self.cells:
            return self.cells[cell]["ports"]
        if cell in self.blocks:
            return self.blocks[cell].module.ports
        return {}

    def pin_bits(self, cell, pin, count):
        if cell in self.blocks:
            return bit_names(pin, self.blocks[cell].module)
        return [pin] if count == 1 else [f"{pin}[{i}]" for i in range(count - 1, -1, -1)]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, first, second):
        first_root = self.find(first)
        second_root = self.find(second)
        if first_root != second_root:
            self.parent[first_root] = second_root

    def net(self, instance, pin):
        cell, pins = self.module.instances[instance]
        bits = pins.get(pin.split("[")[0], [])
        if "[" in pin:
            names = self.pin_bits(cell, pin.split("[")[0], len(bits))
            bits = [bits[names.index(pin)]] if pin in names else []
        return self.find(bits[0]) if bits else None

    def buffer_kind(self, instance):
        cell = self.module.instances[instance][0]
        if re.match(r"sg13g2_(buf|dlygate)", cell):
            return "buffer"
        if re.match(r"sg13g2_inv_", cell):
            return "inverter"
        return None

    def forward(self, net, inverted):
        # Follow a net through buffers and inverters to every load
        reached = []
        for instance, pin in self.loads.get(net, []):
            kind = self.buffer_kind(instance) if instance else None
            if kind:
                output = self.net(instance, "X" if kind == "buffer" else "Y")
                reached += self.forward(output, inverted ^ (kind == "inverter"))
            else:
                reached.append((instance, pin, inverted))
        return reached

    def backward(self, net):
        # Follow a net back through buffers to its driver
        for instance, pin in self.drivers.get(net, []):
            if instance and self.buffer_kind(instance):
                return self.backward(self.net(instance, "A"))
            return instance, pin
        return None, None


def trace_chain(level, chain, own, faults, where):
    # Walk one chain from its scan input to its scan output
    end = f"scan_out[{chain}]"
    net = level.find(f"scan_in[{chain}]")
    inverted = False
    length = 0
    blocks = []
    last = None
    seen = set()
    while True:
        steps = []
        for instance, pin, parity in level.forward(net, inverted):
            if instance == "" and pin == end:
                steps.append(("end", end, parity))
            elif instance in level.scan_flops and pin == "SCD":
                steps.append(("flop", instance, parity))
            elif instance and level.module.instances[instance][0] in level.blocks and pin.startswith("scan_in["):
                steps.append(("block", f"{instance}/{pin}", parity))
        if len(steps) != 1:
            after = f"after {last}" if last else "at its scan input"
            names = ", ".join(step[1] for step in steps)
            faults.append(f"{where} chain {chain} {'forks to ' + names if steps else 'breaks'} {after}")
            return None
        kind, item, inverted = steps[0]

        # Note the flop that leaves this level
        if kind != "flop" and last in level.flops:
            level.segment_ends.append((chain, last))
        if kind == "end":
            break
        if item in seen:
            faults.append(f"{where} chain {chain} loops at {item}")
            return None
        seen.add(item)
        if kind == "flop":
            own.append(item)
            length += 1
            last = item
            net = level.net(item, "Q")
            continue

        # Go through the block's own chain
        instance, pin = item.split("/")
        cell = level.module.instances[instance][0]
        block_chain = int(pin[len("scan_in["):-1])
        traced = level.blocks[cell].chains.get(block_chain)
        if traced is None:
            faults.append(f"{where} chain {chain} enters {instance} chain {block_chain}, which is broken")
            return None
        length += traced["length"]
        inverted ^= traced["inverted"]
        blocks.append((instance, block_chain))
        last = f"{instance}/scan_out[{block_chain}]"
        net = level.net(instance, f"scan_out[{block_chain}]")
    return {"length": length, "inverted": inverted, "own": own, "blocks": blocks}


def first_stages(level, sync_paths):
    # Find each synchronizer flop whose D comes from outside its synchronizer
    stages = set()
    for flop in level.flops:
        path = next((p for p in sync_paths if flop.lstrip("\\").startswith(p + ".")), None)
        if path is None:
            continue
        driver, pin = level.backward(level.net(flop, "D"))
        inside = driver and driver in level.flops and driver.lstrip("\\").startswith(path + ".")
        if not inside:
            stages.add(flop)
    return stages


def synchronizer_paths(level_name, macro_libs, out):
    # List the instance paths of every module named *sync* from the RTL
    design = f"designs/{level_name}.json"
    if not os.path.isfile(design):
        design = "design.json"
    with open(design) as text:
        files = json.load(text)["files"]
    work = os.path.join(out, "hierarchy.json")
    libraries = [CELL_LIB] + macro_libs
    script = (f"read_liberty -lib {' '.join(libraries)}; "
              f"read_slang --ignore-assertions --keep-hierarchy --top {level_name} {' '.join(files)}; "
              f"hierarchy -top {level_name}; delete */t:$*; write_json {work}")
    run(["yosys", "-q", "-p", script], os.path.join(out, "hierarchy.log"))
    with open(work) as text:
        modules = json.load(text)["modules"]
    paths = []
    for name in modules:
        base, _, path = name.partition("$")
        if fnmatch.fnmatch(base, "*sync*") and path.startswith(level_name + "."):
            paths.append(path[len(level_name) + 1:])
    return sorted(paths)


def check_level(name, netlist, cells, blocks, chains, sync_paths, faults):
    # Trace and judge every chain of one level
    modules = parse_netlist(netlist)
    if name not in modules:
        fail(f"{netlist} has no module {name}")
    level = Level(modules[name], cells, blocks)
    level.segment_ends = []
    level.chains = {}
    print(f"{name}: {len(level.module.instances)} instances, {len(level.flops)} flops, "
          f"{len(level.scan_flops)} scan flops ({netlist})")
    in_chains = set()
    entered = []
    for chain in range(chains):
        own = []
        traced = trace_chain(level, chain, own, faults, name)
        in_chains.update(own)
        if traced is None:
            continue
        level.chains[chain] = traced
        entered += traced["blocks"]
        through = "".join(f", through {i} chain {c}" for i, c in traced["blocks"])
        print(f"{name} chain {chain}: {traced['length']} flops ({len(traced['own'])} own{through})"
              f"{', inverted' if traced['inverted'] else ''}")

    # Put every flop in a chain
    outside = sorted(level.flops - in_chains)
    if outside:
        faults.append(f"{name}: {len(outside)} flops in no chain, first {', '.join(outside[:5])}")

    # Enter every block chain once
    for instance, (cell, _) in sorted(level.module.instances.items()):
        if cell in blocks:
            for block_chain in sorted(blocks[cell].chains):
                count = entered.count((instance, block_chain))
                if count != 1:
                    faults.append(f"{name}: {instance} chain {block_chain} is entered {count} times")

    # End no chain on a synchronizer's first stage
    stages = first_stages(level, sync_paths)
    print(f"{name}: {len(sync_paths)} synchronizers, {len(stages)} first stages")
    for chain, flop in level.segment_ends:
        if flop in stages:
            faults.append(f"{name} chain {chain} ends on the synchronizer first stage {flop}")
    return level


def write_models(cells_verilog, stubs_verilog, macro_libs, out):
    # Write the cell models and SRAM stubs from Liberty
    # Liberty gives no model of the clock gates, so the bench brings its own.
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {cells_verilog}"],
        os.path.join(out, "models.log"))
    run(["yosys", "-q", "-p", f"read_liberty -lib {' '.join(macro_libs)}; write_verilog -noattr -blackboxes {stubs_verilog}"],
        os.path.join(out, "stubs.log"))


def simulate(args, chains, netlists, cells_verilog, stubs_verilog):
    # Build the bench with the netlists in the simulator and shift
    chains_file = os.path.join(args.out, "chains.txt")
    with open(chains_file, "w") as text:
        for chain in range(len(chains)):
            text.write(f"{chains[chain]['length']} {int(chains[chain]['inverted'])}\n")
    build = os.path.join(args.out, "obj_dir")
    defines = [f"+define+CHAINS={len(chains)}", f"+define+DUT={args.level}"]
    if args.block:
        defines.append("+define+TOP_LEVEL")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
               "--x-assign", "unique", "-O1", "--build-jobs", str(args.threads), "-Mdir", build,
               "--top-module", "scan_shift_tb", *defines, f"{HERE}/scan_shift/clock_gates.v", cells_verilog,
               stubs_verilog, *netlists, f"{HERE}/scan_shift/scan_shift_tb.sv"]
    print(f"building the bench ({len(netlists)} netlists)")
    run(command, os.path.join(args.out, "build.log"))

    # Start every flop at random
    seed = random.randrange(1, 1 << 31)
    print(f"shifting with seed {seed}")
    log = os.path.join(args.out, "shift.log")
    run([f"{build}/Vscan_shift_tb", f"+chains={chains_file}", f"+verilator+seed+{seed}", "+verilator+rand+reset+2"], log)
    lines = read_text(log).splitlines()
    for line in lines:
        if line.startswith("chain ") or line.startswith("shifting"):
            print(f"  {line}")
    return "bench: PASS" in lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--netlist")
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block-chains", type=int, default=2)
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--out")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.netlist = args.netlist or f"build/{args.level}/3_place.v"
    args.out = args.out or f"build/checks/scan_shift/{args.level}"
    os.makedirs(args.out, exist_ok=True)
    faults = []
    passed = False
    try:
        # Write the models first, since they give each cell's pins
        cells_verilog = os.path.join(args.out, "cells.v")
        stubs_verilog = os.path.join(args.out, "macros.v")
        print("writing cell models and macro stubs from Liberty")
        write_models(cells_verilog, stubs_verilog, args.macro_libs, args.out)
        cells = read_cell_models(cells_verilog)
        cells.update(read_cell_models(f"{HERE}/scan_shift/clock_gates.v"))

        # Trace the blocks, then the level
        blocks = {}
        netlists = []
        for entry in args.block:
            block, _, netlist = entry.partition("=")
            print(f"tracing block {block}")
            blocks[block] = check_level(block, netlist, cells, {}, args.block_chains,
                                        synchronizer_paths(block, args.macro_libs, args.out), faults)
            netlists.append(netlist)
        print(f"tracing {args.level}")
        level = check_level(args.level, args.netlist, cells, blocks, args.chains,
                            synchronizer_paths(args.level, args.macro_libs, args.out), faults)
        netlists.append(args.netlist)

        # Shift only chains that traced whole
        if len(level.chains) != args.chains:
            fail("a chain is broken, so nothing is shifted")
        passed = simulate(args, level.chains, netlists, cells_verilog, stubs_verilog)
        if not passed:
            faults.append("a shifted pattern came out wrong")
    except Stop as stop:
        faults.append(str(stop))

    # Give the verdict
    for fault in faults:
        print(f"FAIL: {fault}")
    verdict = "PASS" if passed and not faults else "FAIL"
    print(f"scan shift {args.level}: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
