import random
import time

import pya

START = time.time()
THREADS = int(threads)
FILL_CELLS = set(fill_cells.split())

# KIT LAYERS
ACTIV, ACTIV_MASK, GATPOLY, CONT = (1, 0), (1, 20), (5, 0), (6, 0)
NSD_BLOCK, PSD, TRANS, SALBLOCK = (7, 21), (14, 0), (26, 0), (28, 0)
NWELL, NBULAY, EDGESEAL, PWELL_BLOCK = (31, 0), (32, 0), (39, 0), (46, 21)
NO_METAL_FILLER, PR_BOUNDARY = (160, 0), (189, 4)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50}
PLAIN_LAYERS = [8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133]  # metals and vias
FILLER, NOFILL, PIN, SLIT = 22, 23, 2, 24

# FRONT-END FILL
# Each unit is a GatPoly:filler square over an Activ:filler square, so that both layers share the
# little room that the cells leave. The poly overhangs the Activ by 0.2 um on every side, so that
# no poly edge crosses the Activ (GFil.j wants 0.18), and the kit's LVS deck takes no transistor
# under GatPoly:filler.
POLY_OVERHANG = 0.2
UNITS = [4.8, 2.8, 1.8]  # poly squares: GFil.a at most 5.0, Activ at least 1.0 (AFil.a1)
POLY_SPACE = 0.8  # GFil.c; the Activ squares then stand 1.2 apart (AFil.b 0.42)
FRONT_KEEP_OUT = 1.1  # GFil.d, GFil.e, GFil.f; covers AFil.c, AFil.c1, AFil.d and AFil.e for the Activ
PWELL_BLOCK_SPACE = 1.5  # AFil.i
SEAL_SPACE = 4.9  # Seal.b

# METAL FILL
# Boxes of several sizes, largest first, so that the gaps between rails and wires get strips too.
METAL_BOXES = [(4.4, 4.4), (4.4, 2.0), (2.0, 4.4), (2.0, 2.0), (1.2, 1.2)]  # MFil.a2 5.0, MFil.a1 1.0
METAL_FILL_SPACE = 0.6  # MFil.b
# Metal1 to Metal3 start under a minimum, globally or in the west windows, so their boxes come
# closer to the wires than the flow's own fill distance of 1.0 um. Metal3 and Metal4 stop at a
# target on the free part of each tile, since they start near 42% and their maximum is 60%.
METAL_SPACE = {"Metal1": 0.6, "Metal2": 0.6, "Metal3": 0.6, "Metal4": 1.0}  # MFil.c at least 0.42
TRANS_SPACE = 1.0  # MFil.d
METAL_TARGET = {"Metal1": None, "Metal2": None, "Metal3": 0.45, "Metal4": 0.45}

# TILES
TILE = 100.0  # room and target tiles
BORDER = 3.0  # reach of the widest keep-out
GRID = 0.005


def report(message):
    print(f"fill_layers: {time.time() - START:5.0f} s  {message}", flush=True)


def units(value):
    return int(round(value / layout.dbu))


def square_um(area):
    return area * layout.dbu ** 2


