import sys

import pya

# Run as: klayout -b -r scripts/fill_shapes.py -rd gds=FILLED.gds -rd out=BOXES.txt
# Writes the metal fill of the filled GDS as "LAYER x1 y1 x2 y2" in database units, one box a line.
# The flow's own fill sits in the top cell; the router's density fill sits below it and is already
# in the routed database, so it is only counted ("child LAYER N"), for the timing script to hold
# against the database.

METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1",
          134: "TopMetal2"}
FILLER = 22


def fail(message):
    print(f"FAIL fill_shapes: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(gds)
if abs(layout.dbu - 0.001) > 1e-9:
    fail(f"database unit {layout.dbu} um, the routed database counts in 0.001 um")
top = layout.top_cell()

counts = {}
with open(out, "w") as stream:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != FILLER or info.layer not in METALS:
            continue
        name = METALS[info.layer]
        own = 0
        for shape in top.shapes(index).each():
            polygon = shape.polygon
            if polygon is None or not polygon.is_box():
                fail(f"{name} fill shape {shape} is not a box")
            box = polygon.bbox()
            stream.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            own += 1
        below = 0
        iterator = top.begin_shapes_rec(index)
        iterator.max_depth = 99
        while not iterator.at_end():
            below += 1
            iterator.next()
        below -= own
        stream.write(f"child {name} {below}\n")
        counts[name] = (own, below)

for name, (own, below) in counts.items():
    print(f"fill_shapes: {name} own {own} density {below}")
print(f"fill_shapes: wrote {out}")
