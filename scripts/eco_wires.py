#!/usr/bin/env python3
"""Wires of a metal-only change at DEF level.

prepare: takes the release design with the change's connections, removes the wires of nets that are
routed again whole, and cuts back a net's branch to a pin that it lost. Every other net keeps its
wiring text unchanged.
splice: adds the wires that the router drew for the changed nets, in the scratch design, to them.
"""
import argparse
import re
import sys

MASTER_SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.M)
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def fail(message):
    sys.exit(f"FAIL eco_wires: {message}")


# TECHNOLOGY
def read_tech(path, dbu):
    text = open(path).read()
    widths = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
        match = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
        if "ROUTING" in body and match:
            widths[name] = round(float(match.group(1)) * dbu)
    vias = {}
    for name, body in re.findall(r"^Via\s+(\S+).*?\n(.*?)^\s*END\s+\1", text, re.S | re.M | re.I):
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                x1, y1, x2, y2 = (round(float(value) * dbu) for value in words[1:5])
                shapes.append((layer, (x1, y1, x2, y2)))
        vias[name] = shapes
    if not widths or not vias:
        fail(f"no routing layers or vias read from {path}")
    return widths, vias


def read_pins(paths, dbu):
    """Metal1 shapes of every signal pin, by master and pin, and the size of each master."""
    pins, sizes = {}, {}
    for path in paths:
        text = open(path).read()
        for master, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            size = MASTER_SIZE.search(body)
            if size:
                sizes[master] = (round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu))
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1", body, re.S | re.M):
                shapes = []
                layer = None
                for line in pin_body.splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        shapes.append((layer, tuple(round(float(value) * dbu) for value in words[1:5])))
                pins[master, pin] = shapes
    return pins, sizes


def placed_shapes(shapes, origin, orient, size):
    x0, y0 = origin
    width, height = size
    placed = []
    for layer, (x1, y1, x2, y2) in shapes:
        if orient == "N":
            box = (x0 + x1, y0 + y1, x0 + x2, y0 + y2)
        elif orient == "FN":
            box = (x0 + width - x2, y0 + y1, x0 + width - x1, y0 + y2)
        elif orient == "FS":
            box = (x0 + x1, y0 + height - y2, x0 + x2, y0 + height - y1)
        elif orient == "S":
            box = (x0 + width - x2, y0 + height - y2, x0 + width - x1, y0 + height - y1)
        else:
            fail(f"orientation {orient} is not handled")
        placed.append((layer, box))
    return placed


# DEF
def split_def(path):
    """The file's lines, the NETS section's bounds, and each net's first and last line."""
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    nets = {}
    i = start + 1
    while i < end:
        match = re.match(r"^\s*- (\S+)", lines[i])
        if not match:
            fail(f"unread line {i + 1} in the NETS section of {path}")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        nets[match.group(1)] = (first, i)
        i += 1
    return lines, start, end, nets


def net_parts(lines, first, last):
    """Header text (pins and properties) and the wiring segments, without ';'."""
    text = " ".join(line.strip() for line in lines[first:last + 1]).rstrip(";").strip()
    match = re.search(r"\+ (ROUTED|FIXED|COVER)\s", text)
    if not match:
        return text, []
    header = text[:match.start()].strip()
    wiring = text[match.end():]
    rest = ""
    properties = re.search(r"\s\+ (?!ROUTED|FIXED|COVER)\w", wiring)
    if properties:
        rest = wiring[properties.start():]
        wiring = wiring[:properties.start()]
    segments = [segment.strip() for segment in re.split(r"\sNEW\s", " " + wiring) if segment.strip()]
    return (header + " " + rest).strip(), segments


def components(lines):
    placed = {}
    start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
    for line in lines[start + 1:]:
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            name, master, x, y, orient = match.groups()
            placed[name] = (master, (int(x), int(y)), orient)
    return placed


