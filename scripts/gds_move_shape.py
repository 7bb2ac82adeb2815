#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

from layout_sums import layer_names


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one shape of the top cell moved.")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--layer", required=True, help="kit layer name (Metal4) or layer/datatype (50/0)")
    parser.add_argument("--dx", type=int, default=480, help="move in database units")
    args = parser.parse_args()

    if "/" in args.layer:
        pair = tuple(int(field) for field in args.layer.split("/"))
    else:
        pairs = [pair for pair, name in layer_names().items() if name == f"{args.layer}.drawing"]
        if not pairs:
            print(f"FAIL gds_move_shape: no layer {args.layer} in the kit's layer names")
            return 1
        pair = pairs[0]

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    index = layout.find_layer(*pair)
    shapes = [] if index is None else [shape for shape in top.shapes(index).each() if not shape.is_text()]
    if not shapes:
        print(f"FAIL gds_move_shape: the top cell has no shape on {pair[0]}/{pair[1]}")
        return 1

    # The lowest, leftmost shape, so that every run moves the same one
    shape = min(shapes, key=lambda item: (item.bbox().bottom, item.bbox().left, str(item)))
    before = str(shape)
    shape.transform(db.Trans(args.dx, 0))
    layout.write(args.copy)
    print(f"gds_move_shape: {pair[0]}/{pair[1]} {before} moved by {args.dx} to {shape}, wrote {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
