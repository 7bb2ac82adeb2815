#!/usr/bin/env python3
"""Check that every buffer and inverter of the clock tree drives at least one load.

The clock network is traced from the three clock pads through buffers, inverters, clock gates and
clock muxes, as the power groups trace it. A tree cell whose output net reaches no pin of another
cell and no port toggles with the clock and serves nothing; each one is a fault.
"""

import argparse
import re
import sys

import power_groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    args = parser.parse_args()
    faults = []
    try:
        text = open(args.netlist).read()
        cells = power_groups.read_netlist(args.netlist)
        tree, sinks = power_groups.clock_network(cells)
    except (OSError, ValueError) as error:
        print(f"FAULT: netlist {args.netlist}: {error}")
        print("tree_loads: 1 faults")
        return 1
    if not tree:
        print(f"FAULT: no clock tree cell found in {args.netlist}")
        print("tree_loads: 1 faults")
        return 1

    ports = set(re.findall(r"^\s*(?:output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", text, re.M))
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in power_groups.OUTPUTS:
                loads[net] = loads.get(net, 0) + 1

    fanouts = []
    for name in sorted(tree):
        master, pins = cells[name]
        output = pins.get("X", pins.get("Y"))
        if output is None:
            faults.append(f"{name} ({master}) has no output net")
            continue
        count = loads.get(output, 0) + (1 if output in ports else 0)
        fanouts.append(count)
        if count == 0:
            faults.append(f"{name} ({master}) drives {output}, which has no load")

    print(f"tree cells: {len(tree)}, clock sinks: {len(sinks)}")
    print(f"loads per tree cell: {min(fanouts) if fanouts else 0} to {max(fanouts) if fanouts else 0}")
    for fault in faults:
        print(f"FAULT: {fault}")
    print(f"tree_loads: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
