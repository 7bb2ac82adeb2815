#!/usr/bin/env python3
"""Rewrite the pad cells of a netlist as buffers for eqcheck.

eqcheck takes the kit's pad cells for black boxes, so a constant on a chip input (scan_en) stops at
its pad. As buffers, the pads pass it on. Supply pads, which have no signal pins, are dropped.
"""

import re
import sys

CELL = re.compile(r"^(\s*)(sg13g2_IOPad\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)


def rewrite(match):
    indent, master, name, body = match.groups()
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body.strip(), re.S))
    if master.startswith("sg13g2_IOPadIn"):
        source, sink = pins.get("pad"), pins.get("p2c")
    elif master.startswith("sg13g2_IOPadOut"):
        source, sink = pins.get("c2p"), pins.get("pad")
    else:
        return ""
    if not source or not sink:
        return ""
    # An escaped name ends at white space.
    source, sink = (f"{net} " if net.startswith("\\") else net for net in (source, sink))
    return f"{indent}sg13g2_buf_1 {name} (.A({source}), .X({sink}));"


for path in sys.argv[1:]:
    text = open(path).read()
    text, count = CELL.subn(rewrite, text)
    open(path, "w").write(text)
    print(f"{path}: {count} pads rewritten")
