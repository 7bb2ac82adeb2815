#!/usr/bin/env python3
"""Write the design description of a patched copy, with its paths moved into the copy."""
import argparse
import json
import os
import sys


def moved(path, root, copy):
    if os.path.exists(os.path.join(copy, path)):
        return os.path.join(root, path)
    return path


parser = argparse.ArgumentParser()
parser.add_argument("--copy", required=True, help="folder of the patched copy, relative to the project root")
args = parser.parse_args()

source = os.path.join(args.copy, "design.json")
with open(source) as handle:
    design = json.load(handle)

design["files"] = [moved(path, args.copy, args.copy) for path in design["files"]]
bench = design["bench"]
bench["files"] = [moved(path, args.copy, args.copy) for path in bench["files"]]
bench["data"] = [moved(path, args.copy, args.copy) for path in bench.get("data", [])]
design["model"] = moved(design["model"], args.copy, args.copy)

missing = [path for path in design["files"] + bench["files"] + bench["data"] if not os.path.exists(path)]
if missing:
    sys.exit("FAIL eco_design: missing " + " ".join(missing))

with open(source, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"wrote {source}: {len(design['files'])} design files, {len(bench['files'])} bench files")
