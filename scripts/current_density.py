#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys

import ir_map

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class Fault(Exception):
    pass


def read_limits(path):
    """DC current-density limit and type of every layer of the technology LEF that gives one."""
    layers = {}
    order = []
    text = open(path).read()
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        order.append(name)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        entry = {"type": kind.group(1) if kind else None, "limit": None,
                 "width": float(width.group(1)) if width else None}
        for line in re.findall(r"^\s*DCCURRENTDENSITY\b[^;]*;", body, re.M):
            found = re.fullmatch(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", line)
            if not found:
                raise Fault(f"{path}: layer {name}: cannot read '{line.strip()}' (only the single-value form is read)")
            entry["limit"] = float(found.group(1))
        layers[name] = entry
    if not layers:
        raise Fault(f"{path}: no LAYER found")
    return layers, order


def cut_rectangles(rectangles, units=1.0):
    """Cut count and extent of each layer of a via, from its rectangles."""
    layers = {}
    for layer, *values in rectangles:
        x0, y0, x1, y1 = (float(value) / units for value in values)
        count, box = layers.get(layer, (0, (x0, y0, x1, y1)))
        box = (min(box[0], x0, x1), min(box[1], y0, y1), max(box[2], x0, x1), max(box[3], y0, y1))
        layers[layer] = (count + 1, box)
    return layers


def read_via_masters(path):
    """Cut count and extent of each fixed via of a LEF, by layer."""
    vias = {}
    text = open(path).read()
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        rectangles = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1).rstrip(";")
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect and layer:
                rectangles.append((layer, *rect.groups()))
        vias[name] = cut_rectangles(rectangles)
    return vias


def transform(box, orient, x, y, width, height):
    """Box of a master placed with its lower-left corner at x, y."""
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    placed = []
    for px, py in corners:
        if orient == "N":
            qx, qy = px, py
        elif orient == "S":
            qx, qy = width - px, height - py
        elif orient == "FN":
            qx, qy = width - px, py
        elif orient == "FS":
            qx, qy = px, height - py
        elif orient == "E":
            qx, qy = py, width - px
        elif orient == "W":
            qx, qy = height - py, px
        elif orient == "FW":
            qx, qy = py, px
        else:
            qx, qy = height - py, width - px
        placed.append((x + qx, y + qy))
    (ax, ay), (bx, by) = placed
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def read_supply_pins(paths):
    """Supply pin rectangles (um) of each cell and block master, by pin name, with the master's size."""
    masters = {}
    for path in paths:
        master = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "size": None, "class": "", "pins": {}}
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
                # Macros and pad cells are taken whole, with their supply pins as grid shapes.
                if master["class"] in ("BLOCK", "CORE", "PAD") and master["size"]:
                    masters[master["name"]] = (*master["size"], master["pins"], master["class"] in ("BLOCK", "PAD"))
                master = pin = None
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1].rstrip(";")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "supply": False, "shapes": []}
            elif pin is not None and words[0] == "USE":
                pin["supply"] = words[1].rstrip(";") in ("POWER", "GROUND")
            elif pin is not None and words[0] == "LAYER":
                layer = words[1].rstrip(";")
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["supply"]:
                    master["pins"][pin["name"]] = pin["shapes"]
                pin = None
    return masters


