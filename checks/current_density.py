# Supply current density check

import csv
import os
import re
import sys

import odb

level = os.environ["LEVEL"]
platform = os.environ["PLATFORM"]
def_file = os.environ["CURRENT_DEF"]
current_files = os.environ["CURRENT_CSVS"].split()
tech_lef = f"{platform}/lef/sg13g2_tech.lef"
title = f"current density {level}"


# Stop on anything that cannot be read
def stop(text):
    print(f"FAIL  {text}")
    print(f"{title}: FAIL")
    sys.exit(1)


for path in [*current_files, def_file, tech_lef]:
    if not os.path.isfile(path):
        if path.endswith(".current.csv"):
            stop(f"{path} does not exist yet; a whole sign-off run of {level} writes it")
        stop(f"cannot read {path}")

# Read the DC limits from the technology LEF
# Routing layers give milliamperes per micron of width, cut layers milliamperes per cut.
limits = {}
layer = None
with open(tech_lef) as text:
    for line in text:
        if match := re.match(r"\s*LAYER\s+(\S+)", line):
            layer = match.group(1)
        elif match := re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)", line):
            limits[layer] = float(match.group(1))
print("limits: " + ", ".join(f"{name} {value:g}" for name, value in limits.items()))

# Read the layout
database = odb.dbDatabase.create()
odb.read_lef(database, tech_lef)
odb.read_lef(database, f"{platform}/lef/sg13g2_stdcell.lef")
for lef in os.environ.get("MACRO_LEFS", "").split():
    odb.read_lef(database, lef)
chip = odb.read_def(database.getTech(), def_file)
if chip is None:
    stop(f"cannot read {def_file}")
block = chip.getBlock()
tech = database.getTech()
scale = block.getDbUnitsPerMicron()
print(f"read {def_file}")

# Take the solver's node merging distance of each routing layer
# The solver merges the nodes of a shape that lie closer than ten routing pitches, at most 10 um, so the
# end of a via's row can sit on a neighbouring node up to half of that away from the via.
reach = {}
for each in tech.getLayers():
    if each.getRoutingLevel() > 0:
        reach[each.getName()] = min(10 * scale, 10 * max(1, each.getPitch())) // 2


def cut_between(lower, upper):
    low = tech.findLayer(lower)
    high = tech.findLayer(upper)
    if low.getRoutingLevel() > high.getRoutingLevel():
        low, high = high, low
    cut = low.getUpperLayer()
    return (cut.getName(), low.getName(), high.getName()) if cut and cut.getUpperLayer() == high else (None, None, None)


def add_pin_shapes(wires, term, transform):
    # Place a master pin's boxes in the layout
    for pin in term.getMPins():
        for box in pin.getGeometry():
            if box.getTechLayer() is None or box.getTechLayer().getType() != "ROUTING":
                continue
            low = odb.Point(box.xMin(), box.yMin())
            high = odb.Point(box.xMax(), box.yMax())
            transform.apply(low)
            transform.apply(high)
            wires.setdefault(box.getTechLayer().getName(), []).append(
                (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y())))


