#!/usr/bin/env python3
"""Nets whose wires or pins differ between an ECO's start DEF and its final DEF.

Each net of the NETS section is compared as written, connections and routing together; the
special nets (supplies) must not differ at all. The nets that differ must be exactly those of the
change's list (lines 'KIND NET', as the ECO stage writes it), and no more than --max, the count
that the change's record predicts. The FILLS section holds the metal fill, which belongs to no
net: its changes are printed by layer and not counted.

A DEF that can't be read, an entry without its closing ';' or a section that is missing fails.
"""
import argparse
import collections
import re
import sys

ENTRY_START = re.compile(r"^\s*-\s+(\S+)")


def fail(text):
    print(f"FAIL rerouted_nets: {text}")
    sys.exit(1)


def sections(path):
    """The NETS and SPECIALNETS entries by name, and the FILLS shapes by layer, of one DEF."""
    try:
        lines = open(path, errors="strict").read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    found = {}
    fills = collections.Counter()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words and words[0] in ("NETS", "SPECIALNETS", "FILLS") and len(words) >= 3 and words[-1] == ";":
            name, declared = words[0], int(words[1])
            end = f"END {name}"
            entries = {}
            current, text = None, []
            layer = None
            index += 1
            while index < len(lines) and lines[index].strip() != end:
                line = lines[index].strip()
                index += 1
                if not line:
                    continue
                if name == "FILLS":
                    layer_match = re.match(r"^-\s+LAYER\s+(\S+)", line)
                    if layer_match:
                        layer = layer_match.group(1)
                    if "RECT" in line or "POLYGON" in line:
                        if layer is None:
                            fail(f"{path}: fill shape before any layer: {line}")
                        fills[(layer, line)] += 1
                    continue
                start = ENTRY_START.match(line)
                if current is None:
                    if not start:
                        fail(f"{path}: line outside any {name} entry: {line}")
                    current, text = start.group(1), []
                text.append(line)
                if line.endswith(";"):
                    if current in entries:
                        fail(f"{path}: {name} holds {current} twice")
                    entries[current] = "\n".join(text)
                    current = None
            if index >= len(lines):
                fail(f"{path}: no '{end}'")
            if current is not None:
                fail(f"{path}: {name} entry {current} has no closing ';'")
            if name != "FILLS" and len(entries) != declared:
                fail(f"{path}: {name} declares {declared} entries and holds {len(entries)}")
            found[name] = entries
        index += 1
    for name in ("NETS", "SPECIALNETS"):
        if name not in found:
            fail(f"{path}: no {name} section")
    return found["NETS"], found["SPECIALNETS"], fills


def changed_list(path):
    """The nets that the change's list names."""
    nets = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the change's list {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 2 or words[0] not in ("whole", "branch", "cut"):
            fail(f"{path}:{number}: unparsed line: {line}")
        nets.add(words[1])
    if not nets:
        fail(f"the change's list {path} names no net")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="the ECO's start DEF")
    parser.add_argument("--final", required=True, help="the ECO's final DEF")
    parser.add_argument("--changes", required=True, help="the change's list of nets (KIND NET)")
    parser.add_argument("--max", type=int, required=True, help="the rerouted nets that the record predicts")
    args = parser.parse_args()

    start_nets, start_special, start_fills = sections(args.start)
    final_nets, final_special, final_fills = sections(args.final)
    planned = changed_list(args.changes)
    faults = 0

    differing = sorted(net for net in set(start_nets) | set(final_nets) if start_nets.get(net) != final_nets.get(net))
    for net in differing:
        kind = "new" if net not in start_nets else "removed" if net not in final_nets else "rewired"
        print(f"net {kind:8} {net}{'' if net in planned else '   NOT IN THE CHANGE LIST'}")
    for net in sorted(set(differing) - planned):
        faults += 1
        print(f"FAULT: net {net} differs and the change does not list it")
    for net in sorted(planned - set(differing)):
        faults += 1
        print(f"FAULT: net {net} is listed by the change and does not differ")
    special = sorted(net for net in set(start_special) | set(final_special)
                     if start_special.get(net) != final_special.get(net))
    for net in special:
        faults += 1
        print(f"FAULT: special net {net} differs")

    layers = sorted({layer for layer, _ in start_fills} | {layer for layer, _ in final_fills})
    for layer in layers:
        removed = sum(count for (name, shape), count in (start_fills - final_fills).items() if name == layer)
        added = sum(count for (name, shape), count in (final_fills - start_fills).items() if name == layer)
        if removed or added:
            print(f"fill {layer}: {removed} shapes removed, {added} added (fill belongs to no net and is not counted)")

    print(f"nets rerouted: {len(differing)} of {len(final_nets)} (at most {args.max}); "
          f"special nets changed: {len(special)}")
    if len(differing) > args.max:
        faults += 1
        print(f"FAULT: {len(differing)} nets rerouted, more than the {args.max} that the record predicts")
    print(f"rerouted_nets: {faults} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
