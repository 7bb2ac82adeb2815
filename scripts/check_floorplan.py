#!/usr/bin/env python3
"""Hold the placed DEF and the flow settings to the floorplan and scan targets of jaufen_ifm."""

import argparse
import csv
import glob
import os
import re
import sys

import core_utilization
import power_sources

HALO_PIN = 40.0
HALO_BACK = 10.0
HIST_CHANNEL = 160.0
HIST_EAST_MARGIN = 80.0
CHAINS = 8
SIGNAL_LAYERS = ("Metal1", "Metal5")
SUPPLY_TOP = "TopMetal2"
HIST = "RM_IHPSG13_1P_1024x64_c2_bm_bist"


def lef_sizes():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    paths = glob.glob(os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"))
    paths += glob.glob(os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"))
    paths += glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_*.lef"))
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if found:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(n) * float(step) / units)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not found:
            continue
        name, master = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [float(v) / units for v in halo.groups()] if halo else None,
        }
    blockages = []
    for entry in section(text, "BLOCKAGES").split(";"):
        if "PLACEMENT" in entry:
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if rect:
                blockages.append(("SOFT" in entry, [float(v) / units for v in rect.groups()]))
    nets = {}
    for entry in section(text, "NETS").split(";"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if found:
            nets[found.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", section(text, "SPECIALNETS")))
    return die, rows, components, blockages, nets, special_layers


def ring_sides(path):
    """Layers of the core ring's wires on each side, for each supply net."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    sides = {}
    for entry in section(text, "SPECIALNETS").split(";"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if not found:
            continue
        net = found.group(1)
        for layer, x0, y0, x1, y1 in re.findall(
                r"(\w+) \d+ \+ SHAPE RING \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", entry):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (float(v) / units for v in (x0, y0, x1, y1))
            if y0 == y1:
                side = "north" if y0 > middle[1] else "south"
            else:
                side = "east" if x0 > middle[0] else "west"
            sides.setdefault(net, {}).setdefault(side, set()).add(layer)
    return sides


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


# Hold repair after the tree puts delay cells on scan paths, so they count as buffers.
BUFFERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")


def loads_through_buffers(net, nets, pin_net, components):
    """Cell pins that a net reaches through the resizer's buffers, delay cells and inverter pairs."""
    found = []
    todo = [net]
    while todo:
        for comp, pin in nets.get(todo.pop(), []):
            master = components.get(comp, {}).get("master", "")
            if master.startswith(BUFFERS) and pin == "A":
                out = pin_net.get((comp, "X")) or pin_net.get((comp, "Y"))
                if out:
                    todo.append(out)
            elif comp != "PIN":
                found.append((comp, pin))
    return found


def source_through_buffers(net, nets, pin_net, components):
    for _ in range(64):
        drivers = [(c, p) for c, p in nets.get(net, []) if p in ("X", "Y")
                   and components.get(c, {}).get("master", "").startswith(BUFFERS)]
        if not drivers:
            return net
        net = pin_net.get((drivers[0][0], "A"))
    return net


def special_connections(path):
    """Instance pins named in each special net's header, '*' for every instance."""
    text = section(open(path).read(), "SPECIALNETS")
    found = {}
    for entry in re.split(r"\n\s*- ", text)[1:]:
        header = entry.split("+")[0]
        found[entry.split()[0]] = set(re.findall(r"\( (\S+) (\S+) \)", header))
    return found


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.mk written by flow/floorplan.py")
    parser.add_argument("--outline", default="flow/outline.mk", help="die and core fixed at RTL freeze")
    args = parser.parse_args()

    faults = []
    sizes = lef_sizes()
    die, rows, components, blockages, nets, special_layers = read_def(args.def_path)
    settings = read_settings(args.config)
    planned = read_settings(args.floorplan)
    outline = read_settings(args.outline)

    # OUTLINE
    # The die and the core (the rows' extent) must be the figures fixed at RTL freeze, within half a
    # database unit.
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 3.78]
    for name, found in (("DIE_AREA", die), ("CORE_AREA", core)):
        fixed = [float(v) for v in outline[name].split()]
        if any(abs(a - b) > 0.0005 for a, b in zip(found, fixed)):
            shown = " ".join(f"{v:.3f}" for v in found)
            faults.append(f"{'die' if name == 'DIE_AREA' else 'core'} is {shown}, not the fixed {outline[name]}")
    print(f"outline: die {' '.join(f'{v:.3f}' for v in die)}, core {' '.join(f'{v:.3f}' for v in core)} um")

    # UTILIZATION
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for comp in components.values():
        master = comp["master"]
        if master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")) or master not in sizes:
            continue
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macros += width * height
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cells += width * height
    synthesized = 100 * float(planned["FLOORPLAN_UTILIZATION"])
    print(f"utilization: {synthesized:.2f}% of synthesis with the scan swap; placed "
          f"{100 * (cells + macros) / core_area:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, "
          f"core {core_area:.0f} um2)")
    if abs(synthesized - core_utilization.TARGET) > core_utilization.TOLERANCE:
        faults.append(f"synthesis fills {synthesized:.2f}% of the core, not {core_utilization.TARGET:g}% "
                      f"within {core_utilization.TOLERANCE:g} points")

    # MACROS: ORIENTATION, KEEP-OUTS, HISTORY COLUMN
    boxes = {}
    for name, comp in components.items():
        if not comp["master"].startswith("RM_IHPSG13"):
            continue
        if comp["orient"] not in ("N", "FS"):
            faults.append(f"{name} is {comp['orient']}, not unrotated (R0 or MX)")
        if comp["status"] not in ("FIXED", "FIRM", "PLACED"):
            faults.append(f"{name} is not placed")
            continue
        width, height = sizes[comp["master"]]
        boxes[name] = [comp["x"], comp["y"], comp["x"] + width, comp["y"] + height]
        if not (core[0] <= boxes[name][0] and boxes[name][2] <= core[2] and core[1] <= boxes[name][1]
                and boxes[name][3] <= core[3]):
            faults.append(f"{name} lies outside the core")
    banks = {}
    for name, comp in components.items():
        found = re.search(r"u_hist_bank_(\d+)", name)
        if found and comp["master"] == HIST:
            banks[int(found.group(1))] = name
    if sorted(banks) != [0, 1, 2, 3]:
        faults.append(f"history banks found: {sorted(banks)}")
    else:
        for bank, orient in zip(range(4), ("FS", "N", "FS", "N")):
            if components[banks[bank]]["orient"] != orient:
                faults.append(f"history bank {bank} is {components[banks[bank]]['orient']}, planned {orient}")
        ys = [boxes[banks[b]] for b in range(4)]
        for lower, upper in ((0, 1), (2, 3)):
            channel = ys[upper][1] - ys[lower][3]
            if channel < HIST_CHANNEL:
                faults.append(f"channel between banks {lower} and {upper} is {channel:.1f} um")
            print(f"history channel {lower}-{upper}: {channel:.1f} um between pin edges")
        east = core[2] - max(box[2] for box in ys)
        if east < HIST_EAST_MARGIN - 0.5:
            faults.append(f"history column is {east:.1f} um from the east core edge")
        if len({round(box[0], 3) for box in ys}) != 1:
            faults.append("history banks are not in one column")

    # Halos: a hard placement blockage around each macro, and no cell inside it.
    for name, box in boxes.items():
        halo = [HALO_PIN] * 4
        found = re.search(r"u_hist_bank_(\d+)", name)
        if found and found.group(1) == "1":
            halo[3] = HALO_BACK
        if found and found.group(1) == "2":
            halo[1] = HALO_BACK
        keepout = [box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]]
        hard = [b for soft, b in blockages if not soft]
        if not any(all(abs(k - b[i]) < 0.01 for i, k in enumerate(keepout)) for b in hard):
            faults.append(f"{name} has no keep-out of {halo} um (left bottom right top)")
        for cell, comp in components.items():
            master = comp["master"]
            if not master.startswith("sg13g2_") or master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
                continue
            if comp["x"] is None:
                continue
            width, height = sizes.get(master, (0.0, 0.0))
            if overlaps(keepout, [comp["x"], comp["y"], comp["x"] + width, comp["y"] + height]):
                faults.append(f"cell {cell} lies in the keep-out of {name}")
                break
    print(f"macros: {len(boxes)} checked for orientation and keep-outs, {sum(1 for s, _ in blockages if s)} soft channel blockages")

    # PAD ORDER
    sides = {"west": [], "north": [], "east": [], "south": []}
    with open(args.pins) as table:
        for row in csv.DictReader(table):
            sides[row["side"]].append((int(row["site"]), row["instance"]))
    for side, pads in sides.items():
        placed = []
        for site, name in sorted(pads):
            comp = components.get(name)
            if comp is None or comp["x"] is None:
                faults.append(f"pad {name} is missing or unplaced")
                continue
            x, y = comp["x"], comp["y"]
            on_side = {"west": x < die[2] / 4, "east": x > 3 * die[2] / 4,
                       "south": y < die[3] / 4, "north": y > 3 * die[3] / 4}[side]
            if not on_side:
                faults.append(f"pad {name} is not on the {side} side")
            placed.append(y if side in ("west", "east") else x)
        if placed != sorted(placed):
            faults.append(f"{side} pads are out of the pin table's order")
    print(f"pads: {sum(len(p) for p in sides.values())} on their sides in the pin table's order")

    # LAYERS
    if (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) != SIGNAL_LAYERS:
        faults.append(f"signal layers {settings.get('MIN_ROUTING_LAYER')}..{settings.get('MAX_ROUTING_LAYER')}")
    if SUPPLY_TOP not in special_layers:
        faults.append(f"the supply has no {SUPPLY_TOP} wire")
    print(f"layers: signals {settings.get('MIN_ROUTING_LAYER')}..{settings.get('MAX_ROUTING_LAYER')}, "
          f"supply up to {SUPPLY_TOP}")

    # CORE RING
    # The ring is TopMetal2 on every side, for both supplies.
    rings = ring_sides(args.def_path)
    for net in ("VDD", "VSS"):
        for side in ("west", "north", "east", "south"):
            layers = rings.get(net, {}).get(side, set())
            if not layers:
                faults.append(f"the {net} ring has no wire on the {side} side")
            elif layers != {SUPPLY_TOP}:
                faults.append(f"the {net} ring is {', '.join(sorted(layers))} on the {side} side, not {SUPPLY_TOP}")
    print("core ring: " + ", ".join(f"{net} {side} {'/'.join(sorted(rings.get(net, {}).get(side, set()))) or 'none'}"
                                    for net in ("VDD", "VSS") for side in ("west", "north", "east", "south")))

    # SUPPLY PADS
    # Each core supply pad must sit on VDD or VSS itself, and a strap of that net must join the pad
    # ring's rail to the core ring within one pad pitch and a half of the pad.
    supplies = special_connections(args.def_path)
    ring_nets = sorted(net for net in supplies if net.endswith("_RING"))
    if ring_nets:
        faults.append(f"the pad ring has nets of its own: {', '.join(ring_nets)}")
    pad_die, supply_pads, straps = power_sources.read_def(args.def_path)
    fed = 0
    for name, pad in sorted(supply_pads.items()):
        net = "VDD" if name.startswith(power_sources.PADS["VDD"]) else "VSS"
        pin = net.lower()
        if not {("*", pin), (name, pin)} & supplies.get(net, set()):
            faults.append(f"{name} is not on {net}")
            continue
        side = power_sources.pad_side(pad, pad_die)
        near = [s for s in power_sources.pad_straps(pad, side, straps.get(net, []), pad_die)
                if s[1] <= power_sources.PAD_PITCH_LIMIT]
        if not near:
            faults.append(f"no {net} strap joins the rail at {name} to the core ring")
            continue
        fed += 1
    print(f"supply pads: {fed} of {len(supply_pads)} on their net with a strap to the core ring")

    # SCAN CHAINS
    pin_net = {}
    for net, pins in nets.items():
        for comp, pin in pins:
            pin_net[(comp, pin)] = net
    flops = [name for name, comp in components.items() if comp["master"].startswith("sg13g2_sdfrbp")]
    stitched = [name for name in flops if (name, "SCD") in pin_net]
    if not stitched:
        print(f"scan: {len(flops)} scan flops, not stitched yet")
    else:
        scan_en = pin_net.get(("u_pad_scan_en", "p2c"))
        loose = [name for name in flops
                 if source_through_buffers(pin_net.get((name, "SCE")), nets, pin_net, components) != scan_en]
        if loose:
            faults.append(f"{len(loose)} scan flops with SCE off scan_en, such as {loose[0]}")
        seen = set()
        for k in range(CHAINS):
            net = pin_net.get((f"u_pad_adc_data_{k}", "p2c"))
            tail_net = pin_net.get((f"u_pad_dac_data_{k}", "c2p"))
            tail = None
            for _ in range(16):
                drivers = [c for c, p in nets.get(tail_net, []) if p in ("Q", "X", "Y")]
                if not drivers:
                    break
                if components[drivers[0]]["master"].startswith("sg13g2_sdfrbp"):
                    tail = drivers[0]
                    break
                tail_net = pin_net.get((drivers[0], "A"))
            length = 0
            last = None
            while net is not None and length <= len(flops):
                successors = [c for c, p in loads_through_buffers(net, nets, pin_net, components) if p == "SCD"
                              or (p == "D" and components[c]["master"].startswith("sg13g2_dllrq"))]
                if len(successors) != 1:
                    if successors:
                        faults.append(f"chain {k} forks at net {net}")
                    break
                nxt = successors[0]
                if components[nxt]["master"].startswith("sg13g2_dllrq"):
                    net = pin_net.get((nxt, "Q"))
                    continue
                if nxt in seen:
                    faults.append(f"chain {k} reaches {nxt} a second time")
                    break
                seen.add(nxt)
                last = nxt
                length += 1
                net = pin_net.get((nxt, "Q"))
                if nxt == tail:
                    break
            if last != tail or tail is None:
                faults.append(f"chain {k} ends on {last}, not on the flop that drives dac_data[{k}] ({tail})")
            if last and re.search(r"stage_q\\?\[0\\?\]", last):
                faults.append(f"chain {k} ends on a synchronizer's first stage")
            print(f"scan chain {k}: {length} flops, adc_data[{k}] to {last}")
        missing = len(flops) - len(seen)
        if missing:
            faults.append(f"{missing} scan flops are on no chain")

    for fault in faults:
        print(f"FAULT: {fault}")
    print(f"check_floorplan: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
