# ============================================================================
# check_keep_out.py : no M1 to M5 shape in the top's keep-out
# ============================================================================

import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="final GDS of match_engine")
parser.add_argument("--top", default="match_engine")
parser.add_argument("--size", type=float, default=30.0, help="keep-out side in um")
args = parser.parse_args()


def fail(message):
    print(f"FAIL  keep-out       {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layout and keep-out box
# ----------------------------------------------------------------------------

layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"no cell {args.top} in {args.gds}")

# The die is the DIEAREA shape that the merge writes, else the cell's extent
die_layer = layout.find_layer(235, 0)
die = kdb.Box()
if die_layer is not None:
    for shape in top.shapes(die_layer).each():
        die += shape.bbox()
if die.empty():
    die = top.bbox()
if die.empty():
    fail(f"{args.top} is empty")

half = int(round(args.size / 2 / layout.dbu))
centre_x = die.left + die.width() // 3
centre_y = die.bottom + die.height() // 2
keep_out = kdb.Box(centre_x - half, centre_y - half, centre_x + half, centre_y + half)
# Shapes that only abut the edge do not count
inner = keep_out.enlarged(-1, -1)

# ----------------------------------------------------------------------------
# Shapes on M1 to M5 and the vias between them
# ----------------------------------------------------------------------------

layers = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0),
          "V3": (35, 0), "M4": (40, 0), "V4": (45, 0), "M5": (50, 0)}
found = {}
for name, (number, datatype) in layers.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    count = 0
    shapes = top.begin_shapes_rec_touching(index, inner)
    while not shapes.at_end():
        box = shapes.shape().bbox().transformed(shapes.trans())
        if box.overlaps(inner):
            count += 1
        shapes.next()
    if count:
        found[name] = count

area = f"{keep_out.width() * layout.dbu:.1f} um square at " \
       f"({centre_x * layout.dbu:.3f}, {centre_y * layout.dbu:.3f}) um"
if found:
    detail = ", ".join(f"{count} on {name}" for name, count in found.items())
    fail(f"{args.top}: {detail} inside the {area}")
print(f"PASS  keep-out       {args.top}: no M1 to M5 shape inside the {area}")
