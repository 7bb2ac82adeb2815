#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MACRO = re.compile(r"^RM_IHPSG13_\w+_\d+x(\d+)_")
# Synthesis names a register bit REGISTER[BIT]$_DFF..._ with its reset value in the type, such as
# $_DFF_PN1_ or $_DFFE_PN1P_. A flop that resets to 1 is a reset-to-0 cell between two inverters,
# so it holds the complement of the register bit.
REGISTER_BIT = re.compile(r"^(?P<register>.+?)(?:\[(?P<bit>\d+)\])?\$_(?:S?DFFE?|ALDFFE?)_[NP][NP](?P<reset>[01])[NP]?_$")


def read_cells(path):
    text = open(path).read()
    return {name.lstrip("\\"): master for master, name in INSTANCE.findall(text)}


def sv_path(scope, name):
    return f"{scope}.\\{name} "


def parse_value(text):
    text = text.strip().lower().replace("_", "")
    if text.startswith("0x"):
        return int(text[2:], 16)
    if text.startswith("0b"):
        return int(text[2:], 2)
    return int(text)


def register_bits(flops, register):
    """Flop name, bit and complement flag of every flop of a register (or of one bit of it)."""
    wanted = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", register)
    found = []
    for name in flops:
        match = REGISTER_BIT.match(name)
        if not match or match.group("register") != wanted.group(1):
            continue
        bit = int(match.group("bit")) if match.group("bit") is not None else 0
        if wanted.group(2) is not None:
            if match.group("bit") is None or bit != int(wanted.group(2)):
                continue
            bit = 0
        found.append((name, bit, match.group("reset") == "1"))
    return sorted(found, key=lambda item: item[1])