def read_grid(path, nets, via_masters, masters):
    """Wire rectangles and via sites of the supply nets in a DEF, in um."""
    units = None
    vias = {}
    grid = {net: {"wires": [], "vias": [], "macro_pins": []} for net in nets}
    components = {}
    cells = []
    connections = {net: [] for net in nets}
    section = None
    entry = ""
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("VIAS "):
                    section = "VIAS"
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("SPECIALNETS "):
                    section = "SPECIALNETS"
                continue
            if line.startswith("END " + section):
                section = None
                continue
            entry += line
            if ";" not in line.split("#")[0]:
                continue
            text, entry = entry, ""
            if section == "VIAS":
                name = re.match(r"\s*-\s+(\S+)", text).group(1)
                rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
                if rule:
                    rows, columns = 1, 1
                    rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", text)
                    if rowcol:
                        rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
                    size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", text)
                    spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", text)
                    if not size or not spacing or re.search(r"\+\s*(ORIGIN|OFFSET|PATTERN)\b", text):
                        raise Fault(f"{path}: via {name}: cannot place its cuts")
                    half_x = (columns * int(size.group(1)) + (columns - 1) * int(spacing.group(1))) / units / 2
                    half_y = (rows * int(size.group(2)) + (rows - 1) * int(spacing.group(2))) / units / 2
                    vias[name] = {rule.group(2): (rows * columns, (-half_x, -half_y, half_x, half_y))}
                else:
                    vias[name] = cut_rectangles(re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                                           r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text), units)
            elif section == "COMPONENTS":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if found and place and found.group(2) in masters:
                    components[found.group(1)] = (found.group(2), int(place.group(1)) / units,
                                                  int(place.group(2)) / units, place.group(3))
                    if not masters[found.group(2)][3]:
                        cells.append(components[found.group(1)])
            else:
                found = re.match(r"\s*-\s+(\S+)", text)
                net = found.group(1) if found else None
                if net not in grid:
                    continue
                head = text.split("+", 1)[0]
                connections[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                parse_wiring(text, net, grid[net], units, vias, via_masters)
    if units is None:
        raise Fault(f"{path}: no UNITS")
    for net in nets:
        if not grid[net]["wires"]:
            raise Fault(f"{path}: no special wiring on net {net}")
        for instance, pin in connections[net]:
            if instance == "*":
                targets = [(name, pin) for name in components]
            elif instance in components:
                targets = [(instance, pin)]
            else:
                continue
            for name, pin_name in targets:
                master, x, y, orient = components[name]
                width, height, pins, block = masters[master]
                if not block:
                    continue
                for layer, box in pins.get(pin_name, []):
                    grid[net]["macro_pins"].append((layer, transform(box, orient, x, y, width, height), name))
    return grid, vias, cells


def parse_wiring(text, net, grid, units, vias, via_masters):
    body = text.split("+ ROUTED", 1)
    if len(body) < 2:
        raise Fault(f"net {net} has no ROUTED wiring")
    for piece in re.split(r"\bNEW\b|\+\s*ROUTED\b", "+ ROUTED" + body[1])[1:]:
        piece = piece.strip().rstrip(";").strip()
        found = re.match(r"(\S+)\s+(\d+)(.*)$", piece, re.S)
        if not found:
            raise Fault(f"net {net}: cannot read wiring '{piece[:80]}'")
        layer, width, rest = found.group(1), int(found.group(2)) / units, found.group(3)
        shape = re.search(r"\+\s*SHAPE\s+(\S+)", rest)
        shape = shape.group(1) if shape else "NONE"
        rest = re.sub(r"\+\s*SHAPE\s+\S+", "", rest)
        rest = re.sub(r"\+\s*MASK\s+\S+", "", rest)
        tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(\S+)", rest)
        points = []
        for x, y, word in tokens:
            if word:
                if not points:
                    raise Fault(f"net {net}: via {word} without a point")
                counts = vias.get(word) or via_masters.get(word)
                if counts is None:
                    raise Fault(f"net {net}: via {word} is defined neither in the DEF nor in the LEFs")
                px, py = points[-1]
                grid["vias"].append((word, px, py))
                continue
            previous = points[-1] if points else (None, None)
            px = previous[0] if x == "*" else int(x) / units
            py = previous[1] if y == "*" else int(y) / units
            points.append((px, py))
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            if ax != bx and ay != by:
                raise Fault(f"net {net}: diagonal wire on {layer} from ({ax}, {ay}) to ({bx}, {by})")
            half = width / 2
            grid["wires"].append((layer, (min(ax, bx) - half, min(ay, by) - half,
                                          max(ax, bx) + half, max(ay, by) + half), shape))


def record(worst, counted, excess, layer, amperes, limit, place, keep):
    counted[layer] = counted.get(layer, 0) + 1
    if amperes > limit:
        excess[layer] = excess.get(layer, 0) + 1
    items = worst.setdefault(layer, [])
    items.append((amperes, limit, place))
    if len(items) > keep:
        items.sort(key=lambda item: item[0] / item[1], reverse=True)
        del items[keep:]


class Index:
    """Rectangles of one layer in square bins, for point look-ups."""

    def __init__(self, boxes, step=20.0):
        self.step = step
        self.bins = {}
        for item in boxes:
            x0, y0, x1, y1 = item[0]
            for column in range(int(x0 // step), int(x1 // step) + 1):
                for row in range(int(y0 // step), int(y1 // step) + 1):
                    self.bins.setdefault((column, row), []).append(item)

    def containing(self, x0, y0, x1, y1, slack=0.002):
        found = []
        for item in self.bins.get((int(x0 // self.step), int(y0 // self.step)), []):
            bx0, by0, bx1, by1 = item[0]
            if (bx0 - slack <= min(x0, x1) and max(x0, x1) <= bx1 + slack and
                    by0 - slack <= min(y0, y1) and max(y0, y1) <= by1 + slack):
                found.append(item)
        return found

    def nearest(self, x, y, reach):
        best = None
        for column in range(int((x - reach) // self.step), int((x + reach) // self.step) + 1):
            for row in range(int((y - reach) // self.step), int((y + reach) // self.step) + 1):
                for item in self.bins.get((column, row), []):
                    bx0, by0, bx1, by1 = item[0]
                    distance = math.hypot(max(bx0 - x, 0, x - bx1), max(by0 - y, 0, y - by1))
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, item)
        return best


class CellPins:
    """Supply pin rectangles of the placed standard cells, looked up by point."""

    def __init__(self, cells, masters, step=20.0):
        self.masters = masters
        self.index = Index([(transform((0, 0, masters[m][0], masters[m][1]), orient, x, y,
                                       masters[m][0], masters[m][1]), (m, x, y, orient))
                            for m, x, y, orient in cells], step)

    def holding(self, net_pins, x, y, slack=0.002):
        found = []
        for box, (master, cx, cy, orient) in self.index.containing(x, y, x, y, slack):
            width, height, pins, block = self.masters[master]
            for pin in net_pins:
                for layer, rect in pins.get(pin, []):
                    bx0, by0, bx1, by1 = transform(rect, orient, cx, cy, width, height)
                    if bx0 - slack <= x <= bx1 + slack and by0 - slack <= y <= by1 + slack:
                        found.append((bx0, by0, bx1, by1))
        return found


def main():
    parser = argparse.ArgumentParser(description="Grid segments and via cuts against the DC current-density limits.")
    parser.add_argument("--run", required=True, help="sign-off run folder with ir/NET.current.csv and layout/final.def")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True,
                        help="cell and SRAM LEFs, for the supply pins of the cells and the supply bars of the macros")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the workload's currents")
    parser.add_argument("--limit-scale", type=float, default=1.0, help="factor on the LEF limits")
    parser.add_argument("--via-reach", type=float, default=3.0,
                        help="largest distance (um) from a via resistor's midpoint to the cuts of its via in the DEF")
    parser.add_argument("--current-csv", help="replaces ir/NET.current.csv, for one net only")
    parser.add_argument("--layout-def", help="the layout being judged; the run must have read the same one")
    parser.add_argument("--worst", type=int, default=1, help="places listed for each layer")
    args = parser.parse_args()

    faults = []
    try:
        limits, order = read_limits(args.tech_lef)
        via_masters = read_via_masters(args.tech_lef)
        masters = read_supply_pins(args.lef)
        layout = os.path.join(args.run, "layout", "final.def")
        if not os.path.isfile(layout):
            raise Fault(f"no layout {layout} in the run folder")
        grid, def_vias, cells = read_grid(layout, args.nets, via_masters, masters)
    except (OSError, Fault) as error:
        print(f"FAULT: {error}")
        print("current_density: 1 faults")
        return 1

    print(f"run: {args.run}, layout {layout}")
    if args.layout_def:
        # Die, component, net and special-net counts stand for the layout; the run writes its own DEF.
        run_summary, final_summary = ir_map.layout_summary(layout), ir_map.layout_summary(args.layout_def)
        print(f"run layout: {run_summary}; judged layout {args.layout_def}: {final_summary}")
        if run_summary != final_summary:
            faults.append(f"the run read another layout than {args.layout_def}")
    print(f"limits: {args.tech_lef}, DCCURRENTDENSITY AVERAGE"
          + (f", scaled by {args.limit_scale:g}" if args.limit_scale != 1 else ""))
    print(f"currents: the workload's, scaled by {args.scale:g}")
    print("wire width: from the run's DEF special wiring, and from the LEF supply pins of the SRAMs, pads and cells;"
          " other metal at the layer's minimum width")

    cut_below = {}
    for upper_index, name in enumerate(order):
        if limits[name]["type"] == "CUT" and 0 < upper_index < len(order) - 1:
            below = [layer for layer in order[:upper_index] if limits[layer]["type"] == "ROUTING"]
            above = [layer for layer in order[upper_index + 1:] if limits[layer]["type"] == "ROUTING"]
            if below and above:
                cut_below[(below[-1], above[0])] = name

    pin_index = None
    net_pins = {net: [net, net + "!"] for net in args.nets}
    pin_layer = next(name for name in order if limits[name]["type"] == "ROUTING")
    worst = {}
    counted = {}
    excess = {}
    for net in args.nets:
        source = args.current_csv if args.current_csv else os.path.join(args.run, "ir", f"{net}.current.csv")
        if not os.path.isfile(source):
            faults.append(f"{net}: no current file {source}")
            continue

        # SHAPES BY LAYER
        wires = {}
        for layer, box, shape in grid[net]["wires"]:
            wires.setdefault(layer, []).append((box, shape))
        for layer, box, name in grid[net]["macro_pins"]:
            wires.setdefault(layer, []).append((box, f"pin of {name}"))
        wire_index = {layer: Index(boxes) for layer, boxes in wires.items()}
        via_sites = {}
        for name, x, y in grid[net]["vias"]:
            via_sites.setdefault(name, []).append((x, y))
        via_index = {}
        via_totals = {}
        resistors = 0

        # SEGMENTS AND VIAS
        with open(source, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header != HEADER:
                faults.append(f"{source}: header {header} is not {HEADER}")
                continue
            for number, row in enumerate(reader, start=2):
                try:
                    if len(row) != 7:
                        raise ValueError(f"{len(row)} fields")
                    layer0, layer1 = row[0], row[3]
                    x0, y0, x1, y1 = (float(row[i]) for i in (1, 2, 4, 5))
                    amperes = float(row[6])
                    if not math.isfinite(amperes):
                        raise ValueError("current is not a number")
                except ValueError as error:
                    faults.append(f"{source}:{number}: cannot read {row}: {error}")
                    continue
                if layer0 not in limits or layer1 not in limits:
                    faults.append(f"{source}:{number}: unknown layer in {row}")
                    continue
                amperes = abs(amperes) * args.scale
                if layer0 == layer1:
                    if limits[layer0]["limit"] is None:
                        faults.append(f"{source}:{number}: {layer0} has no DCCURRENTDENSITY in the LEF")
                        continue
                    index = wire_index.get(layer0)
                    found = index.containing(x0, y0, x1, y1) if index else []
                    if found:
                        # The solver's nodes may sit off a wire's centre line, so a segment can run
                        # slightly askew; its longer extent gives the direction of the current.
                        horizontal = abs(x1 - x0) >= abs(y1 - y0)
                        width = min((box[3] - box[1]) if horizontal else (box[2] - box[0]) for box, shape in found)
                        name = layer0
                    elif layer0 == pin_layer:
                        # Off the rails the solver walks the cells' own supply pins, which the DEF does
                        # not hold. Each end must lie on a pin or a wire; the narrowest shape counts.
                        if pin_index is None:
                            pin_index = CellPins(cells, masters)
                        ends = []
                        for x, y in ((x0, y0), (x1, y1)):
                            shapes = pin_index.holding(net_pins[net], x, y) + [box for box, shape in
                                                                                index.containing(x, y, x, y)]
                            ends.append(shapes)
                        if not all(ends):
                            faults.append(f"{source}:{number}: no {net} pin or wire on {layer0} holds an end of "
                                          f"({x0}, {y0}) to ({x1}, {y1})")
                            continue
                        horizontal = abs(x1 - x0) >= abs(y1 - y0)
                        width = min((box[3] - box[1]) if horizontal else (box[2] - box[0])
                                    for shapes in ends for box in shapes)
                        name = f"{layer0} pins"
                    elif index and all(index.containing(x, y, x, y) for x, y in ((x0, y0), (x1, y1))):
                        # A segment that runs from one abutting pad cell into the next lies in no
                        # single shape; each end lies in one, and the narrower counts.
                        horizontal = abs(x1 - x0) >= abs(y1 - y0)
                        width = min((box[3] - box[1]) if horizontal else (box[2] - box[0])
                                    for x, y in ((x0, y0), (x1, y1)) for box, shape in index.containing(x, y, x, y))
                        name = layer0
                    elif limits[layer0]["width"] is not None:
                        # Via stacks from the rails to the straps, and the pads' own metal, hold
                        # short segments that no special wire of the DEF holds. They are judged at
                        # the layer's minimum width, which can only overstate their density.
                        width = limits[layer0]["width"]
                        name = f"{layer0} other"
                    else:
                        faults.append(f"{source}:{number}: no {net} wire on {layer0} holds the segment "
                                      f"({x0}, {y0}) to ({x1}, {y1}), and the LEF gives no width")
                        continue
                    limit = limits[layer0]["limit"] * args.limit_scale * width / 1000.0
                    place = f"{net} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), width {width:.2f} um"
                    record(worst, counted, excess, name, amperes, limit, place, args.worst)
                else:
                    cut = cut_below.get((layer0, layer1)) or cut_below.get((layer1, layer0))
                    if cut is None:
                        faults.append(f"{source}:{number}: no cut layer between {layer0} and {layer1}")
                        continue
                    if cut not in via_index:
                        boxes = []
                        for name, sites in via_sites.items():
                            counts = def_vias.get(name) or via_masters[name]
                            if cut not in counts:
                                continue
                            cuts, (bx0, by0, bx1, by1) = counts[cut]
                            for x, y in sites:
                                boxes.append(((x + bx0, y + by0, x + bx1, y + by1), (name, x, y, cuts)))
                        via_index[cut] = Index(boxes)
                    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
                    nearest = via_index[cut].nearest(middle_x, middle_y, args.via_reach)
                    if nearest is None:
                        faults.append(f"{source}:{number}: no {net} via on {cut} within {args.via_reach:g} um "
                                      f"of ({middle_x:.3f}, {middle_y:.3f})")
                        continue
                    key = (cut, nearest[1][1])
                    via_totals[key] = via_totals.get(key, 0.0) + amperes
                    resistors += 1

        print(f"{net}: {resistors} via resistors on {len(via_totals)} vias")

        # PER CUT
        # The solver may split one via array over several resistors, so their currents are summed per
        # via and shared equally among its cuts.
        for (cut, (name, x, y, cuts)), amperes in via_totals.items():
            if limits[cut]["limit"] is None:
                faults.append(f"{cut} has no DCCURRENTDENSITY in the LEF")
                continue
            limit = limits[cut]["limit"] * args.limit_scale * cuts / 1000.0
            place = f"{net} {name} at ({x:.2f}, {y:.2f}), {cuts} cuts"
            record(worst, counted, excess, cut, amperes, limit, place, args.worst)

    # REPORT BY LAYER
    print(f"{'layer':10} {'items':>8} {'current (mA)':>13} {'limit (mA)':>11} {'ratio':>7}   place")
    for layer in [name for layer in order for name in (layer, f"{layer} pins", f"{layer} other")]:
        if layer in limits and limits[layer]["limit"] is not None and layer not in worst:
            print(f"{layer:10} {0:8d}   no grid segment or via in the current files")
        worst.get(layer, []).sort(key=lambda item: item[0] / item[1], reverse=True)
        for amperes, limit, place in worst.get(layer, []):
            print(f"{layer:10} {counted[layer]:8d} {amperes * 1000:13.4f} {limit * 1000:11.4f} "
                  f"{amperes / limit:7.4f}   {place}")
        if worst.get(layer) and worst[layer][0][0] > worst[layer][0][1]:
            amperes, limit, place = worst[layer][0]
            faults.append(f"{layer}: {amperes * 1000:.4f} mA over {limit * 1000:.4f} mA "
                          f"(ratio {amperes / limit:.3f}) at {place}; {excess[layer]} over the limit")
    for fault in faults[:50]:
        print(f"FAULT: {fault}")
    if len(faults) > 50:
        print(f"FAULT: and {len(faults) - 50} more")
    print(f"current_density: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
