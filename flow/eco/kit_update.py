#!/usr/bin/env python3
"""Apply the late kit update to a copy of the installed kit.

The update, as the specification's "Late kit update" section gives it:
- it bans the four-input multiplexers, the delay gates, and the drive-1 AND-OR-invert cells of four
  or more inputs;
- it raises wire capacitance 8% on Metal1 to Metal5 and 5% on the top metals, for both extraction
  and placement estimates.

The installed kit is left as it is. OUT becomes a platform folder of the updated kit: every file of the
installed platform is linked there, except those that the update changes, which are written anew:
- lib/<kit name>.lib: the cell Liberty of each corner without the banned cells;
- lef/sg13g2_stdcell.lef: the cell abstracts without the banned cells;
- lef/sg13g2_tech.lef: the technology with the raised area and edge capacitance of each metal;
- setRC.tcl: the placement and global-route wire estimates with the raised capacitance;
- rcx_patterns.rules and IHP_rcx_patterns.rules: the extraction rules with every capacitance of each
  metal raised;
- banned_cells.txt: the banned cells, one a line, for the checks.

Usage: kit_update.py PLATFORM OUT
"""

import re
import sys
from pathlib import Path

# The banned cells: sg13g2 has one four-input multiplexer, three delay gates, and two drive-1
# AND-OR-invert cells of four or more inputs (a22oi: 4 inputs, a221oi: 5 inputs; a21oi has 3).
BANNED = [
    "sg13g2_mux4_1",
    "sg13g2_dlygate4sd1_1",
    "sg13g2_dlygate4sd2_1",
    "sg13g2_dlygate4sd3_1",
    "sg13g2_a22oi_1",
    "sg13g2_a221oi_1",
]

# Capacitance factor of each routing layer: 8% on Metal1 to Metal5, 5% on the top metals
FACTORS = {
    "Metal1": 1.08, "Metal2": 1.08, "Metal3": 1.08, "Metal4": 1.08, "Metal5": 1.08,
    "TopMetal1": 1.05, "TopMetal2": 1.05,
}

# The extraction rules number the routing layers from 1, bottom up
RULE_LAYERS = {1: "Metal1", 2: "Metal2", 3: "Metal3", 4: "Metal4", 5: "Metal5",
               6: "TopMetal1", 7: "TopMetal2"}

# Every cell Liberty of the kit, the three sign-off corners and the kit's other supplies
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C",
           "slow_1p35V_125C", "typ_1p50V_25C", "fast_1p65V_m40C"]


def fail(message):
    sys.exit(f"kit_update: {message}")


def scaled(text, factor):
    """Format a number scaled by a factor, in exponent form so that no digits are lost."""
    return f"{float(text) * factor:.6E}"


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at or after start."""
    depth = 0
    index = text.index("{", start)
    in_string = False
    while index < len(text):
        char = text[index]
        if in_string:
            if char == "\\":
                index += 1
            elif char == '"':
                in_string = False
        elif char == '"':
            in_string = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    fail("a Liberty group does not close")


def update_liberty(source, target):
    """Copy a Liberty file without the banned cells' groups."""
    text = source.read_text()
    removed = []
    for cell in BANNED:
        match = re.search(r'^[ \t]*cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{', text, re.M)
        if not match:
            fail(f"{source.name} has no cell {cell}")
        end = group_end(text, match.start())
        # Take the line break after the group too
        if text[end:end + 1] == "\n":
            end += 1
        text = text[:match.start()] + text[end:]
        removed.append(cell)
    for cell in BANNED:
        if re.search(r'cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)', text):
            fail(f"{cell} is still in {target.name}")
    target.write_text(text)
    return removed


def update_cell_lef(source, target):
    """Copy the cell abstracts without the banned cells' macros."""
    text = source.read_text()
    for cell in BANNED:
        pattern = re.compile(r"^MACRO\s+" + re.escape(cell) + r"\s*$.*?^END\s+" + re.escape(cell) + r"\s*$\n?",
                             re.M | re.S)
        text, count = pattern.subn("", text)
        if count != 1:
            fail(f"{source.name} holds {count} macros {cell}, not 1")
    target.write_text(text)


