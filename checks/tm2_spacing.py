# TopMetal2 wide-line spacing check

import argparse
import os
import sys
import xml.etree.ElementTree

import klayout.db as db

WIDE = 5.0
SPACE = 5.0
RUN = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, if the file holds several")
parser.add_argument("--title", default="TopMetal2 spacing")
args = parser.parse_args()


# Stop on anything that cannot be read
def stop(text):
    print(f"FAIL  {text}")
    print(f"{args.title}: FAIL")
    sys.exit(1)


# Find TopMetal2 in the kit's layer properties
properties = f"{os.environ.get('PDK_ROOT', '')}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
if not os.path.isfile(properties):
    stop(f"cannot read {properties}")
sources = {entry.findtext("name"): entry.findtext("source")
           for entry in xml.etree.ElementTree.parse(properties).getroot().iter("properties")}
if "TopMetal2.drawing" not in sources:
    stop(f"{properties} has no TopMetal2.drawing")
layer_number, datatype = (int(part) for part in sources["TopMetal2.drawing"].split("@")[0].split("/"))
print(f"TopMetal2 is layer {layer_number}/{datatype} ({properties})")

# Read the layout
if not os.path.isfile(args.gds):
    stop(f"cannot read {args.gds}")
layout = db.Layout()
layout.read(args.gds)
tops = [cell for cell in layout.top_cells() if args.top in (None, cell.name)]
if len(tops) != 1:
    stop(f"{args.gds} has {len(tops)} top cells named {args.top or 'anything'}; give one with --top")
top = tops[0]
metal = db.Region(top.begin_shapes_rec(layout.layer(layer_number, datatype)))
metal.merge()
if metal.is_empty():
    stop(f"{args.gds} has no TopMetal2 in {top.name}")
dbu = layout.dbu

# Keep the parts of lines wider than 5 um
# Shrinking by half the width and growing back removes every part that is 5 um wide or less.
half = round(WIDE / 2 / dbu)
wide = metal.sized(-half).sized(half)
print(f"{top.name}: {metal.count()} TopMetal2 shapes, {wide.count()} of them wider than {WIDE:g} um ({args.gds})")

# Measure the space beside wide lines where the run is over 50 um
# Shielding is off, because a wide line's own edge, which lies in both inputs, would otherwise hide its
# wide neighbour. Each place between two wide lines is then found from both sides, once each.
pairs = metal.separation_check(wide, round(SPACE / dbu), False, db.Metrics.Euclidian, None,
                               round(RUN / dbu) + 1, None, False)
places = {}
for pair in pairs.each():
    box = pair.bbox()
    places[(box.left, box.bottom, box.right, box.top)] = pair.distance()
for (left, bottom, right, top_edge), distance in sorted(places.items())[:10]:
    print(f"FAIL  {distance * dbu:.3f} um apart over {max(right - left, top_edge - bottom) * dbu:.1f} um "
          f"at ({(left + right) / 2 * dbu:.2f}, {(bottom + top_edge) / 2 * dbu:.2f})")
print(f"{len(places)} places closer than {SPACE:g} um to a line wider than {WIDE:g} um over more than {RUN:g} um")
print(f"{args.title}: {'PASS' if not places else 'FAIL'}")
sys.exit(1 if places else 0)
