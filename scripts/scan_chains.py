#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

CHAINS = 8
SHIFT_PERIOD_NS = 50.0
INPUT_DELAY_NS = 5.0
SAMPLE_ADVANCE_NS = 5.0

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
OTHER_SEQUENTIAL = re.compile(r"^sg13g2_(s?df\w*|dl[hl]\w*)_\d+$")
LATCH = re.compile(r"^sg13g2_dl[hl]r?q?_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
MUX = re.compile(r"^sg13g2_mux2_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "pad", "A_DOUT"}


# NETLIST
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    pins = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            net = net.strip()
            if net:
                connections[pin] = net
        cells[name] = cell
        pins[name] = connections
    return cells, pins


class Netlist:
    def __init__(self, path):
        self.cells, self.pins = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, connections in self.pins.items():
            for pin, net in connections.items():
                if net.startswith("{"):
                    continue
                if pin in OUTPUT_PINS and not (pin == "pad" and self.cells[name] == "sg13g2_IOPadIn"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def net(self, name, pin):
        return self.pins.get(name, {}).get(pin)

    def pad_net(self, pad, pin):
        net = self.net(pad, pin)
        if net is None:
            raise SystemExit(f"FAIL scan-chains: pad {pad} has no {pin} connection")
        return net

    # Follows buffers and inverters back from a net; returns the first other driver and the inversion.
    def source(self, net, through_gates=False):
        inverted = False
        for _ in range(64):
            if net not in self.driver:
                return ("port", net), inverted
            name, pin = self.driver[net]
            cell = self.cells[name]
            if cell == "sg13g2_IOPadIn":
                return ("port", self.net(name, "pad")), inverted
            if BUFFER.match(cell):
                net = self.net(name, "A")
            elif INVERTER.match(cell):
                inverted = not inverted
                net = self.net(name, "A")
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.net(name, "CLK")
            elif through_gates and MUX.match(cell) and self.source(self.net(name, "S")) == (("port", "test_mode"), False):
                net = self.net(name, "A1")
            else:
                return ("cell", name), inverted
        return ("loop", net), inverted

    # Follows buffers and inverters forward from a net to scan data inputs and lockup latches.
    def scan_loads(self, net, inverted=False):
        found = []
        pending = [(net, inverted, 0)]
        while pending:
            current, parity, depth = pending.pop()
            for name, pin in self.loads.get(current, []):
                cell = self.cells[name]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append((name, parity))
                elif LATCH.match(cell) and pin == "D":
                    found.append((name, parity))
                elif depth < 16 and BUFFER.match(cell) and pin == "A":
                    pending.append((self.net(name, "X"), parity, depth + 1))
                elif depth < 16 and INVERTER.match(cell) and pin == "A":
                    pending.append((self.net(name, "Y"), not parity, depth + 1))
        return found


# SHIFT TIMING
# Times count shift cycles from the rising edge after which a bit is applied. A falling-edge flop at
# a chain head takes the bit within that same cycle, so such a chain needs one shift less than it
# has flops.
def capture_time(kind, clock_inverted, ready):
    if kind == "flop":
        if clock_inverted:
            return math.floor(ready - 0.5) + 1.5
        return math.floor(ready) + 1
    low_phase = (ready % 1.0) < 0.5 if clock_inverted else (ready % 1.0) >= 0.5
    if low_phase:
        return ready
    return math.floor(ready) + (1.0 if clock_inverted else 0.5)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--include", required=True, help="SystemVerilog include written for the shift testbench")
    parser.add_argument("--list", help="chain order, one element a line")
    parser.add_argument("--spares", default=r"spare_\d+_",
                        help="name pattern of the spare cells, which stay off the chains")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    cells = netlist.cells
    errors = []

    clock_net = netlist.pad_net("u_pad_clk_sample", "pad")
    scan_en_net = netlist.pad_net("u_pad_scan_en", "pad")
    scan_flops = sorted(name for name, cell in cells.items() if SCAN_FLOP.match(cell))
    others = sorted(name for name, cell in cells.items()
                    if OTHER_SEQUENTIAL.match(cell) and not SCAN_FLOP.match(cell)
                    and not name.startswith("scan_lockup_")
                    and not re.match(args.spares, name))
    if not scan_flops:
        errors.append("the netlist holds no scan flops")
    for name in others[:10]:
        errors.append(f"{name} ({cells[name]}) is not a scan flop")
    if len(others) > 10:
        errors.append(f"{len(others) - 10} more sequential cells are not scan flops")

    # CLOCK AND ENABLE OF EVERY SCAN ELEMENT
    def clock_polarity(name, pin):
        root, inverted = netlist.source(netlist.net(name, pin), through_gates=True)
        if root != ("port", clock_net):
            errors.append(f"{name}: {pin} comes from {root[1]}, not from the clk_sample pad in test mode")
        return inverted

    bad_enables = [name for name in scan_flops
                   if netlist.source(netlist.net(name, "SCE")) != (("port", scan_en_net), False)]
    for name in bad_enables[:10]:
        errors.append(f"{name}: SCE is not driven by scan_en")
    if len(bad_enables) > 10:
        errors.append(f"{len(bad_enables) - 10} more scan flops have SCE off scan_en")

    macros = sorted(name for name, cell in cells.items() if cell.startswith("RM_IHPSG13_"))
    if not macros:
        errors.append("the netlist holds no SRAM macros")

    # CHAINS
    owner = {}
    summary = []
    order = []
    for k in range(CHAINS):
        head = netlist.pad_net(f"u_pad_adc_data_{k}", "p2c")
        tail_source, tail_inverted = netlist.source(netlist.pad_net(f"u_pad_dac_data_{k}", "c2p"))
        tail = tail_source[1] if tail_source[0] == "cell" and SCAN_FLOP.match(cells[tail_source[1]]) else None
        if tail is None:
            errors.append(f"chain {k}: dac_data[{k}] is not driven by a scan flop")

        net = head
        inverted = False
        ready = INPUT_DELAY_NS / SHIFT_PERIOD_NS
        flops = 0
        latches = 0
        falling = 0
        broken = False
        while True:
            found = netlist.scan_loads(net)
            if len(found) != 1:
                where = order[-1][1] if order and order[-1][0] == k else f"adc_data[{k}]"
                if found:
                    errors.append(f"chain {k}: {where} feeds {len(found)} scan inputs: "
                                  + ", ".join(name for name, _ in found[:4]))
                else:
                    errors.append(f"chain {k}: {where} feeds no scan input, so the chain is cut "
                                  f"after {flops} flops")
                broken = True
                break
            name, parity = found[0]
            inverted ^= parity
            if name in owner:
                errors.append(f"chain {k}: {name} is already on chain {owner[name]}")
                broken = True
                break
            owner[name] = k
            if LATCH.match(cells[name]):
                latches += 1
                clock_inverted = clock_polarity(name, "GATE_N")
                ready = capture_time("latch", clock_inverted, ready)
                order.append((k, name, "latch", "falling" if clock_inverted else "rising"))
                net = netlist.net(name, "Q")
                continue
            flops += 1
            clock_inverted = clock_polarity(name, "CLK")
            falling += clock_inverted
            ready = capture_time("flop", clock_inverted, ready)
            order.append((k, name, "flop", "falling" if clock_inverted else "rising"))
            if name == tail:
                after = netlist.scan_loads(netlist.net(name, "Q"))
                if after:
                    errors.append(f"chain {k}: goes on past its scan-out flop {name} to {after[0][0]}")
                break
            net = netlist.net(name, "Q")
            if net is None:
                errors.append(f"chain {k}: {name} has no Q connection")
                broken = True
                break

        sample = 1.0 - SAMPLE_ADVANCE_NS / SHIFT_PERIOD_NS
        shifts = -1 if broken else math.ceil(ready - sample)
        summary.append((k, flops, latches, falling, shifts, inverted ^ tail_inverted, tail))

    missing = [name for name in scan_flops if name not in owner]
    for name in missing[:10]:
        errors.append(f"{name} is on no chain")
    if len(missing) > 10:
        errors.append(f"{len(missing) - 10} more scan flops are on no chain")

    # REPORT
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'falling':>7} {'shifts':>6}  scan-out flop")
    for k, flops, latches, falling, shifts, inverted, tail in summary:
        note = " (inverted)" if inverted else ""
        print(f"{k:>5} {flops:>6} {latches:>7} {falling:>7} {shifts:>6}  {tail}{note}")
    chained = sum(row[1] for row in summary)
    print(f"{chained} of {len(scan_flops)} scan flops on {CHAINS} chains")

    with open(args.include, "w") as out:
        out.write(f"// Written by scripts/scan_chains.py from {args.netlist}\n")
        out.write(f"localparam int CHAIN_COUNT = {CHAINS};\n")
        out.write(f"localparam real SHIFT_PERIOD_NS = {SHIFT_PERIOD_NS};\n")
        out.write(f"localparam real INPUT_DELAY_NS = {INPUT_DELAY_NS};\n")
        out.write(f"localparam real SAMPLE_ADVANCE_NS = {SAMPLE_ADVANCE_NS};\n")
        for field, index in (("CHAIN_FLOPS", 1), ("CHAIN_SHIFTS", 4), ("CHAIN_INVERTED", 5)):
            values = ", ".join(str(int(row[index])) for row in summary)
            out.write(f"localparam int {field} [CHAIN_COUNT] = '{{{values}}};\n")

        # Macro enable pins
        out.write(f"localparam int MACRO_COUNT = {max(len(macros), 1)};\n")
        labels = ", ".join('"' + name.lstrip("\\") + '"' for name in macros) or '""'
        out.write(f"localparam string MACRO_NAMES [MACRO_COUNT] = '{{{labels}}};\n")
        out.write("localparam string MACRO_PINS [3] = '{\"A_MEN\", \"A_BIST_MEN\", \"A_BIST_EN\"};\n")
        paths = [f"dut.{name} " if name.startswith("\\") else f"dut.{name}" for name in macros]
        enables = ",\n  ".join(f"{path}.A_MEN, {path}.A_BIST_MEN, {path}.A_BIST_EN" for path in paths) or "3'b000"
        out.write(f"wire [3*MACRO_COUNT-1:0] macro_enables = {{\n  {enables}}};\n")
    if args.list:
        with open(args.list, "w") as out:
            for row in order:
                out.write(" ".join(str(field) for field in row) + "\n")

    for error in errors[:40]:
        print(f"error: {error}")
    if len(errors) > 40:
        print(f"error: {len(errors) - 40} more")
    if errors:
        print(f"FAIL scan-chains: {len(errors)} problems in {args.netlist}")
        return 1
    print(f"PASS scan-chains: {chained} scan flops on {CHAINS} chains, every one traced from adc_data[k] "
          "to dac_data[k]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
