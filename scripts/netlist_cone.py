#!/usr/bin/env python3
"""Print the clock path and next-state cone of a register, and the loads of nets, in a flat netlist."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|bondpad_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)")
OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "L_LO", "L_HI", "p2c", "pad", "A_DOUT"}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {}
        for pin, net in PIN.findall(body):
            if net:
                pins[pin] = net.strip()
        cells[name.strip()] = (master, pins)
    if not cells:
        sys.exit(f"FAIL netlist_cone: no cells read from {path}")
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith("A_DOUT"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def show_cell(cells, name):
    master, pins = cells[name]
    return f"{master} {name} (" + ", ".join(f"{pin}={net}" for pin, net in sorted(pins.items())) + ")"


def cone(cells, drivers, net, depth, indent, seen, stop):
    if net not in drivers:
        print(f"{indent}{net}: no driver (port or constant)")
        return
    name, pin = drivers[net]
    master, pins = cells[name]
    mark = " (seen)" if name in seen else ""
    print(f"{indent}{net} <- {show_cell(cells, name)}{mark}")
    if name in seen or depth == 0 or master.startswith(stop):
        return
    seen.add(name)
    for input_pin, input_net in sorted(pins.items()):
        if input_pin in OUTPUTS:
            continue
        cone(cells, drivers, input_net, depth - 1, indent + "  ", seen, stop)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--register", action="append", default=[], help="instance name of a flop")
    parser.add_argument("--loads", action="append", default=[], help="net whose loads are listed")
    parser.add_argument("--depth", type=int, default=4)
    args = parser.parse_args()
    cells, drivers, loads = read_netlist(args.netlist)
    print(f"{len(cells)} cells read from {args.netlist}")
    for register in args.register:
        if register not in cells:
            sys.exit(f"FAIL netlist_cone: no cell {register}")
        master, pins = cells[register]
        print(f"\nREGISTER {show_cell(cells, register)}")
        print("clock path:")
        cone(cells, drivers, pins["CLK"], 12, "  ", set(), ("sg13g2_IOPad", "sg13g2_dfrbp", "sg13g2_sdfrbp"))
        print("next state (D):")
        cone(cells, drivers, pins["D"], args.depth, "  ", set(), ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_dllrq"))
        print(f"loads of Q ({pins['Q']}):")
        for name, pin in loads.get(pins["Q"], []):
            print(f"  {pin} of {show_cell(cells, name)}")
    for net in args.loads:
        print(f"\nLOADS of {net}:")
        for name, pin in loads.get(net, []):
            print(f"  {pin} of {show_cell(cells, name)}")


main()