def segment_shapes(segment, widths, vias):
    words = segment.split()
    layer = words[0]
    points = []
    last = None
    for x, y, extension in POINT.findall(segment):
        px = last[0] if x == "*" else int(x)
        py = last[1] if y == "*" else int(y)
        last = (px, py)
        points.append((px, py, extension))
    shapes = []
    rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", segment)
    if rect:
        dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
        x, y = points[0][:2]
        return [(layer, (x + dx1, y + dy1, x + dx2, y + dy2))]
    if len(points) >= 2:
        half = widths[layer] // 2
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            start_ext = int(e1) if e1 else half
            end_ext = int(e2) if e2 else half
            if y1 == y2:
                low, high = (x1 - start_ext, x2 + end_ext) if x1 <= x2 else (x2 - end_ext, x1 + start_ext)
                shapes.append((layer, (low, y1 - half, high, y1 + half)))
            else:
                low, high = (y1 - start_ext, y2 + end_ext) if y1 <= y2 else (y2 - end_ext, y1 + start_ext)
                shapes.append((layer, (x1 - half, low, x1 + half, high)))
    via = [word for word in words[1:] if word in vias]
    if via:
        x, y = points[-1][:2]
        for via_layer, (x1, y1, x2, y2) in vias[via[0]]:
            shapes.append((via_layer, (x + x1, y + y1, x + x2, y + y2)))
    if not shapes:
        fail(f"segment not understood: {segment}")
    return shapes


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def connected(shapes_a, shapes_b):
    return any(la == lb and touch(ra, rb) for la, ra in shapes_a for lb, rb in shapes_b)


def pieces(alive, neighbours):
    """Number of connected pieces among the alive segments."""
    left = set(alive)
    count = 0
    while left:
        count += 1
        queue = [left.pop()]
        while queue:
            for j in neighbours[queue.pop()] & left:
                left.discard(j)
                queue.append(j)
    return count


def cut_branch(segments, shapes, lost_pin, kept_pins):
    """Removes the segments that lead only to the lost pin. Starting at the pin, a segment goes when
    it touches no kept pin and the wires left stay in as many pieces as before, so that the cut stops
    at the junction with the rest of the net."""
    alive = set(range(len(segments)))
    neighbours = {i: {j for j in alive if j != i and connected(shapes[i], shapes[j])} for i in alive}
    before = pieces(alive, neighbours)
    queue = [i for i in alive if connected(shapes[i], lost_pin)]
    if not queue:
        fail("no wire reaches the lost pin")
    removed = []
    while queue:
        i = queue.pop(0)
        if i not in alive or connected(shapes[i], kept_pins):
            continue
        if pieces(alive - {i}, neighbours) > before:
            continue
        alive.discard(i)
        removed.append(i)
        queue.extend(neighbours[i] & alive)
    left_on_pin = [i for i in alive if connected(shapes[i], lost_pin)]
    if left_on_pin:
        fail("wires still touch the lost pin after the cut: " + "; ".join(segments[i] for i in left_on_pin))
    return sorted(removed)


def read_changes(path):
    changes = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] not in ("branch", "cut", "whole"):
            fail(f"unread line in {path}: {line.strip()}")
        changes.append(words)
    return changes


def rebuild(lines, nets, edits):
    """Replaces the listed nets' entries; lines of other nets stay as they were."""
    output = []
    replaced = {nets[name][0]: (nets[name][1], text) for name, text in edits.items()}
    i = 0
    while i < len(lines):
        if i in replaced:
            last, text = replaced[i]
            output.extend(text)
            i = last + 1
        else:
            output.append(lines[i])
            i += 1
    return output


def entry(header, segments):
    body = [f"    {header}"]
    if segments:
        body.append(f"      + ROUTED {segments[0]}")
        body.extend(f"      NEW {segment}" for segment in segments[1:])
    body[-1] += " ;"
    return body


