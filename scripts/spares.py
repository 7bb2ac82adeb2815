#!/usr/bin/env python3
import argparse
import importlib.util
import math
import os
import re
import sys

import numpy

import layout_def

MIN_SHARE = 1.5
REACH = 250.0
FLOP_MASTERS = r"^sg13g2_(s?df|dl[hl])"


OUTPUT_PINS = {"Y", "X", "Q", "Q_N"}


def find_clusters(spares, pattern, join):
    """Clusters by the pattern's first group, or else by chains of cells at most join um apart."""
    if pattern.groups:
        clusters = {}
        for component in spares:
            key = pattern.fullmatch(component.name).group(1)
            clusters.setdefault(key, []).append(component)
        return clusters
    clusters = {}
    left = list(spares)
    while left:
        members = [left.pop()]
        grown = True
        while grown:
            grown = False
            for component in list(left):
                if any(math.dist(component.centre, member.centre) <= join for member in members):
                    members.append(component)
                    left.remove(component)
                    grown = True
        clusters[str(len(clusters))] = members
    return clusters


def distances(points, sites):
    """Distance from each point to the nearest site, in chunks to bound memory."""
    nearest = numpy.empty(len(points))
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        squared = ((chunk[:, None, :] - sites[None, :, :]) ** 2).sum(axis=2)
        nearest[start:start + 4096] = numpy.sqrt(squared.min(axis=1))
    return nearest


def draw_png(path, layout, macros, clusters, grid_x, grid_y, field, worst, used=()):
    import matplotlib
    matplotlib.use("Agg")
    from matplotlib import pyplot
    from matplotlib.colors import ListedColormap
    from matplotlib.patches import Circle, Rectangle

    figure, axes = pyplot.subplots(figsize=(8, 8), dpi=120)
    x0, y0, x1, y1 = layout.die
    axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="black"))
    cx0, cy0, cx1, cy1 = layout.core
    axes.add_patch(Rectangle((cx0, cy0), cx1 - cx0, cy1 - cy0, fill=False, edgecolor="grey", linestyle="--"))
    covered = numpy.where(field <= REACH, 0, 1)
    axes.pcolormesh(grid_x, grid_y, covered, cmap=ListedColormap(["#e4f2e4", "#f4a0a0"]), vmin=0, vmax=1,
                    shading="nearest", zorder=0)
    far_y, far_x = numpy.nonzero(covered)
    axes.scatter(grid_x[far_x], grid_y[far_y], s=4, color="#c00000", zorder=5)
    for box in macros:
        axes.add_patch(Rectangle(box[:2], box[2] - box[0], box[3] - box[1], facecolor="#b8b8c8",
                                 edgecolor="#404060", zorder=2))
    for members in clusters.values():
        centre = numpy.mean([member.centre for member in members], axis=0)
        axes.add_patch(Circle(centre, REACH, fill=False, edgecolor="#2a8a2a", linewidth=0.5, alpha=0.6, zorder=3))
        axes.plot(*centre, marker="s", markersize=4, color="#0a5a0a", zorder=4)
    if used:
        axes.scatter([c.centre[0] for c in used], [c.centre[1] for c in used], marker="^", s=30, color="#d06000",
                     zorder=6, label=f"used by a change ({len(used)})")
        axes.legend(loc="upper right")
    distance, point, site = worst
    axes.plot([point[0], site[0]], [point[1], site[1]], color="#c00000", linewidth=1, zorder=5)
    axes.plot(*point, marker="x", color="#c00000", zorder=5)
    axes.annotate(f"{distance:.0f} um", point, textcoords="offset points", xytext=(6, 6), color="#c00000")
    axes.set_xlim(x0, x1)
    axes.set_ylim(y0, y1)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"Spare clusters ({len(clusters)}) and their {REACH:.0f} um reach")
    figure.tight_layout()
    figure.savefig(path)


def draw_svg(path, layout, macros, clusters, points, field, step, worst):
    x0, y0, x1, y1 = layout.die
    scale = 800.0 / (x1 - x0)

    def x(value):
        return f"{(value - x0) * scale:.1f}"

    def y(value):
        return f"{(y1 - value) * scale:.1f}"

    def rect(box, style):
        return (f'<rect x="{x(box[0])}" y="{y(box[3])}" width="{(box[2] - box[0]) * scale:.1f}" '
                f'height="{(box[3] - box[1]) * scale:.1f}" {style}/>')

    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{(x1 - x0) * scale:.0f}" '
             f'height="{(y1 - y0) * scale:.0f}">',
             rect(layout.die, 'fill="white" stroke="black"'),
             rect(layout.core, 'fill="#e4f2e4" stroke="grey" stroke-dasharray="4"')]
    for (px, py), distance in zip(points, field):
        if distance > REACH:
            lines.append(rect((px - step / 2, py - step / 2, px + step / 2, py + step / 2), 'fill="#f4a0a0"'))
    for box in macros:
        lines.append(rect(box, 'fill="#b8b8c8" stroke="#404060"'))
    for members in clusters.values():
        cx, cy = numpy.mean([member.centre for member in members], axis=0)
        lines.append(f'<circle cx="{x(cx)}" cy="{y(cy)}" r="{REACH * scale:.1f}" fill="none" '
                     'stroke="#2a8a2a" stroke-opacity="0.6"/>')
        lines.append(rect((cx - 8, cy - 8, cx + 8, cy + 8), 'fill="#0a5a0a"'))
    distance, point, site = worst
    lines.append(f'<line x1="{x(point[0])}" y1="{y(point[1])}" x2="{x(site[0])}" y2="{y(site[1])}" '
                 'stroke="#c00000"/>')
    lines.append(f'<text x="{x(point[0])}" y="{y(point[1])}" fill="#c00000" font-size="12">'
                 f'{distance:.0f} um</text>')
    lines.append("</svg>")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def used_spares(path, names):
    """Spares whose output pin is on a net in the DEF's NETS section."""
    used = set()
    in_nets = False
    for line in open(path):
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                if instance in names and pin in OUTPUT_PINS:
                    used.add(instance)
    return used


