#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


def digest(parts):
    return hashlib.sha1("\n".join(parts).encode()).hexdigest()


# LAYER NAMES OF THE KIT
def layer_names(path=LAYER_PROPERTIES):
    """Maps (layer, datatype) to the kit's name, such as (8, 22) to Metal1.filler."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    return names


# SHAPES
# Boxes, paths and polygons are compared as polygons, which KLayout keeps in one normal form, so
# a box written as a boundary reads the same as the box.
def shape_key(shape):
    if shape.is_text():
        text = shape.text
        return f"text {text.string!r} {text.trans} {text.size}"
    polygon = shape.polygon
    if polygon is None:
        return f"other {shape}"
    return str(polygon)


def placement_key(instance):
    trans = instance.cplx_trans if instance.is_complex() else instance.trans
    key = str(trans)
    if instance.is_regular_array():
        key += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return key


def placement_count(instance):
    return instance.na * instance.nb if instance.is_regular_array() else 1


class LayoutDigest:
    """Checksums of each layer of a GDS, cell by cell without flattening.

    A cell's checksum on a layer covers its own shapes on that layer and, for every child cell that
    holds the layer, the child's checksum and the sorted placements of the child. Equal top
    checksums therefore mean equal shapes on that layer after flattening.
    """

    def __init__(self, path):
        if not os.path.isfile(path):
            raise ValueError(f"no such file {path}")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except Exception as error:
            raise ValueError(f"cannot read {path}: {error}") from error
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path} has {len(tops)} top cells")
        self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.placements = {}
        self.sums = {}
        self.counts = {}
        for cell_index in self.layout.each_cell_bottom_up():
            self._add_cell(self.layout.cell(cell_index))

    def _add_cell(self, cell):
        children = {}
        for instance in cell.each_inst():
            entry = children.setdefault(instance.cell_index, [[], 0])
            entry[0].append(placement_key(instance))
            entry[1] += placement_count(instance)
        placements = {child: (digest(sorted(keys)), count) for child, (keys, count) in children.items()}
        self.placements[cell.cell_index()] = placements

        sums = {}
        counts = {}
        for pair, index in self.layers.items():
            keys = [shape_key(shape) for shape in cell.shapes(index).each()]
            own = len(keys)
            parts = [digest(sorted(keys))] if keys else []
            flat = own
            for child, (placement_sum, count) in placements.items():
                child_sum = self.sums[child].get(pair)
                if child_sum is None:
                    continue
                parts.append(f"{child_sum} {placement_sum}")
                flat += count * self.counts[child][pair]
            if not parts:
                continue
            if keys:
                parts = parts[:1] + sorted(parts[1:])
            else:
                parts = ["-"] + sorted(parts)
            sums[pair] = digest(parts)
            counts[pair] = flat
        self.sums[cell.cell_index()] = sums
        self.counts[cell.cell_index()] = counts

    def layer_sums(self):
        """(layer, datatype) -> (flat shape count, checksum) of the top cell."""
        top = self.top.cell_index()
        return {pair: (self.counts[top][pair], self.sums[top][pair]) for pair in self.sums[top]}


def file_md5(path):
    if not os.path.isfile(path):
        raise ValueError(f"no such file {path}")
    checksum = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            checksum.update(block)
    return checksum.hexdigest()


# SUMS FILE
def measure(def_path, gds_path):
    started = time.monotonic()
    items = {"def": file_md5(def_path)}
    layout = LayoutDigest(gds_path)
    print(f"layout_sums: {gds_path} measured in {time.monotonic() - started:.0f} s")
    items["top"] = layout.top.name
    items["dbu"] = f"{layout.layout.dbu:.6g}"
    for (layer, datatype), (count, checksum) in sorted(layout.layer_sums().items()):
        items[f"layer {layer}/{datatype}"] = f"{count} {checksum}"
    return items


def read_sums(path):
    items = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] in ("def", "top", "dbu") and len(fields) == 2:
                items[fields[0]] = fields[1]
            elif fields[0] == "layer" and len(fields) in (4, 5) and re.fullmatch(r"\d+/\d+", fields[1]):
                items[f"layer {fields[1]}"] = f"{fields[-2]} {fields[-1]}"
            else:
                raise ValueError(f"{path} line {number} is not understood: {line}")
    if "def" not in items or not any(key.startswith("layer ") for key in items):
        raise ValueError(f"{path} holds no DEF checksum or no layer")
    return items


def write(args):
    items = measure(args.def_file, args.gds)
    try:
        names = layer_names()
    except (OSError, ElementTree.ParseError):
        names = {}
    with open(args.sums, "w") as out:
        out.write(f"# written by make {args.target}\n")
        out.write(f"# DEF {os.path.basename(args.def_file)}, GDS {os.path.basename(args.gds)}: md5 of the DEF, "
                  "then flat shape count and checksum of each GDS layer\n")
        out.write(f"def {items['def']}\n")
        out.write(f"top {items['top']}\n")
        out.write(f"dbu {items['dbu']}\n")
        for key, value in items.items():
            if key.startswith("layer "):
                pair = key.split()[1]
                layer, datatype = (int(field) for field in pair.split("/"))
                out.write(f"{key} {names.get((layer, datatype), '-')} {value}\n")
    layers = sum(key.startswith("layer ") for key in items)
    print(f"PASS {args.target}: wrote {args.sums} with the DEF and {layers} GDS layers")
    return 0


def check(args):
    expected = read_sums(args.sums)
    found = measure(args.def_file, args.gds)
    names = layer_names() if os.path.isfile(LAYER_PROPERTIES) else {}
    faults = []
    if found["def"] != expected["def"]:
        faults.append(f"DEF {args.def_file}: md5 {found['def']}, the release has {expected['def']}")
    for key in ("top", "dbu"):
        if key in expected and found[key] != expected[key]:
            faults.append(f"GDS {key} {found[key]}, the release has {expected[key]}")
    layers = sorted({key for key in list(expected) + list(found) if key.startswith("layer ")},
                    key=lambda key: tuple(int(field) for field in key.split()[1].split("/")))
    for key in layers:
        pair = key.split()[1]
        name = names.get(tuple(int(field) for field in pair.split("/")), "")
        label = f"GDS layer {pair}" + (f" ({name})" if name else "")
        if key not in found:
            faults.append(f"{label}: missing, the release has {expected[key].split()[0]} shapes")
        elif key not in expected:
            faults.append(f"{label}: {found[key].split()[0]} shapes on a layer that the release does not have")
        elif found[key] != expected[key]:
            count, _ = found[key].split()
            release_count, _ = expected[key].split()
            faults.append(f"{label}: shapes differ ({count} shapes, the release has {release_count})")
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"FAIL start: {len(faults)} of {len(layers) + 3} items differ from {args.sums}")
        return 1
    print(f"PASS start: the DEF and {len(layers)} GDS layers match {args.sums}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Checksums of a DEF and of each layer of a GDS.")
    parser.add_argument("mode", choices=("write", "check"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--sums", required=True)
    parser.add_argument("--target", default="release-sums", help="make target named in the file's first line")
    args = parser.parse_args()
    try:
        return write(args) if args.mode == "write" else check(args)
    except (OSError, ValueError) as error:
        print(f"FAIL {'start' if args.mode == 'check' else 'layout_sums'}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
