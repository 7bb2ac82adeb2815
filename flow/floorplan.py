#!/usr/bin/env python3
"""Write the outline, pad ring and macro placement of jaufen_ifm for the layout flow."""

import argparse
import csv
import math
import os
import re
import sys

# KIT GEOMETRY
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005
PAD_LENGTH = 180.0
PAD_WIDTH = 80.0
BONDPAD = 70.0
SEAL_OFFSET = 70.0
PADS_PER_SIDE = 21
RING_GAP = 40.0  # pad inner edge to core, holds the TopMetal1 and TopMetal2 core ring

# FLOORPLAN TARGETS
OUTLINE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "outline.mk")
HALO_PIN = 40.0
HALO_BACK = 10.0  # pinless backs of banks 1 and 2, so that rows for spare cells fit between them
HIST_CHANNEL = 160.0  # between pin edges
HIST_BACK_ROWS = 6
HIST_EAST_MARGIN = 80.0
HIST_NORTH_MARGIN = 80.0
TILT_CHANNEL = 120.0
TILT_HEIGHT_SHARE = 0.62
TLM_SOUTH_MARGIN = 60.0
MOUTH_DEPTH = 40.0

MACROS = {
    "hist": "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "tilt": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "tlm": "RM_IHPSG13_1P_256x16_c2_bm_bist",
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if found:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def netlist_masters(path):
    masters = {}
    for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", open(path).read(), re.M):
        if master not in ("module", "input", "output", "wire", "inout", "assign"):
            masters[master] = masters.get(master, 0) + 1
    return masters


def pad_masters(path):
    return dict((name, master) for master, name in
                re.findall(r"^\s*(sg13g2_IOPad\w+)\s+\\?(\S+)\s*\(", open(path).read(), re.M))


def snap(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def read_outline(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*=\s*(.*)", line)
        if found:
            settings[found.group(1)] = [float(v) for v in found.group(2).split()]
    return settings["DIE_AREA"], settings["CORE_AREA"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--outline", default=OUTLINE, help="die and core fixed at RTL freeze")
    args = parser.parse_args()

    # AREA FROM THE SYNTHESIZED NETLIST
    sizes = lef_sizes(args.lef)
    masters = netlist_masters(args.netlist)
    missing = sorted(m for m in masters if m not in sizes)
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing)}")
    cell_area = 0.0
    macro_area = 0.0
    scan_area = 0.0
    for master, count in masters.items():
        width, height = sizes[master]
        if master.startswith("sg13g2_IOPad"):
            continue
        if master.startswith("RM_IHPSG13"):
            macro_area += count * width * height
            continue
        cell_area += count * width * height
        # Flops are swapped for their scan twins after the floorplan; count them at that size.
        twin = re.sub(r"^sg13g2_dfrbp", "sg13g2_sdfrbp", master)
        if twin != master and twin in sizes:
            scan_area += count * (sizes[twin][0] * sizes[twin][1] - width * height)

    # OUTLINE FIXED AT RTL FREEZE
    # The synthesized area sets only the utilization written to floorplan.mk, never the outline.
    die_box, core_box = read_outline(args.outline)
    die = die_box[2]
    core_x0, core_y0, core_x1, core_y1 = core_box
    core_w = core_x1 - core_x0
    core_h = core_y1 - core_y0
    ring_min = PADS_PER_SIDE * PAD_WIDTH + 2 * PAD_LENGTH + 2 * (SEAL_OFFSET + BONDPAD)
    margin = SEAL_OFFSET + BONDPAD + PAD_LENGTH + RING_GAP
    if die_box[:2] != [0.0, 0.0] or die_box[3] != die or die < ring_min:
        sys.exit(f"floorplan: the die {die_box} is not a square of at least {ring_min:.0f} um at the origin")
    if min(core_x0, core_y0, die - core_x1, die - core_y1) < margin:
        sys.exit(f"floorplan: the core {core_box} leaves less than {margin:.0f} um for the pad ring")
    if not (on_grid(core_x0, SITE_WIDTH) and on_grid(core_w, SITE_WIDTH)
            and on_grid(core_y0, ROW_HEIGHT) and on_grid(core_h, ROW_HEIGHT)):
        sys.exit(f"floorplan: the core {core_box} is off the {SITE_WIDTH} um site and {ROW_HEIGHT} um row grid")

    # HISTORY COLUMN
    # South to north: bank 0 pins up, channel, bank 1 pins down, backs, bank 2 pins up, channel,
    # bank 3 pins down, in one column 80 um from the east core edge.
    hist_w, hist_h = sizes[MACROS["hist"]]
    hist_x = snap(core_x1 - HIST_EAST_MARGIN - hist_w - core_x0, SITE_WIDTH) + core_x0
    channel = snap_up(HIST_CHANNEL, ROW_HEIGHT)
    backs = snap_up(2 * HALO_BACK + HIST_BACK_ROWS * ROW_HEIGHT, ROW_HEIGHT)
    column_h = 4 * hist_h + 2 * channel + backs
    top = core_y1 - HIST_NORTH_MARGIN
    bank_y = [0.0] * 4
    bank_y[3] = snap(top - hist_h - core_y0, ROW_HEIGHT) + core_y0
    bank_y[2] = snap(bank_y[3] - channel - hist_h - core_y0, ROW_HEIGHT) + core_y0
    bank_y[1] = snap(bank_y[2] - backs - hist_h - core_y0, ROW_HEIGHT) + core_y0
    bank_y[0] = snap(bank_y[1] - channel - hist_h - core_y0, ROW_HEIGHT) + core_y0
    south_margin = bank_y[0] - core_y0
    if south_margin < HIST_NORTH_MARGIN:
        sys.exit(f"floorplan: the history column ({column_h:.1f} um) does not fit a core of {core_h:.1f} um")
    placements = []
    for bank, orient in enumerate(["MX", "R0", "MX", "R0"]):
        # Halo order: left bottom right top, as placed.
        if orient == "MX":
            halo = [HALO_PIN, HALO_BACK if bank == 2 else HALO_PIN, HALO_PIN, HALO_PIN]
        else:
            halo = [HALO_PIN, HALO_PIN, HALO_PIN, HALO_BACK if bank == 1 else HALO_PIN]
        placements.append(("hist", bank, hist_x, bank_y[bank], orient, halo))

    # TILT TABLES
    # Face to face in the west half, with the coefficient fetch between their pin edges.
    tilt_w, tilt_h = sizes[MACROS["tilt"]]
    west_end = hist_x - HALO_PIN
    tilt_x = snap((core_x0 + west_end - tilt_w) / 2 - core_x0, SITE_WIDTH) + core_x0
    pair_h = 2 * tilt_h + TILT_CHANNEL
    tilt_y0 = snap(core_y0 + TILT_HEIGHT_SHARE * core_h - pair_h / 2 - core_y0, ROW_HEIGHT) + core_y0
    tilt_y1 = snap_up(tilt_y0 + tilt_h + TILT_CHANNEL - core_y0, ROW_HEIGHT) + core_y0
    placements.append(("tilt", 0, tilt_x, tilt_y0, "MX", [HALO_PIN] * 4))
    placements.append(("tilt", 1, tilt_x, tilt_y1, "R0", [HALO_PIN] * 4))

    # TELEMETRY BUFFERS
    # South centre, pins up toward the telemetry logic, west of the history column's halo.
    tlm_w, tlm_h = sizes[MACROS["tlm"]]
    tlm_y = snap_up(TLM_SOUTH_MARGIN, ROW_HEIGHT) + core_y0
    tlm_x1 = snap(hist_x - 2 * HALO_PIN - tlm_w - core_x0, SITE_WIDTH) + core_x0
    tlm_x0 = snap(tlm_x1 - 2 * HALO_PIN - tlm_w - core_x0, SITE_WIDTH) + core_x0
    placements.append(("tlm", 0, tlm_x0, tlm_y, "MX", [HALO_PIN] * 4))
    placements.append(("tlm", 1, tlm_x1, tlm_y, "MX", [HALO_PIN] * 4))

    # SOFT BLOCKAGES IN THE CHANNEL MOUTHS
    mouths = []
    for lower, upper in ((0, 1), (2, 3)):
        y0 = bank_y[lower] + hist_h
        y1 = bank_y[upper]
        mouths.append((hist_x, y0, hist_x + MOUTH_DEPTH, y1))
        mouths.append((hist_x + hist_w - MOUTH_DEPTH, y0, hist_x + hist_w, y1))

    os.makedirs(args.out, exist_ok=True)
    util = (cell_area + scan_area + macro_area) / (core_w * core_h)
    with open(os.path.join(args.out, "floorplan.mk"), "w") as out:
        out.write(f"export DIE_AREA = 0 0 {die:.3f} {die:.3f}\n")
        out.write(f"export CORE_AREA = {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}\n")
        out.write(f"export FLOORPLAN_CELL_AREA = {cell_area:.1f}\n")
        out.write(f"export FLOORPLAN_SCAN_AREA = {scan_area:.1f}\n")
        out.write(f"export FLOORPLAN_MACRO_AREA = {macro_area:.1f}\n")
        out.write(f"export FLOORPLAN_UTILIZATION = {util:.4f}\n")

    # PAD RING
    sides = {"west": [], "north": [], "east": [], "south": []}
    cells = {}
    with open(args.pins) as table:
        for row in csv.DictReader(table):
            sides[row["side"]].append((int(row["site"]), row["instance"]))
            cells[row["instance"]] = row["cell"]
    placed = pad_masters(args.netlist)
    if sorted(placed) != sorted(cells):
        sys.exit(f"floorplan: the pin table and the netlist name other pads: "
                 f"{', '.join(sorted(set(placed) ^ set(cells)))}")
    swaps = [(name, cells[name]) for name in sorted(cells) if cells[name] != placed[name]]
    for name, cell in swaps:
        if sizes.get(cell) != sizes.get(placed[name]):
            sys.exit(f"floorplan: {name} can't become {cell}, whose footprint differs from {placed[name]}")
    with open(os.path.join(args.out, "pads.tcl"), "w") as out:
        if swaps:
            # The RTL names one pad cell for every output; the pin table may give another of the
            # same footprint and function, with a drive that suits the board.
            out.write("# PAD CELLS OF THE PIN TABLE\n")
            out.write("set block [ord::get_db_block]\n")
            for name, cell in swaps:
                out.write(f"[$block findInst {name}] swapMaster [[ord::get_db] findMaster {cell}]\n")
            out.write("\n")
        out.write("# PAD ROWS\n")
        out.write(f"make_fake_io_site -name IOLibSite -width 1 -height {PAD_LENGTH}\n")
        out.write(f"make_fake_io_site -name IOLibCSite -width {PAD_LENGTH} -height {PAD_LENGTH}\n")
        out.write("make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite "
                  f"-offset {SEAL_OFFSET + BONDPAD}\n\n")
        out.write("# PADS IN PIN-TABLE ORDER\n")
        out.write("# West and east run south to north, north and south west to east.\n")
        for side in ("west", "north", "east", "south"):
            names = [name for _, name in sorted(sides[side])]
            if len(names) != PADS_PER_SIDE:
                sys.exit(f"floorplan: {side} side has {len(names)} pads")
            out.write(f"place_pads -row IO_{side.upper()} -mode uniform \\\n  " + " \\\n  ".join(names) + "\n")
        out.write("\n# CORNERS AND FILLERS\n")
        out.write("place_corners sg13g2_Corner\n")
        fillers = "sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 " \
                  "sg13g2_Filler400 sg13g2_Filler200"
        for side in ("north", "east", "south", "west"):
            out.write(f"place_io_fill -row IO_{side.upper()} {fillers}\n")
        # The pad ring's rails take the chip's supply nets before abutment joins them; otherwise
        # abutment makes rail nets of its own, which no strap can reach from the core ring.
        out.write("\n# SUPPLY NETS OF THE PAD RING\n")
        for net, pin, kind in (("VDD", "vdd", "-power"), ("VSS", "vss", "-ground"),
                               ("IOVDD", "iovdd", "-power"), ("IOVSS", "iovss", "-ground")):
            out.write(f"add_global_connection -net {net} -pin_pattern {{^{pin}$}} {kind}\n")
        out.write("global_connect\n")
        out.write("connect_by_abutment\n\n")
        out.write("# BOND PADS\n")
        every = [name for side in sides.values() for _, name in sorted(side)]
        out.write(f"place_bondpad -bond bondpad_70x70 -offset {{5.0 {-BONDPAD}}} \\\n  "
                  + " \\\n  ".join(every) + "\n")
        out.write("remove_io_rows\n")

    # MACROS BY QUERY
    with open(os.path.join(args.out, "macros.tcl"), "w") as out:
        out.write("set block [ord::get_db_block]\n\n")
        out.write("# FIND THE MACROS\n")
        out.write("set found {}\n")
        out.write("foreach inst [$block getInsts] {\n")
        out.write("  set master [[$inst getMaster] getName]\n")
        for kind, master in MACROS.items():
            pattern = {"hist": "u_hist_bank_", "tilt": "u_tilt_table_", "tlm": "u_tlm_buf_"}[kind]
            out.write(f"  if {{$master eq \"{master}\" && [regexp {{{pattern}(\\d+)}} [$inst getName] -> index]}} {{\n")
            out.write(f"    dict set found {kind},$index $inst\n")
            out.write("  }\n")
        out.write("}\n")
        out.write(f"if {{[dict size $found] != {len(placements)}}} {{\n")
        out.write(f"  utl::error FLW 1 \"found [dict size $found] of the {len(placements)} macros: [dict keys $found]\"\n")
        out.write("}\n\n")
        out.write("# PLACE, FIX AND SURROUND WITH HALOS\n")
        out.write("# Halos are left, bottom, right and top as placed. Hard blockages keep cells out of them.\n")
        out.write("set dbu [$block getDbUnitsPerMicron]\n")
        out.write("proc to_dbu {value} { return [expr {round($value * $::dbu)}] }\n")
        out.write("set ::dbu $dbu\n")
        for kind, index, x, y, orient, halo in placements:
            out.write(f"set inst [dict get $found {kind},{index}]\n")
            out.write(f"place_macro -macro_name [$inst getName] -location {{{x:.3f} {y:.3f}}} "
                      f"-orientation {orient} -exact\n")
            out.write("$inst setPlacementStatus FIRM\n")
            w, h = sizes[MACROS[kind]]
            left, bottom, right, top_halo = halo
            out.write(f"set_macro_halo -macro_name [$inst getName] -halo {{{left} {bottom} {right} {top_halo}}}\n")
            box = (x - left, y - bottom, x + w + right, y + h + top_halo)
            out.write("odb::dbBlockage_create $block " + " ".join(f"[to_dbu {v:.3f}]" for v in box) + "\n")
        out.write("\n# CHANNEL MOUTHS\n")
        out.write("# Soft blockages keep global placement from filling the mouths that the channel wires pass.\n")
        for box in mouths:
            out.write("set mouth [odb::dbBlockage_create $block " + " ".join(f"[to_dbu {v:.3f}]" for v in box) + "]\n")
            out.write("$mouth setSoft\n")

    print(f"die {die:.0f} um, core {core_w:.2f} x {core_h:.2f} um, cells {cell_area:.0f} um2 "
          f"+ scan {scan_area:.0f} um2, macros {macro_area:.0f} um2, utilization {100 * util:.1f}%, "
          f"history column {column_h:.1f} um with {south_margin:.1f} um below, "
          f"{len(swaps)} pads given the pin table's cell")


if __name__ == "__main__":
    main()
