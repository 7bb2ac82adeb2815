import time

import pya

# Run as: klayout -b -r scripts/eco_fill.py -rd release_unfilled=... -rd release_filled=...
#   -rd eco_unfilled=... -rd new_shapes=... -rd filled=...
# The change keeps release 1.0's own fill shape for shape and only drops the boxes that a new wire
# needs room from, so that no mask outside the change moves.
START = time.time()
FILLER = 22
FILL_LAYERS = [1, 5, 8, 10, 30, 50]  # Activ, GatPoly, Metal1 to Metal4
METAL_NUMBERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30}
SPACE = 1.0  # um, the widest keep-out of the fill step


def report(message):
    print(f"eco_fill: {time.time() - START:5.0f} s  {message}", flush=True)


def top_boxes(layout, number):
    index = layout.find_layer(number, FILLER)
    if index is None:
        return []
    return [shape.box for shape in layout.top_cell().shapes(index).each() if shape.is_box()]


release_unfilled_path, release_filled_path = release_unfilled, release_filled
release_unfilled = pya.Layout()
release_unfilled.read(release_unfilled_path)
release_filled = pya.Layout()
release_filled.read(release_filled_path)
layout = pya.Layout()
layout.read(eco_unfilled)
top = layout.top_cell()
report(f"read {release_unfilled_path}, {release_filled_path} and {eco_unfilled}")

new_wires = {}
for line in open(new_shapes):
    words = line.split()
    if len(words) != 5:
        raise SystemExit(f"FAIL eco_fill: unread line in {new_shapes}: {line.strip()}")
    if words[0] in METAL_NUMBERS:
        box = pya.Box(*(int(value) for value in words[1:]))
        new_wires.setdefault(METAL_NUMBERS[words[0]], pya.Region()).insert(box)
if layout.dbu != 0.001:
    raise SystemExit(f"FAIL eco_fill: database unit {layout.dbu}, the new wires are in nm")

for number in FILL_LAYERS:
    before = set((box.left, box.bottom, box.right, box.top) for box in top_boxes(release_unfilled, number))
    added = [box for box in top_boxes(release_filled, number) if (box.left, box.bottom, box.right, box.top) not in before]
    boxes = pya.Region()
    for box in added:
        boxes.insert(box)
    boxes.merged_semantics = False
    dropped = 0
    if number in new_wires:
        near = boxes.interacting(new_wires[number].sized(int(round(SPACE / layout.dbu))))
        dropped = near.count()
        boxes = boxes.not_interacting(new_wires[number].sized(int(round(SPACE / layout.dbu))))
    top.shapes(layout.layer(number, FILLER)).insert(boxes)
    report(f"layer {number}/{FILLER}: {len(added)} fill boxes of release 1.0, {dropped} dropped beside new wires")

layout.write(filled)
report(f"wrote {filled}")
