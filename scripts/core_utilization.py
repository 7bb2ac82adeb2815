#!/usr/bin/env python3
import argparse
import re
import sys

import layout_def

TARGET = 52.0


def main():
    parser = argparse.ArgumentParser(description="Standard cells plus macros over the core area of a DEF.")
    layout_def.add_arguments(parser)
    parser.add_argument("--limit", type=float, help="fail above this utilization, in percent")
    args = parser.parse_args()
    layout = layout_def.load(args)

    # AREAS
    cells = macros = decap = fill = 0.0
    cell_count = macro_count = 0
    for component in layout.components.values():
        master = component.master
        if layout_def.is_macro(master):
            macros += master.area
            macro_count += 1
        elif re.search(args.decap, master.name):
            decap += master.area
        elif master.kind.startswith("CORE SPACER"):
            fill += master.area
        elif layout_def.is_standard_cell(master):
            cells += master.area
            cell_count += 1
    utilization = 100 * (cells + macros) / layout.core_area

    x0, y0, x1, y1 = layout.core
    print(f"core: {x1 - x0:.2f} x {y1 - y0:.2f} um, {layout.core_area:.0f} um2")
    print(f"standard cells: {cell_count}, {cells:.0f} um2 (decap {decap:.0f} um2 and fill {fill:.0f} um2 not counted)")
    print(f"macros: {macro_count}, {macros:.0f} um2")
    print(f"utilization: {utilization:.2f}% (target {TARGET:.0f}%)")

    if args.limit is None:
        print("core_utilization: reported only, no limit given")
        return 0
    if utilization > args.limit:
        print(f"FAULT: utilization {utilization:.2f}% is over {args.limit:g}%")
        print("core_utilization: 1 faults")
        return 1
    print("core_utilization: 0 faults")
    return 0


if __name__ == "__main__":
    sys.exit(main())