def main():
    parser = argparse.ArgumentParser(description="Write the capture testbench's list of scan flops.")
    parser.add_argument("--base", required=True, help="release netlist")
    parser.add_argument("--eco", required=True, help="revision B netlist")
    parser.add_argument("--new-flops", default="", help="flops of revision B set to 1 before the capture")
    parser.add_argument("--set", action="append", default=[], metavar="REGISTER=VALUE",
                        help="register (or register bit) state before the capture")
    parser.add_argument("--read-register", required=True, help="register whose load the capture must show")
    parser.add_argument("--include", required=True)
    args = parser.parse_args()

    faults = []
    base = read_cells(args.base)
    eco = read_cells(args.eco)
    if not base or not eco:
        print(f"FAIL capture_flops: no cells read from {args.base if not base else args.eco}")
        return 1
    flops = sorted(name for name, master in base.items() if SCAN_FLOP.match(master))
    eco_flops = {name for name, master in eco.items() if SCAN_FLOP.match(master)}
    for name in flops:
        if name not in eco_flops:
            faults.append(f"scan flop {name} of {args.base} is not a scan flop of {args.eco}")
    for name in sorted(eco_flops - set(flops)):
        faults.append(f"scan flop {name} of {args.eco} is not a scan flop of {args.base}")

    new_flops = args.new_flops.replace(",", " ").split()
    for name in new_flops:
        if not FLOP.match(eco.get(name, "")):
            faults.append(f"new flop {name} is not a flop of {args.eco}")
        elif name in eco_flops:
            faults.append(f"new flop {name} is a scan flop")

    # STATE BEFORE THE CAPTURE
    index = {name: position for position, name in enumerate(flops)}
    fixed = {}
    for item in args.set:
        register, _, value_text = item.partition("=")
        bits = register_bits(flops, register.strip())
        if not bits:
            faults.append(f"no scan flop holds {register}")
            continue
        value = parse_value(value_text)
        if value >> len(bits):
            faults.append(f"{register} has {len(bits)} flops, too few for {value_text}")
        for name, bit, complement in bits:
            fixed[index[name]] = ((value >> bit) & 1) ^ complement

    macros = sorted((name, int(MACRO.match(master).group(1))) for name, master in base.items() if MACRO.match(master))
    for name, _ in macros:
        if eco.get(name) != base[name]:
            faults.append(f"macro {name} of {args.base} is not in {args.eco}")

    read_bits = register_bits(flops, args.read_register)
    if not read_bits:
        faults.append(f"no scan flop holds {args.read_register}")

    for fault in faults[:20]:
        print(f"FAULT: {fault}")
    if faults:
        print(f"FAIL capture_flops: {len(faults)} problems")
        return 1

    # INCLUDE
    with open(args.include, "w") as out:
        out.write(f"// Written by scripts/capture_flops.py from {args.base} and {args.eco}\n")
        out.write(f"localparam int FLOP_COUNT = {len(flops)};\n")
        out.write(f"localparam int NEW_FLOP_COUNT = {len(new_flops)};\n")
        out.write(f"localparam int FIXED_COUNT = {len(fixed)};\n")
        out.write(f"localparam int READ_BITS = {len(read_bits)};\n")
        out.write(f"localparam string READ_REGISTER = \"{args.read_register}\";\n")
        names = ",\n  ".join(f"\"{name}\"" for name in flops)
        out.write(f"localparam string FLOP_NAMES [FLOP_COUNT] = '{{\n  {names}}};\n")
        positions = ", ".join(str(position) for position in sorted(fixed)) or "0"
        values = ", ".join(str(fixed[position]) for position in sorted(fixed)) or "0"
        out.write(f"localparam int FIXED_INDEX [FIXED_COUNT] = '{{{positions}}};\n")
        out.write(f"localparam bit FIXED_VALUE [FIXED_COUNT] = '{{{values}}};\n")
        labels = ", ".join(f"\"{name}\"" for name in new_flops) or "\"\""
        out.write(f"localparam string NEW_FLOP_NAMES [NEW_FLOP_COUNT > 0 ? NEW_FLOP_COUNT : 1] = '{{{labels}}};\n")

        out.write(f"localparam int MACRO_COUNT = {max(len(macros), 1)};\n")
        widths = ", ".join(str(width) for _, width in macros) or "0"
        out.write(f"localparam int MACRO_WIDTH [MACRO_COUNT] = '{{{widths}}};\n")
        out.write("\nlogic [FLOP_COUNT-1:0] deposit_value;\n")
        out.write("logic [63:0] macro_value [MACRO_COUNT];\n")
        out.write("wire [FLOP_COUNT-1:0] base_q;\nwire [FLOP_COUNT-1:0] eco_q;\n")
        for position, name in enumerate(flops):
            out.write(f"assign base_q[{position}] = {sv_path('base', name)}.Q;\n")
            out.write(f"assign eco_q[{position}] = {sv_path('eco', name)}.Q;\n")
        new_q = ", ".join(f"{sv_path('eco', name)}.Q" for name in new_flops) or "1'b1"
        out.write(f"wire [NEW_FLOP_COUNT > 0 ? NEW_FLOP_COUNT - 1 : 0:0] new_q = {{{new_q}}};\n")

        # The read register's bit 0 clock shows whether the capture loaded it.
        read_q = ", ".join(f"{sv_path('{scope}', name)}.Q" for name, _, _ in reversed(read_bits))
        out.write(f"wire [READ_BITS-1:0] base_read = {{{read_q.replace('{scope}', 'base')}}};\n")
        out.write(f"wire [READ_BITS-1:0] eco_read = {{{read_q.replace('{scope}', 'eco')}}};\n")
        out.write(f"wire base_read_clock = {sv_path('base', read_bits[0][0])}.CLK;\n")
        out.write(f"wire eco_read_clock = {sv_path('eco', read_bits[0][0])}.CLK;\n")

        # Every scan flop takes its value at its data input through one clock pulse; the new flops
        # take 1 at theirs.
        out.write("\ntask automatic force_state();\n")
        for position, name in enumerate(flops):
            out.write(f"  force {sv_path('base', name)}.int_fwire_d = deposit_value[{position}];\n")
            out.write(f"  force {sv_path('eco', name)}.int_fwire_d = deposit_value[{position}];\n")
        for name in new_flops:
            out.write(f"  force {sv_path('eco', name)}.delayed_D = 1'b1;\n")
        out.write("endtask\n\ntask automatic release_state();\n")
        for name in flops:
            out.write(f"  release {sv_path('base', name)}.int_fwire_d;\n")
            out.write(f"  release {sv_path('eco', name)}.int_fwire_d;\n")
        for name in new_flops:
            out.write(f"  release {sv_path('eco', name)}.delayed_D;\n")
        out.write("endtask\n")

        # The macros are disabled in test mode, so their outputs are held at a drawn word, as after a
        # read, in place of the model's unknown start.
        out.write("\ntask automatic force_macros();\n")
        for position, (name, width) in enumerate(macros):
            for scope in ("base", "eco"):
                out.write(f"  force {sv_path(scope, name)}.A_DOUT = macro_value[{position}][{width - 1}:0];\n")
        out.write("endtask\n\ntask automatic release_macros();\n")
        for name, _ in macros:
            for scope in ("base", "eco"):
                out.write(f"  release {sv_path(scope, name)}.A_DOUT;\n")
        out.write("endtask\n")
    print(f"capture_flops: {len(flops)} scan flops, {len(fixed)} set before the capture, "
          f"new flops {len(new_flops)}, macros {len(macros)}, wrote {args.include}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
