import re

# Placed as E, W, FE or FW, a cell's width runs along y.
TURNED = ("E", "W", "FE", "FW")


class Master:
    def __init__(self, name, kind, width, height):
        self.name = name
        self.kind = kind
        self.width = width
        self.height = height

    @property
    def area(self):
        return self.width * self.height


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient

    @property
    def box(self):
        width, height = self.master.width, self.master.height
        if self.orient in TURNED:
            width, height = height, width
        return (self.x, self.y, self.x + width, self.y + height)

    @property
    def centre(self):
        x0, y0, x1, y1 = self.box
        return ((x0 + x1) / 2, (y0 + y1) / 2)


class Layout:
    def __init__(self, die, core, components, unknown):
        self.die = die
        self.core = core
        self.components = components
        self.unknown = unknown

    @property
    def core_area(self):
        x0, y0, x1, y1 = self.core
        return (x1 - x0) * (y1 - y0)


def read_lef(paths):
    """Masters by name, with their LEF class and size, and the height of each core site."""
    masters = {}
    sites = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size and re.search(r"CLASS\s+CORE\b", body):
                sites[name] = float(size.group(2))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            if size:
                masters[name] = Master(name, " ".join(kind.group(1).split()) if kind else "",
                                       float(size.group(1)), float(size.group(2)))
    return masters, sites


def read_def(path, masters, sites):
    """Die, core (the box around every standard-cell row) and placed components, up to END COMPONENTS."""
    units = 1000.0
    die = None
    rows = []
    components = {}
    unknown = {}
    entry = ""
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [float(v) / units for v in re.findall(r"-?\d+", line)]
                    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif line.startswith("ROW "):
                    fields = line.split()
                    site, x, y = fields[2], float(fields[3]) / units, float(fields[4]) / units
                    count, step = int(fields[7]), float(fields[11]) / units
                    if site in sites:
                        rows.append((x, y, x + count * step, y + sites[site]))
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry += line
            if ";" not in line:
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            entry = ""
            if not found:
                continue
            name, master_name = found.groups()
            master = masters.get(master_name)
            if master is None:
                unknown[master_name] = unknown.get(master_name, 0) + 1
                continue
            if place:
                components[name] = Component(name, master, place.group(1), float(place.group(2)) / units,
                                             float(place.group(3)) / units, place.group(4))
            else:
                components[name] = Component(name, master, "UNPLACED", None, None, None)
    if die is None or not rows:
        raise ValueError(f"{path} has no DIEAREA or no standard-cell ROW")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    return Layout(die, core, components, unknown)


def is_macro(master):
    return master.kind.startswith("BLOCK")


def is_standard_cell(master):
    return master.kind.startswith("CORE")


def is_physical(master, decap):
    """Fill and decap cells in the rows, and the pad ring's corners, fillers and bond pads."""
    if re.search(decap, master.name):
        return True
    return master.kind.startswith(("CORE SPACER", "PAD SPACER", "ENDCAP", "COVER"))


def add_arguments(parser):
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, pad and SRAM LEFs")
    parser.add_argument("--decap", default=r"^sg13g2_decap_", help="regular expression for decap masters")


def load(args):
    masters, sites = read_lef(args.lef)
    layout = read_def(args.def_path, masters, sites)
    if layout.unknown:
        names = ", ".join(f"{name} ({count})" for name, count in sorted(layout.unknown.items()))
        raise SystemExit(f"no LEF for the masters {names}")
    return layout