def shapes_of(net):
    # Collect the net's wires and vias
    wires = {}
    vias = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                cuts = [cut for cut in via.getBoxes() if cut.getTechLayer().getType() == "CUT"]
                vias.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), cuts[0].getTechLayer().getName(), len(cuts), x, y))

                # Count the via's metal as wire too, since the solver puts nodes on its landing pads
                for part in via.getBoxes():
                    if part.getTechLayer().getType() != "CUT":
                        wires.setdefault(part.getTechLayer().getName(), []).append(
                            (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()))
            else:
                wires.setdefault(box.getTechLayer().getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Count every cell's and macro's supply pins as wire, since the solver joins them to the grid
    # A cell's pin is its own rail and the fingers below it, which carry the cell's current.
    for term in net.getITerms():
        inst = term.getInst()
        if inst.isPlaced():
            add_pin_shapes(wires, term.getMTerm(), inst.getTransform())

    # Count the level's own supply pins as wire, since the solver turns them into wires
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None:
                    wires.setdefault(box.getTechLayer().getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return wires, vias


def index(boxes, size):
    # Bin boxes on a coarse grid for lookup
    bins = {}
    for box in boxes:
        for i in range(box[0] // size, box[2] // size + 1):
            for j in range(box[1] // size, box[3] // size + 1):
                bins.setdefault((i, j), []).append(box)
    return bins


def holds(box, x, y, margin=0):
    # Tell whether a box, grown by a margin, holds a point
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def width_along(box, x0, y0, x1, y1):
    # Take the box's width across the segment, as the solver does
    if x0 == x1 and y0 == y1:
        return min(box[2] - box[0], box[3] - box[1])
    if abs(x1 - x0) > abs(y1 - y0):
        return box[3] - box[1]
    return box[2] - box[0]


worst = {}
over = []
unmatched = []
via_kinds = ["via whose row ends on neighbouring nodes", "via holding one end of its row, the other on a neighbouring node",
             "via holding both ends of its row"]
kinds = dict.fromkeys(["segment on one wire or pin", "segment across touching wires or pins", *reversed(via_kinds)], 0)
rows = 0
size = 20 * scale
for path in current_files:
    net_name = os.path.basename(path).split(".")[0]
    net = block.findNet(net_name)
    if net is None:
        stop(f"{def_file} has no net {net_name}")
    wires, vias = shapes_of(net)
    wire_bins = {name: index(boxes, size) for name, boxes in wires.items()}
    via_bins = index(vias, size)
    print(f"{net_name}: {sum(len(boxes) for boxes in wires.values())} wires and pins, {len(vias)} vias ({path})")

    # Find the wire or via of each row
    judged = []
    rows_on_via = {}
    with open(path) as text:
        for row in csv.reader(text):
            if not row or row[0].startswith("Node"):
                continue
            rows += 1
            first_layer, second_layer = row[0], row[3]
            x0, y0, x1, y1 = (round(float(value) * scale) for value in (row[1], row[2], row[4], row[5]))
            amperes = abs(float(row[6]))
            where = f"{net_name} at ({row[1]}, {row[2]})"
            if first_layer == second_layer:
                layer = first_layer
                bins = wire_bins.get(layer, {})
                near = bins.get((x0 // size, y0 // size), [])
                widths = [width_along(box, x0, y0, x1, y1) for box in near if holds(box, x0, y0) and holds(box, x1, y1)]
                kind = "segment on one wire or pin"
                if not widths:
                    # Join two touching boxes, as the solver merges them into one shape, and take the narrower
                    starts = [box for box in near if holds(box, x0, y0)]
                    ends = [box for box in bins.get((x1 // size, y1 // size), []) if holds(box, x1, y1)]
                    touching = [(start, end) for start in starts for end in ends
                                if start[0] <= end[2] and end[0] <= start[2] and start[1] <= end[3] and end[1] <= start[3]]
                    widths = [min(max(width_along(box, x0, y0, x1, y1) for box in starts),
                                  max(width_along(box, x0, y0, x1, y1) for box in ends))] if touching else []
                    kind = "segment across touching wires or pins"
                if not widths:
                    unmatched.append(f"{net_name} {layer} segment from ({row[1]}, {row[2]}) to ({row[4]}, {row[5]})")
                    continue
                kinds[kind] += 1
                judged.append((layer, 1000 * amperes / (max(widths) / scale), "mA/um", where))
            else:
                layer, lower, upper = cut_between(first_layer, second_layer)
                if layer is None:
                    unmatched.append(f"{net_name} via from {first_layer} to {second_layer}, not adjacent, at ({row[1]}, {row[2]})")
                    continue
                if first_layer != lower:
                    x0, y0, x1, y1 = x1, y1, x0, y0
                near = [via for i in (-1, 0, 1) for j in (-1, 0, 1)
                        for via in via_bins.get((x1 // size + i, y1 // size + j), []) if via[4] == layer]

                # Take the via that holds the most ends, then the nearest, with both ends within merging distance
                found = sorted(((holds(via, x0, y0) + holds(via, x1, y1),
                                 abs(via[6] - x0) + abs(via[7] - y0) + abs(via[6] - x1) + abs(via[7] - y1), via)
                                for via in near if holds(via, x0, y0, reach[lower]) and holds(via, x1, y1, reach[upper])),
                               key=lambda found: (-found[0], found[1]))
                if not found:
                    unmatched.append(f"{net_name} {layer} via from ({row[1]}, {row[2]}) to ({row[4]}, {row[5]})")
                    continue
                ends, _, via = found[0]
                kind = via_kinds[ends]
                kinds[kind] += 1
                rows_on_via.setdefault(via, []).append(len(judged))
                judged.append((layer, amperes, via, where))

    # Share a via's cuts among its rows, since the solver gives a large via one row per cut
    for via, members in rows_on_via.items():
        for member in members:
            layer, amperes, _, where = judged[member]
            judged[member] = (layer, 1000 * amperes * len(members) / via[5], "mA per cut", where)

    # Judge each segment and via against its layer's limit
    for layer, used, unit, where in judged:
        if layer not in limits:
            stop(f"the technology LEF gives no limit for {layer}")
        if used >= worst.get(layer, (0, ""))[0]:
            worst[layer] = (used, where)
        if used > limits[layer]:
            over.append(f"{layer} {where}: {used:.3f} {unit}, limit {limits[layer]:g}")

# Report the worst use of each layer
for kind, count in kinds.items():
    print(f"{count} rows judged as {kind}")
for layer, (used, where) in sorted(worst.items()):
    print(f"{layer}: worst {used:.4f} of {limits[layer]:g} ({100 * used / limits[layer]:.1f}%), {where}")
for text in over[:10]:
    print(f"FAIL  over limit: {text}")
for text in unmatched[:10]:
    print(f"FAIL  not found in the layout: {text}")
print(f"{rows} segments and vias, {len(over)} over their limit, {len(unmatched)} not found in {def_file}")
passed = rows > 0 and not over and not unmatched
print(f"{title}: {'PASS' if passed else 'FAIL'}")
sys.exit(0 if passed else 1)
