#!/usr/bin/env python3
"""Group the instance power of a sign-off run by the plan's power groups."""

import argparse
import json
import re
import sys

# NETLIST
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*?)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
CLOCK_ROOTS = ("u_pad_clk_sample", "u_pad_mtx_clk", "u_pad_spi_sck")

# GROUPS IN TABLE ORDER
GROUPS = [
    ("pad_switching", "pads, switching (board loads included)"),
    ("pad_internal", "pads, internal"),
    ("clocked_flops", "function flops and latches, clocked every cycle"),
    ("gated_flops", "function flops behind a clock gate"),
    ("tree", "clock tree buffers and inverters"),
    ("spare_flops", "spare flops"),
    ("spare_gates", "spare cluster clock gates"),
    ("inferred_gates", "clock gates inferred in synthesis"),
    ("rtl_gates", "clock gates of the RTL"),
    ("srams", "SRAMs"),
    ("rest", "combinational logic, data-path buffers and the rest"),
]


def clean(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    cells = {}
    text = open(path).read()
    body = text[text.index("module "):]
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cells[clean(name)] = (master, {pin: clean(net) for pin, net in PIN.findall(pins) if net.strip()})
    return cells


def clock_network(cells):
    """Tree cells and, for each clock sink, whether a clock gate lies between it and its root."""
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((name, pin))
    tree, sinks = set(), {}
    frontier = []
    for root in CLOCK_ROOTS:
        if root not in cells:
            raise ValueError(f"no clock pad {root} in the netlist")
        frontier.append((cells[root][1]["p2c"], False))
    seen = set()
    while frontier:
        net, gated = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if re.match(r"sg13g2_(buf|inv)_\d+$", master):
                tree.add(name)
                output = pins.get("X", pins.get("Y"))
                if output:
                    frontier.append((output, gated))
            elif master == "sg13g2_slgcp_1" and pin == "CLK":
                if "GCLK" in pins:
                    frontier.append((pins["GCLK"], True))
            elif master.startswith("sg13g2_mux2") and "X" in pins:
                frontier.append((pins["X"], gated))
            elif pin in ("CLK", "GATE_N", "GATE"):
                sinks[name] = sinks.get(name, False) or gated
    return tree, sinks


def group_of(name, master, tree, sinks):
    if master.startswith("sg13g2_IOPad"):
        return None
    if master.startswith("RM_IHPSG13"):
        return "srams"
    if re.match(r"spare_\d+_flop_\d+$", name):
        return "spare_flops"
    if re.match(r"spare_\d+_clock_gate$", name):
        return "spare_gates"
    if master == "sg13g2_slgcp_1":
        return "rtl_gates" if re.search(r"(^|\.)u_cell$", name) else "inferred_gates"
    if name in tree:
        return "tree"
    if name in sinks:
        return "gated_flops" if sinks[name] else "clocked_flops"
    return "rest"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of a sign-off run, with power/instances.tsv and report.json")
    parser.add_argument("--netlist", required=True, help="the final netlist that the run read")
    parser.add_argument("--label", default="", help="column heading")
    args = parser.parse_args()
    faults = []

    try:
        cells = read_netlist(args.netlist)
        tree, sinks = clock_network(cells)
    except (OSError, ValueError) as error:
        print(f"FAULT: netlist {args.netlist}: {error}")
        print("power_groups: 1 faults")
        return 1

    # INSTANCE POWER
    power = {key: 0.0 for key, _ in GROUPS}
    count = {key: 0 for key, _ in GROUPS}
    total = 0.0
    path = f"{args.run}/power/instances.tsv"
    try:
        rows = open(path).read().splitlines()
    except OSError as error:
        rows = []
        faults.append(f"no instance power: {error}")
    if rows and rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        faults.append(f"{path}: unknown header {rows[0]!r}")
        rows = []
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        try:
            name, master = fields[0], fields[1]
            internal, switching, leakage, whole = (float(value) for value in fields[2:6])
            if len(fields) != 6:
                raise ValueError
        except (ValueError, IndexError):
            faults.append(f"{path}:{number}: unreadable line {row[:80]!r}")
            continue
        total += whole
        if master.startswith("sg13g2_IOPad"):
            power["pad_switching"] += switching
            power["pad_internal"] += internal + leakage
            if switching > 0:
                count["pad_switching"] += 1
            count["pad_internal"] += 1
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_Filler", "sg13g2_Corner",
                              "bondpad")):
            power["rest"] += whole
            continue
        if name not in cells:
            faults.append(f"{path}:{number}: {name} ({master}) is not in {args.netlist}")
            continue
        group = group_of(name, master, tree, sinks)
        power[group] += whole
        count[group] += 1

    # AGAINST THE RUN'S OWN FIGURES
    try:
        figures = json.load(open(f"{args.run}/report.json"))["figures"]
        power_mw, pad_mw = float(figures["power_mw"]), float(figures["pad_power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        faults.append(f"no power figures in {args.run}/report.json: {error}")
        power_mw = pad_mw = float("nan")
    grouped = 1e3 * sum(power.values())
    pads = 1e3 * (power["pad_switching"] + power["pad_internal"])
    if not abs(grouped - power_mw) <= 1e-3 * power_mw:
        faults.append(f"the groups add up to {grouped:.3f} mW, the run gives power_mw = {power_mw:.3f}")
    if not abs(pads - pad_mw) <= 1e-3 * max(pad_mw, 1e-9):
        faults.append(f"the pads take {pads:.3f} mW, the run gives pad_power_mw = {pad_mw:.3f}")

    # TABLE
    print(f"power by group: {args.run}, {args.netlist}")
    print(f"{'group':<52} {'cells':>7} {args.label or 'mW':>10}")
    for key, title in GROUPS:
        print(f"{title:<52} {count[key]:>7} {1e3 * power[key]:>10.2f}")
    print(f"{'core (power_mw - pad_power_mw)':<52} {'':>7} {grouped - pads:>10.2f}")
    print(f"{'total (power_mw)':<52} {'':>7} {grouped:>10.2f}")
    for fault in faults[:20]:
        print(f"FAULT: {fault}")
    if len(faults) > 20:
        print(f"FAULT: {len(faults) - 20} more")
    print(f"power_groups: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
