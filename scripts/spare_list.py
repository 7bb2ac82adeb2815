#!/usr/bin/env python3
import argparse
import csv
import re
import sys

import layout_def
from spares import used_spares


def main():
    parser = argparse.ArgumentParser(description="Every spare cell with its cluster, type and location.")
    layout_def.add_arguments(parser)
    parser.add_argument("--pattern", required=True, help="whole name of a spare cell; its first group names the cluster")
    parser.add_argument("--out", required=True)
    parser.add_argument("--mark-used", action="store_true", help="add a column that marks spares a change has used")
    args = parser.parse_args()
    layout = layout_def.load(args)
    pattern = re.compile(args.pattern)

    rows = []
    faults = []
    for component in layout.components.values():
        found = pattern.fullmatch(component.name)
        if not found:
            continue
        if component.x is None:
            faults.append(f"{component.name} is unplaced")
            continue
        centre_x, centre_y = component.centre
        rows.append((int(found.group(1)), component.name, component.master.name, component.x, component.y,
                     centre_x, centre_y, component.orient))
    rows.sort()
    used = used_spares(args.def_path, {row[1] for row in rows}) if args.mark_used else set()
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["cluster", "instance", "cell", "x_um", "y_um", "centre_x_um", "centre_y_um", "orient"]
                        + (["used"] if args.mark_used else []))
        for cluster, name, cell, x, y, centre_x, centre_y, orient in rows:
            writer.writerow([cluster, name, cell, f"{x:.3f}", f"{y:.3f}", f"{centre_x:.3f}", f"{centre_y:.3f}", orient]
                            + (["yes" if name in used else "no"] if args.mark_used else []))
    if not rows:
        faults.append(f"no instance matches {args.pattern}")
    print(f"spare list: {args.out}, {len(rows)} cells in {len({row[0] for row in rows})} clusters"
          + (f", {len(used)} used" if args.mark_used else ""))
    for fault in faults:
        print(f"FAULT: {fault}")
    print(f"spare_list: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