def update_tech_lef(source, target):
    """Raise the area and edge capacitance of each routing layer by its factor."""
    lines = source.read_text().split("\n")
    layer = None
    changed = {name: 0 for name in FACTORS}
    for number, line in enumerate(lines):
        start = re.match(r"^\s*LAYER\s+(\S+)", line)
        if start:
            layer = start.group(1)
            continue
        if re.match(r"^\s*END\s+" + re.escape(layer or "-") + r"\s*$", line):
            layer = None
            continue
        if layer not in FACTORS:
            continue
        match = re.match(r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$", line)
        if match:
            lines[number] = match.group(1) + scaled(match.group(2), FACTORS[layer]) + match.group(3)
            changed[layer] += 1
    for name, count in changed.items():
        if count != 2:
            fail(f"{source.name}: layer {name} has {count} capacitance values, not 2")
    target.write_text("\n".join(lines))


def update_set_rc(source, target):
    """Raise the capacitance of each layer and of the average signal and clock wires by 8%."""
    lines = source.read_text().split("\n")
    changed = 0
    for number, line in enumerate(lines):
        layer = re.search(r"set_layer_rc\s+-layer\s+(\S+)", line)
        if layer:
            factor = FACTORS.get(layer.group(1))
            if factor is None:
                fail(f"{source.name} sets layer {layer.group(1)}, which the update does not name")
        elif re.match(r"^\s*set_wire_rc\s", line):
            # The average wires are estimated over Metal2 to Metal5
            factor = FACTORS["Metal2"]
        else:
            continue
        match = re.search(r"(-capacitance\s+)(\S+)", line)
        if not match:
            continue
        lines[number] = line[:match.start(2)] + scaled(match.group(2), factor) + line[match.end(2):]
        changed += 1
    if changed != 7:
        fail(f"{source.name}: {changed} capacitance values changed, not 7")
    lines.insert(0, "# Wire estimates of the updated kit: capacitance raised 8% on Metal1 to Metal5")
    target.write_text("\n".join(lines))


def update_rules(source, target):
    """Raise every capacitance in the extraction rules by its layer's factor.

    Each DIST line of an OVER, UNDER, DIAGUNDER or OVERUNDER table reads: distance, coupling
    capacitance, fringe capacitance, resistance. The RESOVER tables hold resistance alone.
    """
    lines = source.read_text().split("\n")
    factor = None
    in_table = False
    changed = 0
    for number, line in enumerate(lines):
        header = re.match(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b", line)
        if header:
            layer = RULE_LAYERS.get(int(header.group(1)))
            if layer is None:
                fail(f"{source.name} has a table for metal {header.group(1)}")
            factor = None if header.group(2) == "RESOVER" else FACTORS[layer]
            continue
        if line.startswith("DIST count"):
            in_table = True
            continue
        if line.startswith("END DIST"):
            in_table = False
            continue
        if in_table and factor is not None:
            fields = line.split()
            if len(fields) != 4:
                fail(f"{source.name} line {number + 1} has {len(fields)} fields, not 4")
            fields[1] = scaled(fields[1], factor)
            fields[2] = scaled(fields[2], factor)
            lines[number] = " ".join(fields)
            changed += 1
    if changed == 0:
        fail(f"{source.name}: no capacitance found")
    target.write_text("\n".join(lines))
    return changed


# The files that the update writes anew, relative to the platform folder
CHANGED = [f"lib/sg13g2_stdcell_{corner}.lib" for corner in CORNERS] + [
    "lef/sg13g2_stdcell.lef", "lef/sg13g2_tech.lef", "setRC.tcl", "rcx_patterns.rules",
    "IHP_rcx_patterns.rules"]


def link_platform(platform, out):
    """Link every file of the installed platform into OUT, but for the files that the update changes."""
    if out.exists():
        for path in sorted(out.rglob("*"), reverse=True):
            if path.is_symlink() or path.is_file():
                path.unlink()
            else:
                path.rmdir()
    for path in sorted(platform.rglob("*")):
        relative = path.relative_to(platform)
        target = out / relative
        if path.is_dir() and not path.is_symlink():
            target.mkdir(parents=True, exist_ok=True)
        elif str(relative) not in CHANGED:
            target.parent.mkdir(parents=True, exist_ok=True)
            target.symlink_to(path)


def main():
    if len(sys.argv) != 3:
        fail("usage: kit_update.py PLATFORM OUT")
    platform = Path(sys.argv[1]).resolve()
    out = Path(sys.argv[2])
    link_platform(platform, out)
    for corner in CORNERS:
        name = f"sg13g2_stdcell_{corner}.lib"
        update_liberty(platform / "lib" / name, out / "lib" / name)
    update_cell_lef(platform / "lef" / "sg13g2_stdcell.lef", out / "lef" / "sg13g2_stdcell.lef")
    update_tech_lef(platform / "lef" / "sg13g2_tech.lef", out / "lef" / "sg13g2_tech.lef")
    update_set_rc(platform / "setRC.tcl", out / "setRC.tcl")
    tables = update_rules(platform / "rcx_patterns.rules", out / "rcx_patterns.rules")
    update_rules(platform / "IHP_rcx_patterns.rules", out / "IHP_rcx_patterns.rules")
    (out / "banned_cells.txt").write_text("\n".join(BANNED) + "\n")
    print(f"kit update: {len(BANNED)} cells banned in {len(CORNERS)} Liberty files and the cell LEF, "
          f"{tables} extraction lines and 14 technology values raised, in {out}")


if __name__ == "__main__":
    main()
