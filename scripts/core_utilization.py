#!/usr/bin/env python3
import argparse
import re
import sys

import layout_def

TARGET = 52.0
TOLERANCE = 0.11  # points; one site of width and one row of height move it 0.117 on this core


def netlist_masters(path):
    masters = {}
    for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", open(path).read(), re.M):
        if master not in ("module", "input", "output", "wire", "inout", "assign"):
            masters[master] = masters.get(master, 0) + 1
    return masters


def synthesized_areas(path, masters, faults):
    """Standard cells, the growth of the scan swap and macros, as the outline was sized at RTL freeze."""
    cells = scan = macros = 0.0
    cell_count = flop_count = macro_count = 0
    for name, count in sorted(netlist_masters(path).items()):
        master = masters.get(name)
        if master is None:
            faults.append(f"no LEF for {name} ({count} in {path})")
            continue
        if master.kind.startswith("PAD"):
            continue
        if layout_def.is_macro(master):
            macros += count * master.area
            macro_count += count
        elif layout_def.is_standard_cell(master):
            cells += count * master.area
            cell_count += count
            # Each flop is swapped for its scan twin of the same drive after the floorplan.
            twin = masters.get(re.sub(r"^sg13g2_dfrbp", "sg13g2_sdfrbp", name))
            if twin is not None and twin is not master:
                scan += count * (twin.area - master.area)
                flop_count += count
        else:
            faults.append(f"{name} is of class {master.kind or 'none'}, neither a cell, a macro nor a pad")
    return cells, cell_count, scan, flop_count, macros, macro_count


def main():
    parser = argparse.ArgumentParser(description="Core utilization of the synthesized netlist and of a layout DEF.")
    layout_def.add_arguments(parser)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, before the scan swap")
    args = parser.parse_args()
    layout = layout_def.load(args)
    masters, _ = layout_def.read_lef(args.lef)
    faults = []

    x0, y0, x1, y1 = layout.core
    print(f"core: {x1 - x0:.2f} x {y1 - y0:.2f} um, {layout.core_area:.0f} um2 ({args.def_path})")

    # AT THE FREEZE DEFINITION
    cells, cell_count, scan, flop_count, macros, macro_count = synthesized_areas(args.netlist, masters, faults)
    frozen = 100 * (cells + scan + macros) / layout.core_area
    print(f"synthesis: {cell_count} standard cells, {cells:.0f} um2, scan swap of {flop_count} flops "
          f"+{scan:.0f} um2, {macro_count} macros, {macros:.0f} um2 ({args.netlist})")
    print(f"utilization at freeze: {frozen:.2f}% (target {TARGET:g}% within {TOLERANCE:g} points)")
    if abs(frozen - TARGET) > TOLERANCE:
        faults.append(f"utilization at freeze {frozen:.2f}% is off {TARGET:g}% by more than {TOLERANCE:g} points")

    # ROUTED, FOR INFORMATION
    placed = decap = fill = placed_macros = 0.0
    placed_count = 0
    for component in layout.components.values():
        master = component.master
        if layout_def.is_macro(master):
            placed_macros += master.area
        elif re.search(args.decap, master.name):
            decap += master.area
        elif master.kind.startswith("CORE SPACER"):
            fill += master.area
        elif layout_def.is_standard_cell(master):
            placed += master.area
            placed_count += 1
    routed = 100 * (placed + placed_macros) / layout.core_area
    with_decap = 100 * (placed + decap + placed_macros) / layout.core_area
    print(f"layout: {placed_count} standard cells, {placed:.0f} um2, macros {placed_macros:.0f} um2, "
          f"decap {decap:.0f} um2, fill {fill:.0f} um2 not counted")
    print(f"utilization of the layout: {routed:.2f}%, {with_decap:.2f}% with decap (information)")

    for fault in faults:
        print(f"FAULT: {fault}")
    print(f"core_utilization: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