def main():
    parser = argparse.ArgumentParser(description="Spare-cell share, clusters and reach over the core of a DEF.")
    layout_def.add_arguments(parser)
    parser.add_argument("--pattern", required=True,
                        help="regular expression for the whole name of a spare cell; its first group names the cluster")
    parser.add_argument("--join", type=float, default=20.0,
                        help="without a group, cells this close (um) form one cluster")
    parser.add_argument("--step", type=float, default=10.0, help="grid of core points, in um")
    parser.add_argument("--map", help="picture of the die: PNG where matplotlib is installed, else SVG")
    parser.add_argument("--unused-only", action="store_true",
                        help="count only spares whose output drives no net; the others are used by a change")
    args = parser.parse_args()
    layout = layout_def.load(args)
    pattern = re.compile(args.pattern)
    faults = []

    # SHARE OF INSTANCES
    instances = [c for c in layout.components.values() if not layout_def.is_physical(c.master, args.decap)]
    spares = [c for c in instances if pattern.fullmatch(c.name)]
    used_cells = []
    if args.unused_only:
        used = used_spares(args.def_path, {c.name for c in spares})
        print(f"used spares: {len(used)} ({', '.join(sorted(used))})")
        used_cells = [c for c in spares if c.name in used and c.x is not None]
        spares = [c for c in spares if c.name not in used]
    flops = {c.name for c in spares if re.search(FLOP_MASTERS, c.master.name)}
    share = 100 * len(spares) / len(instances) if instances else 0.0
    print(f"instances: {len(instances)} without fill, decap and the pad ring's physical cells")
    print(f"spares: {len(spares)} ({len(spares) - len(flops)} gates, {len(flops)} flops), "
          f"{share:.2f}% of instances (at least {MIN_SHARE:g}%)")
    if not spares:
        faults.append(f"no instance matches {args.pattern}")
    elif share < MIN_SHARE:
        faults.append(f"spares are {share:.2f}% of instances, under {MIN_SHARE:g}%")
    unplaced = [c.name for c in spares if c.x is None]
    if unplaced:
        faults.append(f"{len(unplaced)} spare cells are unplaced, such as {unplaced[0]}")
    placed = [c for c in spares if c.x is not None]

    # CLUSTERS
    clusters = find_clusters(placed, pattern, args.join)
    if clusters:
        sizes = [len(members) for members in clusters.values()]
        spread = []
        for key, members in clusters.items():
            centre = numpy.mean([member.centre for member in members], axis=0)
            spread.append((max(math.dist(centre, member.centre) for member in members), key))
        widest, widest_key = max(spread)
        print(f"clusters: {len(clusters)}, {min(sizes)} to {max(sizes)} cells each, "
              f"widest spreads {widest:.1f} um from its centre (cluster {widest_key})")
        lacking = [key for key, members in clusters.items() if len({m.name in flops for m in members}) < 2]
        if lacking:
            print(f"clusters without both gates and flops: {', '.join(sorted(lacking)[:10])}")

    # REACH OVER THE CORE, MACROS INCLUDED
    x0, y0, x1, y1 = layout.core
    grid_x = numpy.append(numpy.arange(x0, x1, args.step), x1)
    grid_y = numpy.append(numpy.arange(y0, y1, args.step), y1)
    mesh_x, mesh_y = numpy.meshgrid(grid_x, grid_y)
    points = numpy.column_stack([mesh_x.ravel(), mesh_y.ravel()])
    macros = [c.box for c in layout.components.values() if layout_def.is_macro(c.master) and c.x is not None]
    if placed:
        sites = numpy.array([c.centre for c in placed])
        field = distances(points, sites)
        index = int(field.argmax())
        nearest = sites[int(((sites - points[index]) ** 2).sum(axis=1).argmin())]
        worst = (float(field[index]), points[index], nearest)
        for kind, members in (("gate", [c for c in placed if c.name not in flops]),
                              ("flop", [c for c in placed if c.name in flops])):
            if members:
                reach = distances(points, numpy.array([c.centre for c in members])).max()
                print(f"farthest core point from a spare {kind}: {reach:.1f} um")
        print(f"farthest core point from a spare: {worst[0]:.1f} um at ({worst[1][0]:.1f}, {worst[1][1]:.1f}), "
              f"over {len(points)} points every {args.step:g} um (at most {REACH:.0f} um)")
        uncovered = int((field > REACH).sum())
        if uncovered:
            faults.append(f"{uncovered} core points are over {REACH:.0f} um from a spare, "
                          f"the farthest {worst[0]:.1f} um at ({worst[1][0]:.1f}, {worst[1][1]:.1f})")
        if args.map:
            stem = os.path.splitext(args.map)[0]
            if importlib.util.find_spec("matplotlib"):
                draw_png(stem + ".png", layout, macros, clusters, grid_x, grid_y,
                         field.reshape(mesh_x.shape), worst, used_cells)
                print(f"map: {stem}.png")
            else:
                draw_svg(stem + ".svg", layout, macros, clusters, points, field, args.step, worst)
                print(f"map: {stem}.svg, since matplotlib is not installed")

    for fault in faults:
        print(f"FAULT: {fault}")
    print(f"spares: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
