#!/usr/bin/env python3
"""Print the [power] feed points of signoff/jaufen_ifm.toml from a DEF of the chip.

Each core supply pad feeds the TopMetal2 core ring of its net at the point that faces the pad's
centre. The points are printed as TOML for the sign-off configuration.
"""

import argparse
import re
import sys

PADS = {"VDD": "u_pad_vdd_", "VSS": "u_pad_vss_"}
PAD_LENGTH = 180.0


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    pads = {}
    for name, x, y, orient in re.findall(r"- (u_pad_v(?:dd|ss)_\w+) \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        pads[name] = (float(x) / units, float(y) / units, orient)
    rings = {}
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        if net not in PADS:
            continue
        for x0, y0, x1, y1 in re.findall(r"TopMetal2 \d+ \+ SHAPE RING \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
            rings.setdefault(net, []).append([float(v) / units for v in (x0, y0, x1, y1)])
    return die, pads, rings


def feed_point(pad, segments, die):
    x, y, orient = pad
    width, height = die[2], die[3]
    # The orientation gives the side; the pad's centre along the edge is 40 um in.
    side = {"FW": "west", "E": "west", "W": "east", "FE": "east", "N": "south", "FN": "south",
            "S": "north", "FS": "north"}[orient]
    along = y + 40.0 if side in ("west", "east") else x + 40.0
    for x0, y0, x1, y1 in segments:
        vertical = x0 == x1
        if side == "west" and vertical and x0 < width / 2:
            return x0, along
        if side == "east" and vertical and x0 > width / 2:
            return x0, along
        if side == "south" and not vertical and y0 < height / 2:
            return along, y0
        if side == "north" and not vertical and y0 > height / 2:
            return along, y0
    sys.exit(f"power_sources: no ring segment faces the {side} pad at {x:.1f} {y:.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    die, pads, rings = read_def(args.def_file)
    for net, prefix in PADS.items():
        names = sorted(name for name in pads if name.startswith(prefix))
        if len(names) != 6 or net not in rings:
            sys.exit(f"power_sources: {net} has {len(names)} pads and {len(rings.get(net, []))} ring segments")
        points = [feed_point(pads[name], rings[net], die) for name in names]
        items = ", ".join(f'["TopMetal2", {x:.2f}, {y:.2f}]' for x, y in points)
        print(f"sources.{net} = [{items}]")


if __name__ == "__main__":
    main()
