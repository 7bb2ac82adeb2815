#!/usr/bin/env python3
import argparse
import re
import sys

PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*")


def verilog_name(name):
    return name if PLAIN_NAME.fullmatch(name) else "\\" + name.lstrip("\\") + " "


def read_connections(path, cluster, tie_low):
    """Lines of 'CELL PIN NET'; {K} stands for the spare cluster, and 'CELL PIN' pairs in tie_low
    go to the cluster's tie-low net instead."""
    low = {tuple(item.replace("{K}", cluster).split()) for item in tie_low}
    connections = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.replace("{K}", cluster).split()
            if len(fields) != 3:
                raise ValueError(f"{path} line {number}: expected CELL PIN NET, read {line!r}")
            cell, pin, net = fields
            if (cell, pin) in low:
                net = f"spare_{cluster}_low"
                low.discard((cell, pin))
            connections.append((cell, pin, net))
    if low:
        raise ValueError(f"no connection of {' '.join(' '.join(item) for item in sorted(low))} to tie low")
    return connections


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with cell pins moved to other nets.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--connections", required=True, help="file of CELL PIN NET lines")
    parser.add_argument("--cluster", required=True, help="spare cluster put in for {K}")
    parser.add_argument("--tie-low", action="append", default=[], metavar="'CELL PIN'",
                        help="connect this pin to the cluster's tie-low net instead")
    args = parser.parse_args()

    try:
        connections = read_connections(args.connections, args.cluster, args.tie_low)
        text = open(args.netlist).read()
    except (OSError, ValueError) as error:
        print(f"FAIL netlist_rewire: {error}")
        return 1

    declared = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|[\w$]+)\s*;", text, re.M))
    declared = {name.lstrip("\\") for name in declared}
    vectors = set(re.findall(r"^\s*(?:input|output|inout)\s+\[\d+:\d+\]\s+([\w$]+)\s*;", text, re.M))

    # PIN MOVES
    faults = []
    new_nets = []
    for cell, pin, net in connections:
        base = re.sub(r"\[\d+\]$", "", net)
        if net not in declared and base not in vectors and net not in new_nets:
            if not PLAIN_NAME.fullmatch(net):
                faults.append(f"{cell} {pin}: net {net} is not in the netlist")
                continue
            new_nets.append(net)
        start = re.search(r"^\s*\w+\s+" + re.escape(verilog_name(cell)) + r"\s*\(", text, re.M)
        if start is None:
            faults.append(f"no cell {cell}")
            continue
        end = text.index(");", start.end())
        body = text[start.end():end]
        written = f".{pin}({verilog_name(net)})"
        pin_pattern = re.compile(r"\." + pin + r"\s*\([^()]*\)")
        if pin_pattern.search(body):
            body = pin_pattern.sub(lambda _: written, body, count=1)
        else:
            body = body.rstrip() + (",\n    " if body.strip() else "") + written
        text = text[:start.end()] + body + text[end:]

    # NEW NETS
    first_cell = re.search(r"^\s*sg13g2_\w+\s", text, re.M)
    if new_nets and first_cell:
        declarations = "".join(f" wire {name};\n" for name in new_nets)
        text = text[:first_cell.start()] + declarations + text[first_cell.start():]
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"FAIL netlist_rewire: {len(faults)} of {len(connections)} connections not made")
        return 1
    with open(args.copy, "w") as out:
        out.write(text)
    print(f"netlist_rewire: {len(connections)} pins connected, {len(new_nets)} new nets, wrote {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
