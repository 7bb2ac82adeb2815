#!/usr/bin/env python3
"""Print the [power] feed points of signoff/jaufen_ifm.toml from a DEF of the chip.

The core supply pads feed the pad ring's vdd and vss rails, and straps at the pad pitch join those
rails to the core ring. Each pad is fed, as far as the drop analysis can see, at the straps of its
net that land on the rail next to it: the nearest on each side, up to one pad pitch and a half from
the pad's centre. A feed point sits on the strap's end over the rail, where its TopVia2 lands.
"""

import argparse
import re
import sys

PADS = {"VDD": "u_pad_vdd_", "VSS": "u_pad_vss_"}
PAD_WIDTH = 80.0
PAD_PITCH_LIMIT = 140.0   # one pad pitch (93 um) and a half
RAIL_DEPTH = 9.0          # from the strap's outer end to the middle of the 18 um rail


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pads = {}
    for name, x, y, orient in re.findall(r"- (u_pad_v(?:dd|ss)_\w+) \S+ \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text):
        pads[name] = (float(x) / units, float(y) / units, orient)
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        if net not in PADS:
            continue
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(TopMetal\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            box = [float(v) / units for v in (x0, y0, x1, y1)]
            straps.setdefault(net, []).append((layer, float(width) / units, box))
    return die, pads, straps


def pad_side(pad, die):
    x, y, _ = pad
    gaps = {"west": x, "east": die[2] - x, "south": y, "north": die[3] - y}
    return min(gaps, key=gaps.get)


def pad_straps(pad, side, segments, die):
    """Straps of the pad's side that leave the core ring for the pad rails."""
    x, y, _ = pad
    found = []
    for layer, width, (x0, y0, x1, y1) in segments:
        horizontal = y0 == y1
        if side == "west" and horizontal and min(x0, x1) < x + 180.0 + 1.0 and min(x0, x1) >= x:
            found.append((layer, abs(y0 - (y + PAD_WIDTH / 2)), min(x0, x1) + RAIL_DEPTH, y0))
        elif side == "east" and horizontal and max(x0, x1) > x - 1.0 and max(x0, x1) <= x + 180.0:
            found.append((layer, abs(y0 - (y + PAD_WIDTH / 2)), max(x0, x1) - RAIL_DEPTH, y0))
        elif side == "south" and not horizontal and min(y0, y1) < y + 180.0 + 1.0 and min(y0, y1) >= y:
            found.append((layer, abs(x0 - (x + PAD_WIDTH / 2)), x0, min(y0, y1) + RAIL_DEPTH))
        elif side == "north" and not horizontal and max(y0, y1) > y - 1.0 and max(y0, y1) <= y + 180.0:
            found.append((layer, abs(x0 - (x + PAD_WIDTH / 2)), x0, max(y0, y1) - RAIL_DEPTH))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    die, pads, straps = read_def(args.def_file)
    for net, prefix in PADS.items():
        names = sorted(name for name in pads if name.startswith(prefix))
        if len(names) != 6:
            sys.exit(f"power_sources: {net} has {len(names)} core supply pads, expected 6")
        points = []
        for name in names:
            pad = pads[name]
            side = pad_side(pad, die)
            # Pads on the west and east sides are rotated: their placed origin is the lower left corner.
            centre = pad[1] + PAD_WIDTH / 2 if side in ("west", "east") else pad[0] + PAD_WIDTH / 2
            near = [s for s in pad_straps(pad, side, straps.get(net, []), die) if s[1] <= PAD_PITCH_LIMIT]
            below = sorted((s for s in near if (s[3] if side in ("west", "east") else s[2]) <= centre),
                           key=lambda s: s[1])[:1]
            above = sorted((s for s in near if (s[3] if side in ("west", "east") else s[2]) > centre),
                           key=lambda s: s[1])[:1]
            chosen = below + above
            if not chosen:
                sys.exit(f"power_sources: no {net} strap lands within {PAD_PITCH_LIMIT} um of {name}")
            points += [(layer, x, y) for layer, _, x, y in chosen]
        items = ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in points)
        print(f"sources.{net} = [{items}]")


if __name__ == "__main__":
    main()