def prepare(args):
    dbu = int(args.dbu)
    widths, vias = read_tech(args.tech_lef, dbu)
    pins, sizes = read_pins(args.lef, dbu)
    lines, _, _, nets = split_def(args.connected)
    placed = components(lines)
    edits = {}
    report = []
    for words in read_changes(args.changes):
        kind, name = words[0], words[1]
        if name not in nets:
            fail(f"no net {name} in {args.connected}")
        header, segments = net_parts(lines, *nets[name])
        if kind == "whole":
            edits[name] = entry(header, [])
            report.append(f"whole {name}: {len(segments)} segments removed, routed again")
        elif kind == "cut":
            inst, pin = words[2], words[3]
            master, origin, orient = placed[inst]
            lost = placed_shapes(pins[master, pin], origin, orient, sizes[master])
            kept = []
            for kept_inst, kept_pin in re.findall(r"\( (\S+) (\S+) \)", header):
                kept_master, kept_origin, kept_orient = placed[kept_inst]
                kept += placed_shapes(pins[kept_master, kept_pin], kept_origin, kept_orient, sizes[kept_master])
            shapes = [segment_shapes(segment, widths, vias) for segment in segments]
            removed = cut_branch(segments, shapes, lost, kept)
            layers = sorted({shape[0] for i in removed for shape in shapes[i]})
            edits[name] = entry(header, [segment for i, segment in enumerate(segments) if i not in removed])
            report.append(f"cut {name} at {inst}/{pin}: {len(removed)} of {len(segments)} segments removed, "
                          f"layers {' '.join(layers)}")
            for i in removed:
                report.append(f"  removed {segments[i]}")
        else:
            report.append(f"branch {name}: {len(segments)} segments kept")
    open(args.out, "w").write("\n".join(rebuild(lines, nets, edits)))
    print("\n".join(report))


def fills_clear_of(lines, new_shapes, space):
    """Drops the DEF fill rectangles that come within space of a new wire on their layer."""
    start = next(i for i, line in enumerate(lines) if line.startswith("FILLS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END FILLS"))
    kept, dropped = [], []
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- LAYER (\S+)(?: \+ \S+)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if not match:
            fail(f"unread fill line: {line.strip()}")
        layer = match.group(1)
        box = tuple(int(value) for value in match.groups()[1:])
        grown = (box[0] - space, box[1] - space, box[2] + space, box[3] + space)
        if any(shape_layer == layer and touch(grown, shape) for shape_layer, shape in new_shapes):
            dropped.append(line)
        else:
            kept.append(line)
    lines[start] = re.sub(r"FILLS \d+ ;", f"FILLS {len(kept)} ;", lines[start])
    return lines[:start + 1] + kept + lines[end:], dropped


def splice(args):
    lines, _, _, nets = split_def(args.prepared)
    routed_lines, _, _, routed_nets = split_def(args.routed)
    widths, vias = read_tech(args.tech_lef, int(args.dbu))
    new_shapes = []
    edits = {}
    report = []
    for words in read_changes(args.changes):
        name = words[1]
        header, segments = net_parts(lines, *nets[name])
        _, new_segments = net_parts(routed_lines, *routed_nets[name])
        if not new_segments:
            fail(f"the router drew nothing for {name}")
        layers = sorted({segment.split()[0] for segment in new_segments}
                        | {word for segment in new_segments for word in segment.split() if word.startswith("Via")})
        edits[name] = entry(header, segments + new_segments)
        report.append(f"{words[0]} {name}: {len(new_segments)} new segments on {' '.join(layers)}")
        for segment in new_segments:
            new_shapes.extend(segment_shapes(segment, widths, vias))
    output, dropped = fills_clear_of(rebuild(lines, nets, edits), new_shapes, round(args.fill_space * int(args.dbu)))
    open(args.out, "w").write("\n".join(output))
    with open(args.new_shapes, "w") as handle:
        for layer, (x1, y1, x2, y2) in new_shapes:
            handle.write(f"{layer} {x1} {y1} {x2} {y2}\n")
    report.append(f"fill rectangles dropped beside new wires: {len(dropped)}")
    report.extend(f"  {line.strip()}" for line in dropped)
    print("\n".join(report))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--connected", required=True)
    first.add_argument("--changes", required=True)
    first.add_argument("--tech-lef", required=True)
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--dbu", default="1000")
    first.add_argument("--out", required=True)
    second = commands.add_parser("splice")
    second.add_argument("--prepared", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--changes", required=True)
    second.add_argument("--tech-lef", required=True)
    second.add_argument("--dbu", default="1000")
    second.add_argument("--fill-space", type=float, default=1.0, help="um between a new wire and kept fill")
    second.add_argument("--new-shapes", required=True, help="file that gets the new wires' rectangles")
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else splice(args)


main()
