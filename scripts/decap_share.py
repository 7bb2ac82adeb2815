#!/usr/bin/env python3
import argparse
import re
import sys

import layout_def

MIN_SHARE = 6.0


def main():
    parser = argparse.ArgumentParser(description="Decap cell area over standard-cell area of a DEF.")
    layout_def.add_arguments(parser)
    args = parser.parse_args()
    layout = layout_def.load(args)

    # AREAS
    decap = {}
    cells = 0.0
    for component in layout.components.values():
        master = component.master
        if not layout_def.is_standard_cell(master):
            continue
        if re.search(args.decap, master.name):
            count, area = decap.get(master.name, (0, 0.0))
            decap[master.name] = (count + 1, area + master.area)
        elif not master.kind.startswith("CORE SPACER"):
            cells += master.area
    decap_area = sum(area for _, area in decap.values())
    if cells == 0:
        print(f"FAULT: {args.def_path} holds no standard cells")
        print("decap_share: 1 faults")
        return 1
    share = 100 * decap_area / cells

    for name, (count, area) in sorted(decap.items()):
        print(f"{name}: {count} cells, {area:.0f} um2")
    print(f"standard cells without decap and fill: {cells:.0f} um2")
    print(f"decap: {decap_area:.0f} um2, {share:.2f}% of standard-cell area (at least {MIN_SHARE:g}%)")

    faults = []
    if not decap:
        faults.append(f"no decap cell matches {args.decap}")
    if share < MIN_SHARE:
        faults.append(f"decap is {share:.2f}% of standard-cell area, under {MIN_SHARE:g}%")
    for fault in faults:
        print(f"FAULT: {fault}")
    print(f"decap_share: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