class TileValues(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.values[ix, iy] = float(obj)


def legal_region(name, allowed, keep_outs, counted=()):
    """allowed less each (layers, distance) of keep_outs, and per tile the allowed area and the
    area of counted inside it. Only shapes near allowed are read, which skips the macros' insides."""
    near = allowed.sized(units(BORDER))
    processor = pya.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = layout.dbu
    processor.tile_size(TILE, TILE)
    processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    processor.tiles(tiles_x, tiles_y)
    processor.tile_border(BORDER, BORDER)
    processor.input("allowed", allowed)
    terms, counted_names = [], []
    for group, (specs, distance) in enumerate(keep_outs + [(counted, 0.0)]):
        names = []
        for spec in specs:
            index = layout.find_layer(*spec)
            if index is not None:
                names.append(f"layer{group}x{len(names)}")
                processor.input(names[-1], pya.RecursiveShapeIterator(layout, top, index, near, False))
        if names and group < len(keep_outs):
            terms.append(f"({' + '.join(names)}).sized({units(distance) + units(GRID)})")
        elif names:
            counted_names = names
    legal, room, used = pya.Region(), TileValues(), TileValues()
    processor.output("legal", legal)
    processor.output("room", room)
    processor.output("used", used)
    processor.queue(f"var free = allowed & _tile; _output(legal, free - {' - '.join(terms)}); "
                    f"_output(room, free.area * _dbu * _dbu)")
    if counted_names:
        processor.queue(f"_output(used, (({' + '.join(counted_names)}) & allowed & _tile).area * _dbu * _dbu)")
    processor.execute(f"{name} room")
    # Keep-outs are one grid step wider than the rules, so that snapping loses nothing.
    return legal.merged().snapped(units(GRID), units(GRID)).merged(), room.values, used.values


def place(legal, width, height, space):
    """Boxes of width x height inside legal, on a lattice that starts at each polygon's corner."""
    scratch = pya.Layout()
    scratch.dbu = layout.dbu
    holder = scratch.create_cell("holder")
    pattern = scratch.create_cell("pattern")
    box = pya.Box(0, 0, units(width), units(height))
    holder.fill_region(legal, pattern.cell_index(), box, pya.Vector(units(width + space), 0),
                       pya.Vector(0, units(height + space)), None, None, pya.Vector(0, 0), None)
    boxes = pya.Region()
    for instance in holder.each_inst():
        for transformation in instance.cell_inst.each_trans():
            boxes.insert(box.transformed(transformation))
    return boxes


def fill_passes(legal, sizes, space):
    placed = pya.Region()
    for width, height in sizes:
        boxes = place(legal, width, height, space)
        placed += boxes
        legal -= boxes.sized(units(space))
    # Boxes of separate polygons can meet where two keep-outs touch at a corner. Every coordinate is
    # on the grid, so boxes grown by just under half the space overlap exactly when too close.
    placed.merged_semantics = False
    crowded = placed.sized(units(space) // 2 - 1).merged().interacting(placed, 2)
    return placed.not_interacting(crowded)


def thin_to_target(name, candidates, room, used, target):
    """Keeps candidates, in a repeatable random order within each tile, until the free part of the
    tile holds target of metal."""
    per_tile = {}
    for candidate in candidates.each():
        center = candidate.bbox().center()
        key = ((center.x - die.left) // units(TILE), (center.y - die.bottom) // units(TILE))
        per_tile.setdefault(key, []).append(candidate)
    kept = pya.Region()
    for key, members in sorted(per_tile.items()):
        left = target * room.get(key, 0.0) - used.get(key, 0.0)
        random.Random(f"{name} {key}").shuffle(members)
        for member in members:
            area = square_um(member.area())
            if area <= left:
                kept.insert(member)
                left -= area
    return kept


# READ
layout = pya.Layout()
layout.read(unfilled)
top = layout.top_cell()
die = top.bbox()
tiles_x = -(-die.width() // units(TILE))
tiles_y = -(-die.height() // units(TILE))
report(f"read {unfilled}, top cell {top.name}")

# CELL OUTLINES
# Via cells and cells that hold only fill keep nothing out, and the seal ring counts by its inner
# edge. A cell as tall as the fill cells is a row cell.
edgeseal = layout.find_layer(*EDGESEAL)
boundary = layout.find_layer(*PR_BOUNDARY)
plain = {index for index in layout.layer_indexes()
         if layout.get_info(index).layer in PLAIN_LAYERS or layout.get_info(index).datatype in (PIN, FILLER)}
row_height = max(layout.cell(name).bbox(boundary).height() for name in FILL_CELLS if layout.has_cell(name))
fill_outlines, row_outlines, other_outlines = pya.Region(), pya.Region(), pya.Region()
kinds = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.cell_index() not in kinds:
        drawn = {index for index in layout.layer_indexes() if not cell.bbox(index).empty()}
        if edgeseal in drawn or drawn <= plain:
            kinds[cell.cell_index()] = None
        elif cell.name in FILL_CELLS:
            kinds[cell.cell_index()] = fill_outlines
        elif cell.bbox(boundary).height() == row_height:
            kinds[cell.cell_index()] = row_outlines
        else:
            kinds[cell.cell_index()] = other_outlines
    outlines = kinds[cell.cell_index()]
    if outlines is not None:
        for transformation in instance.cell_inst.each_cplx_trans():
            outlines.insert(cell.bbox().transformed(transformation))
for region in (fill_outlines, row_outlines, other_outlines):
    region.merge()
inside = pya.Region(top.begin_shapes_rec(edgeseal)).merged().holes()
report("cell outlines")

# ACTIV AND GATPOLY
front_allowed = inside.sized(-units(SEAL_SPACE)) - fill_outlines - row_outlines - other_outlines
front_layers = [ACTIV, ACTIV_MASK, GATPOLY, CONT, PSD, NSD_BLOCK, SALBLOCK, NWELL, NBULAY, TRANS,
                (1, FILLER), (5, FILLER)]
front_legal, _, _ = legal_region("Activ and GatPoly", front_allowed,
                                 [(front_layers, FRONT_KEEP_OUT), ([PWELL_BLOCK], PWELL_BLOCK_SPACE),
                                  ([(1, NOFILL), (5, NOFILL)], 0.0)])
polys = fill_passes(front_legal, [(size, size) for size in UNITS], POLY_SPACE)
activs = polys.sized(-units(POLY_OVERHANG))
report(f"Activ:filler {square_um(activs.area()) / 1e6:.3f} mm2, GatPoly:filler {square_um(polys.area()) / 1e6:.3f} mm2 "
       f"in {polys.count()} units")

# METALS
metal_fill = {}
for name, number in METALS.items():
    allowed = inside - other_outlines - (row_outlines if name == "Metal1" else pya.Region())
    legal, room, used = legal_region(name, allowed,
                                     [([(number, 0), (number, PIN), (number, SLIT)], METAL_SPACE[name]),
                                      ([(number, FILLER)], METAL_FILL_SPACE), ([TRANS], TRANS_SPACE),
                                      ([(number, NOFILL), NO_METAL_FILLER], 0.0)],
                                     [(number, 0), (number, FILLER)] if METAL_TARGET[name] else [])
    boxes = fill_passes(legal, METAL_BOXES, METAL_FILL_SPACE)
    if METAL_TARGET[name]:
        boxes = thin_to_target(name, boxes, room, used, METAL_TARGET[name])
    metal_fill[name] = boxes
    report(f"{name}:filler {square_um(boxes.area()) / 1e6:.3f} mm2 in {boxes.count()} boxes")

# WRITE
top.shapes(layout.layer(1, FILLER)).insert(activs)
top.shapes(layout.layer(5, FILLER)).insert(polys)
for name, number in METALS.items():
    top.shapes(layout.layer(number, FILLER)).insert(metal_fill[name])
layout.write(filled)
report(f"wrote {filled}")
