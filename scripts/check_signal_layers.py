import argparse
import re
import sys

ALLOWED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")


def main():
    parser = argparse.ArgumentParser(description="Hold the signal wiring of a routed DEF to Metal1 to Metal5.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    # SIGNAL WIRING
    # Only the regular NETS section is read: supply wiring and the bond pads' port shapes lie
    # on the top metals by design.
    in_nets = False
    net = None
    nets_seen = 0
    wires = 0
    faults = []
    layer_word = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)")
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                in_nets = False
                continue
            if not in_nets:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
                nets_seen += 1
            for layer in layer_word.findall(line):
                wires += 1
                if layer not in ALLOWED:
                    faults.append(f"{net} has wiring on {layer}")

    if nets_seen == 0 or wires == 0:
        print(f"FAIL signal-layers: no routed signal nets in {args.def_file}")
        return 1
    for fault in faults[:20]:
        print(f"FAULT: {fault}")
    if faults:
        print(f"FAIL signal-layers: {len(faults)} wire segments above Metal5 in {nets_seen} nets")
        return 1
    print(f"PASS signal-layers: {wires} wire segments of {nets_seen} signal nets, all on Metal1 to Metal5")
    return 0


if __name__ == "__main__":
    sys.exit(main())
