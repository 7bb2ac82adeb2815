#!/usr/bin/env python3
import argparse
import sys
import time
from collections import Counter

from layout_sums import LayoutDigest, layer_names, placement_count, placement_key, shape_key


def mask_names(names):
    """Layer number -> mask name: every datatype of a layer, fill included, is on that layer's mask."""
    masks = {}
    for (layer, _), name in sorted(names.items()):
        masks.setdefault(layer, name.split(".")[0])
    return masks


def planned_layers(text, masks):
    numbers = {name: layer for layer, name in masks.items()}
    planned = set()
    for token in filter(None, (item.strip() for item in text.split(","))):
        if token.isdigit():
            planned.add(int(token))
        elif token in numbers:
            planned.add(numbers[token])
        else:
            raise ValueError(f"planned layer {token} is neither a layer number nor a name of the kit's layer map")
    return planned


# SHAPE BY SHAPE
# Cells of the same name are compared cell by cell; only where a cell's checksum on the layer
# differs are its own shapes and placements counted, so the die is never flattened.
class Difference:
    def __init__(self, first, second):
        self.layouts = (first, second)
        self.children = ({}, {})
        self.memo = {}

    def placements(self, side, cell):
        cache = self.children[side]
        if cell.cell_index() not in cache:
            layout = self.layouts[side].layout
            grouped = {}
            for instance in cell.each_inst():
                name = layout.cell(instance.cell_index).name
                grouped.setdefault(name, Counter())[placement_key(instance)] += placement_count(instance)
            cache[cell.cell_index()] = grouped
        return cache[cell.cell_index()]

    def flat_count(self, side, name, pair):
        layout = self.layouts[side]
        cell = layout.layout.cell(name)
        return layout.counts[cell.cell_index()].get(pair, 0)

    def count(self, name, pair):
        """Shapes on pair only in the first and only in the second copy of cell name, flattened."""
        key = (name, pair)
        if key in self.memo:
            return self.memo[key]
        first, second = self.layouts
        cells = (first.layout.cell(name), second.layout.cell(name))
        if cells[1] is None:
            result = (self.flat_count(0, name, pair), 0)
        elif cells[0] is None:
            result = (0, self.flat_count(1, name, pair))
        elif first.sums[cells[0].cell_index()].get(pair) == second.sums[cells[1].cell_index()].get(pair):
            result = (0, 0)
        else:
            own = []
            for side in (0, 1):
                index = self.layouts[side].layers.get(pair)
                shapes = cells[side].shapes(index).each() if index is not None else []
                own.append(Counter(shape_key(shape) for shape in shapes))
            only = [sum((own[0] - own[1]).values()), sum((own[1] - own[0]).values())]
            children = (self.placements(0, cells[0]), self.placements(1, cells[1]))
            for child in set(children[0]) | set(children[1]):
                counts = (self.flat_count(0, child, pair) if child in children[0] else 0,
                          self.flat_count(1, child, pair) if child in children[1] else 0)
                if counts == (0, 0):
                    continue
                placed = (children[0].get(child, Counter()), children[1].get(child, Counter()))
                only[0] += counts[0] * sum((placed[0] - placed[1]).values())
                only[1] += counts[1] * sum((placed[1] - placed[0]).values())
                common = sum((placed[0] & placed[1]).values())
                if common:
                    inner = self.count(child, pair)
                    only[0] += common * inner[0]
                    only[1] += common * inner[1]
            result = tuple(only)
        self.memo[key] = result
        return result


def main():
    parser = argparse.ArgumentParser(description="Compare every layer of two GDS files shape by shape.")
    parser.add_argument("start", help="GDS of the start (release)")
    parser.add_argument("eco", help="GDS of the change (revision B)")
    parser.add_argument("--planned", default="", help="masks that may change: kit layer names or GDS layer numbers")
    parser.add_argument("--labels", default="release,revision B", help="names of the two files in the report")
    args = parser.parse_args()
    labels = [label.strip() for label in args.labels.split(",")]
    started = time.monotonic()

    try:
        names = layer_names()
        masks = mask_names(names)
        planned = planned_layers(args.planned, masks)
        first = LayoutDigest(args.start)
        second = LayoutDigest(args.eco)
    except (OSError, ValueError) as error:
        print(f"FAIL compare_layers: {error}")
        return 1
    print(f"compare_layers: read both files in {time.monotonic() - started:.0f} s")

    # LAYERS THAT DIFFER
    sums = (first.layer_sums(), second.layer_sums())
    pairs = sorted(set(sums[0]) | set(sums[1]))
    difference = Difference(first, second)
    changed = set()
    if first.top.name != second.top.name:
        print(f"top cell {first.top.name} in {labels[0]}, {second.top.name} in {labels[1]}")
    for pair in pairs:
        if sums[0].get(pair, (0, None))[1] == sums[1].get(pair, (0, None))[1]:
            continue
        changed.add(pair[0])
        if first.top.name == second.top.name:
            only = difference.count(first.top.name, pair)
        else:
            only = (sums[0].get(pair, (0, None))[0], sums[1].get(pair, (0, None))[0])
        name = names.get(pair, f"{masks.get(pair[0], 'unnamed')}.{pair[1]}")
        print(f"layer {name} {pair[0]}/{pair[1]}: shapes only in {labels[0]} {only[0]}, "
              f"only in {labels[1]} {only[1]}")

    # CHANGED MASKS
    listed = [masks.get(layer, str(layer)) for layer in sorted(changed)]
    print(f"changed masks: {' '.join(listed) if listed else 'none'}")
    unplanned = [masks.get(layer, str(layer)) for layer in sorted(changed - planned)]
    seconds = time.monotonic() - started
    planned_text = " ".join(masks.get(layer, str(layer)) for layer in sorted(planned)) or "none"
    if unplanned:
        print(f"FAIL compare_layers: {' '.join(unplanned)} changed outside the planned masks ({planned_text}), "
              f"{len(pairs)} layers compared in {seconds:.0f} s")
        return 1
    print(f"PASS compare_layers: {len(pairs)} layers compared, {len(changed)} masks changed, all planned "
          f"({planned_text}), in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
