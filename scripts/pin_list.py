#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
import tomllib

import layout_def

INTERFACES = [
    (r"^clk_sample$", "sample clock"),
    (r"^(adc_data|adc_ovr)", "ADC"),
    (r"^dac_", "DAC"),
    (r"^mtx_", "modem transmit"),
    (r"^mrx_", "modem receive"),
    (r"^spi_", "SPI host"),
    (r"^uart_", "telemetry UART"),
    (r"^(irq|alarm_n)$", "host alerts"),
    (r"^(rst_n|test_mode|scan_en)$", "reset and test"),
    (r"^(VDD|VSS)$", "core supply"),
    (r"^(IOVDD|IOVSS)$", "pad supply"),
]
DELAY = re.compile(r"^set_(input|output)_delay\s+([-\d.]+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\]\s+(.*?)"
                   r"\[get_ports\s+\{(.+)\}\]\s*$")
CLOCK = re.compile(r"^create_(?:generated_)?clock\s+-name\s+(\S+).*\[get_ports\s+\{(\S+)\}\]\s*$")


def interface(signal):
    for pattern, name in INTERFACES:
        if re.search(pattern, signal):
            return name
    return None


def read_constraints(path):
    """Input and output delays by port (clock, edge, min, max), and the clocks defined on ports."""
    delays = {}
    clocks = {}
    for line in open(path):
        line = line.strip()
        found = CLOCK.match(line)
        if found:
            clocks[found.group(2)] = found.group(1)
            continue
        found = DELAY.match(line)
        if not found:
            if line.startswith(("set_input_delay", "set_output_delay")):
                raise ValueError(f"{path}: cannot read '{line}'")
            continue
        kind, value, clock, options, ports = found.groups()
        edge = "fall" if "-clock_fall" in options else "rise"
        for port in ports.split():
            entry = delays.setdefault(port, {}).setdefault((kind, clock, edge), {})
            for bound in ("min", "max"):
                if f"-{bound}" in options or ("-min" not in options and "-max" not in options):
                    entry[bound] = float(value)
    return delays, clocks


def budget(limits, signal, mode):
    """The specification's port budget: the first entry whose name and modes match."""
    for entry in limits.get("timing", {}).get("port", []):
        if mode in entry.get("modes", []) and fnmatch.fnmatchcase(signal, entry["name"]):
            parts = []
            for key in ("input_ns", "output_ns"):
                if key in entry:
                    parts.append(f"{key.split('_')[0]} {entry[key][0]:g} to {entry[key][1]:g} ns")
            if entry.get("both_edges"):
                parts.append("both edges")
            return f"{entry['name']}: " + ", ".join(parts)
    return ""


def main():
    parser = argparse.ArgumentParser(description="Pad list of the chip with locations, interfaces and budgets.")
    layout_def.add_arguments(parser)
    parser.add_argument("--pins", required=True, help="pad table: side, site, signal, instance, cell")
    parser.add_argument("--sdc", required=True, help="flattened constraints of the functional mode")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--bond-prefix", default="IO_BOND_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    pads = list(csv.DictReader(open(args.pins)))
    layout = layout_def.load(args)
    delays, clocks = read_constraints(args.sdc)
    with open(args.limits, "rb") as stream:
        limits = tomllib.load(stream)

    rows = []
    for pad in pads:
        signal, instance, cell = pad["signal"], pad["instance"], pad["cell"]
        component = layout.components.get(instance)
        bond = layout.components.get(args.bond_prefix + instance)
        if component is None or component.master.name != cell:
            faults.append(f"{instance}: not placed as {cell} in the layout")
            continue
        if bond is None or bond.x is None:
            faults.append(f"{instance}: no bond pad {args.bond_prefix + instance}")
            continue
        if "Vdd" in cell or "Vss" in cell:
            direction = "supply"
        elif cell.startswith("sg13g2_IOPadIn"):
            direction = "input"
        elif cell.startswith("sg13g2_IOPadOut"):
            direction = "output"
        else:
            faults.append(f"{instance}: no direction for cell {cell}")
            continue
        group = interface(signal)
        if group is None:
            faults.append(f"{signal}: no interface")
        timing = []
        for (kind, clock, edge), bounds in sorted(delays.get(signal, {}).items()):
            timing.append(f"{kind} {bounds.get('min', float('nan')):g}/{bounds.get('max', float('nan')):g} ns "
                          f"from {clock} {edge}")
        if direction != "supply" and signal not in clocks and not timing:
            faults.append(f"{signal}: no input or output delay in {args.sdc}")
        reference = sorted({clock for (kind, clock, edge) in delays.get(signal, {})})
        if signal in clocks:
            reference = [f"defines {clocks[signal]}"]
        centre_x, centre_y = bond.centre
        rows.append({
            "signal": signal, "direction": direction, "interface": group or "",
            "side": pad["side"], "order": pad["site"], "pad_cell": cell, "instance": instance,
            "bond_x_um": f"{centre_x:.3f}", "bond_y_um": f"{centre_y:.3f}",
            "reference_clock": " ".join(reference),
            "constraint": "; ".join(timing),
            "budget": "" if direction == "supply" or signal in clocks else budget(limits, signal, "func"),
        })

    if len(pads) != 84:
        faults.append(f"{args.pins} lists {len(pads)} pads, not 84")
    with open(args.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]) if rows else ["signal"])
        writer.writeheader()
        writer.writerows(rows)
    counts = {}
    for row in rows:
        counts[row["direction"]] = counts.get(row["direction"], 0) + 1
    print(f"pin list: {args.out}, {len(rows)} pads ("
          + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) + ")")
    for fault in faults:
        print(f"FAULT: {fault}")
    print(f"pin_list: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
