#!/usr/bin/env python3
"""Doctored copies of a final DEF for the rerouted-nets check's bad-input test.

--moved: one wire of the first routed net that the change does not list, its first point 1 nm to
the right. --cut: the DEF up to the middle of its NETS section, with no end.
"""
import argparse
import re
import sys

POINT = re.compile(r"\( (-?\d+) (-?\d+|\*)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("final")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--moved", required=True)
    parser.add_argument("--cut", required=True)
    args = parser.parse_args()

    listed = {line.split()[1] for line in open(args.changes) if len(line.split()) >= 2}
    lines = open(args.final).read().splitlines(keepends=True)
    starts = [i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)]
    if len(starts) != 1:
        sys.exit(f"{args.final}: {len(starts)} NETS sections")
    begin = starts[0]
    end = next(i for i in range(begin, len(lines)) if lines[i].startswith("END NETS"))

    moved = list(lines)
    net = None
    for i in range(begin + 1, end):
        entry = re.match(r"^\s*-\s+(\S+)", lines[i])
        if entry:
            net = entry.group(1)
        if net and net not in listed and "ROUTED" in lines[i] and POINT.search(lines[i]):
            found = POINT.search(lines[i])
            x = int(found.group(1)) + 1
            moved[i] = lines[i][:found.start()] + f"( {x} {found.group(2)}" + lines[i][found.end():]
            break
    else:
        sys.exit(f"{args.final}: no routed net outside the change's list")
    open(args.moved, "w").writelines(moved)
    print(f"moved a wire of {net}")

    open(args.cut, "w").writelines(lines[:(begin + end) // 2])
    print(f"cut {args.final} at line {(begin + end) // 2} of its NETS section (lines {begin + 1} to {end + 1})")


if __name__ == "__main__":
    main()
