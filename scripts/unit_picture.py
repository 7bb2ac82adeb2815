#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import layout_def

UNIT = re.compile(r"^u_core\.u_(?:collar_)?([a-z][a-z0-9_]*?)(?:_\d+)?(?:\.|\\|$)")
CLOCK_TREE = re.compile(r"^clkbuf_")
SPARE = re.compile(r"^spare_\d+_")
FANOUT_CUT = 40


def read_nets(path):
    """Instances on each net of the DEF's NETS section, as lists of names."""
    nets = []
    inside = False
    entry = ""
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            entry += line
            if ";" not in line:
                continue
            head = entry.split("+", 1)[0]
            entry = ""
            nets.append([name for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if name != "PIN"])
    return nets


def attribute(cells, nets, rounds):
    """Units from the names, then for unnamed logic the most common unit among its neighbours."""
    units = {}
    for name in cells:
        found = UNIT.match(name)
        if found:
            units[name] = found.group(1)
    named = set(units)
    neighbours = collections.defaultdict(list)
    for members in nets:
        members = [m for m in members if m in cells]
        if 2 <= len(members) <= FANOUT_CUT:
            for member in members:
                neighbours[member].append(members)
    for _ in range(rounds):
        found = {}
        for name in cells:
            if name in units or CLOCK_TREE.match(name) or SPARE.match(name):
                continue
            votes = collections.Counter(units[m] for members in neighbours[name] for m in members if m in units)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
    return units, named


def main():
    parser = argparse.ArgumentParser(description="Placement picture coloured by the unit of each instance.")
    layout_def.add_arguments(parser)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    layout = layout_def.load(args)

    cells = {name: c for name, c in layout.components.items()
             if c.x is not None and layout_def.is_standard_cell(c.master) and not layout_def.is_physical(c.master, args.decap)}
    macros = [c for c in layout.components.values() if layout_def.is_macro(c.master) and c.x is not None]
    pads = [c for c in layout.components.values() if c.master.kind.startswith("PAD") and c.x is not None]
    nets = read_nets(args.def_path)
    units, named = attribute(cells, nets, args.rounds)

    counts = collections.Counter(units.values())
    clock_tree = [c for name, c in cells.items() if CLOCK_TREE.match(name)]
    spares = [c for name, c in cells.items() if SPARE.match(name)]
    left = [c for name, c in cells.items() if name not in units and not CLOCK_TREE.match(name) and not SPARE.match(name)]
    print(f"instances: {len(cells)} logic cells, {len(named)} named by unit, "
          f"{len(units) - len(named)} given the unit of their neighbours, {len(clock_tree)} clock tree, "
          f"{len(spares)} spares, {len(left)} without a unit")
    for unit, count in counts.most_common():
        print(f"  {unit:16} {count:6d}")

    import matplotlib
    matplotlib.use("Agg")
    from matplotlib import pyplot
    from matplotlib.collections import PatchCollection
    from matplotlib.patches import Patch, Rectangle

    palette = ["#1f77b4", "#d62728", "#2ca02c", "#ff7f0e", "#9467bd", "#8c564b", "#17becf", "#bcbd22",
               "#e377c2", "#393b79", "#637939", "#ffd700", "#31a354", "#fdae6b", "#6baed6", "#00a087",
               "#7b4173", "#e6550d", "#3182bd", "#b5cf6b", "#de9ed6", "#969696", "#8c6d31", "#000080"]
    order = [unit for unit, count in counts.most_common()]
    colours = {unit: palette[i % len(palette)] for i, unit in enumerate(order)}

    figure, axes = pyplot.subplots(figsize=(11, 8.6), dpi=110)
    x0, y0, x1, y1 = layout.die
    axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="black", linewidth=0.8))
    cx0, cy0, cx1, cy1 = layout.core
    axes.add_patch(Rectangle((cx0, cy0), cx1 - cx0, cy1 - cy0, fill=False, edgecolor="grey", linestyle="--",
                             linewidth=0.6))
    axes.add_collection(PatchCollection([Rectangle(c.box[:2], c.box[2] - c.box[0], c.box[3] - c.box[1]) for c in pads],
                                        facecolor="#f0f0f0", edgecolor="#d0d0d0", linewidth=0.2))

    def draw(members, colour, size=1.0):
        boxes = []
        for c in members:
            bx0, by0, bx1, by1 = c.box
            width, height = max(bx1 - bx0, size), max(by1 - by0, size)
            boxes.append(Rectangle((bx0, by0), width, height))
        axes.add_collection(PatchCollection(boxes, facecolor=colour, edgecolor="none"))

    draw(left, "#dcdcdc")
    for unit in order:
        draw([cells[name] for name, value in units.items() if value == unit], colours[unit])
    draw(clock_tree, "#000000", 3.0)
    draw(spares, "#ff00ff", 2.0)
    for c in macros:
        bx0, by0, bx1, by1 = c.box
        axes.add_patch(Rectangle((bx0, by0), bx1 - bx0, by1 - by0, fill=True, facecolor="#f4f4f8",
                                 edgecolor="#202040", linewidth=1.0))
        label = re.sub(r"^u_core\.u_|\.u_macro$", "", c.name)
        axes.text((bx0 + bx1) / 2, (by0 + by1) / 2, f"{label}\n{c.master.name.split('_')[3]}", ha="center",
                  va="center", fontsize=7, color="#202040")

    handles = [Patch(color=colours[unit], label=f"{unit} ({counts[unit]})") for unit in order]
    handles += [Patch(color="#000000", label=f"clock tree ({len(clock_tree)})"),
                Patch(color="#ff00ff", label=f"spares ({len(spares)})"),
                Patch(color="#dcdcdc", label=f"no unit ({len(left)})")]
    axes.legend(handles=handles, loc="upper left", bbox_to_anchor=(1.01, 1.0), fontsize=7, frameon=False)
    axes.set_xlim(x0, x1)
    axes.set_ylim(y0, y1)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(args.title, fontsize=9)
    figure.tight_layout()
    figure.savefig(args.out)
    print(f"picture: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
