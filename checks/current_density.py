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


def cut_between(lower, upper):
    low = tech.findLayer(lower)
    high = tech.findLayer(upper)
    if low.getRoutingLevel() > high.getRoutingLevel():
        low, high = high, low
    cut = low.getUpperLayer()
    return cut.getName() if cut and cut.getUpperLayer() == high else None


def shapes_of(net):
    # Collect the net's wires, vias and macro supply pins
    wires = {}
    vias = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                cuts = [cut for cut in via.getBoxes() if cut.getTechLayer().getType() == "CUT"]
                vias.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), cuts[0].getTechLayer().getName(), len(cuts)))

                # Count the via's metal as wire too, since the solver puts nodes on its landing pads
                for part in via.getBoxes():
                    if part.getTechLayer().getType() != "CUT":
                        wires.setdefault(part.getTechLayer().getName(), []).append(
                            (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()))
            else:
                wires.setdefault(box.getTechLayer().getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for term in net.getITerms():
        inst = term.getInst()
        if not inst.getMaster().isBlock():
            continue
        transform = inst.getTransform()
        for pin in term.getMTerm().getMPins():
            for box in pin.getGeometry():
                low = odb.Point(box.xMin(), box.yMin())
                high = odb.Point(box.xMax(), box.yMax())
                transform.apply(low)
                transform.apply(high)
                wires.setdefault(box.getTechLayer().getName(), []).append(
                    (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y())))
    return wires, vias


def index(boxes, size):
    # Bin boxes on a coarse grid for lookup
    bins = {}
    for box in boxes:
        for i in range(box[0] // size, box[2] // size + 1):
            for j in range(box[1] // size, box[3] // size + 1):
                bins.setdefault((i, j), []).append(box)
    return bins


worst = {}
over = []
unmatched = []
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

    # Judge each segment and via against its layer's limit
    with open(path) as text:
        for row in csv.reader(text):
            if not row or row[0].startswith("Node"):
                continue
            rows += 1
            first_layer, second_layer = row[0], row[3]
            x0, y0, x1, y1 = (round(float(value) * scale) for value in (row[1], row[2], row[4], row[5]))
            amperes = abs(float(row[6]))
            key = (x0 // size, y0 // size)
            if first_layer == second_layer:
                layer = first_layer
                widths = [box[3] - box[1] if x0 != x1 else box[2] - box[0] if y0 != y1 else min(box[2] - box[0], box[3] - box[1])
                          for box in wire_bins.get(layer, {}).get(key, [])
                          if box[0] <= min(x0, x1) and max(x0, x1) <= box[2] and box[1] <= min(y0, y1) and max(y0, y1) <= box[3]]
                if not widths:
                    unmatched.append(f"{net_name} {layer} segment at ({row[1]}, {row[2]})")
                    continue
                used = 1000 * amperes / (max(widths) / scale)
                unit = "mA/um"
            else:
                layer = cut_between(first_layer, second_layer)
                cuts = sum(via[5] for via in via_bins.get(key, [])
                           if via[4] == layer and via[0] <= x0 <= via[2] and via[1] <= y0 <= via[3])
                if not cuts:
                    unmatched.append(f"{net_name} {layer} via at ({row[1]}, {row[2]})")
                    continue
                used = 1000 * amperes / cuts
                unit = "mA per cut"
            if layer not in limits:
                stop(f"the technology LEF gives no limit for {layer}")
            if used >= worst.get(layer, (0, ""))[0]:
                worst[layer] = (used, f"{net_name} at ({row[1]}, {row[2]})")
            if used > limits[layer]:
                over.append(f"{net_name} {layer} at ({row[1]}, {row[2]}): {used:.3f} {unit}, limit {limits[layer]:g}")

# Report the worst use of each layer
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
