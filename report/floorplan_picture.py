#!/usr/bin/env python3

import argparse
import csv
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

# unit, instance prefix, legend, colour
UNITS = [
    ("align", "u_align", "alignment", 0x4e79a7),
    ("surv", "u_surv", "survivor", 0xf28e2b),
    ("extract", "u_extract", "extractor", 0x59a14f),
    ("stats", "u_stats", "statistics", 0xe15759),
    ("grad", "u_grad", "gradient array", 0x76b7b2),
    ("update", "u_update", "update", 0xedc948),
    ("detport", "u_detport", "detector port", 0xb07aa1),
    ("control", "u_ctrl", "control", 0xff9da7),
    ("bus", "u_ahb", "bus interface", 0x9c755f),
]
OTHER = ("other", None, "other cells", 0xc8c8c8)

# names that a cell group file may give a unit
ALIASES = {"ctrl": "control", "ahb": "bus", "hclk": "bus"}

# pin interfaces, the first pattern that matches a port name wins
INTERFACES = [
    ("clocks", r"clk_ch$|hclk$|scan_clk$", 0x000000),
    ("equalizer", r"eq_", 0x1f4e9c),
    ("detector", r"det_", 0x7b2d8b),
    ("sector and reset", r"sec_|rst_ch_n$", 0xd62728),
    ("AHB-Lite", r"h", 0x6b4226),
    ("scan and test", r"scan_|test_mode$", 0x8c8c8c),
]

MACRO_NAMES = [(r"u_align\.u_ram_(\w+)\.", "{}"), (r"u_surv\.u_bank(\d)\.", "surv{}"),
               (r"u_stats\.u_bank(\d)\.", "stats{}")]

# trunk cells as the clock-tree stage names them
ENTRY = "u_ckmux_ch.u_mux"
TRUNK_DRIVERS = re.compile(r"u_ckmux_ch\.u_mux$|trunk_spine$|detport_root$|tap_\w+$")
GATE = re.compile(r"u_cg_(\w+)\.u_icg$")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)")
PHYSICAL = ("CORE SPACER", "CORE WELLTAP")

BLACK = 0x000000
WHITE = 0xffffff


def read_lef(files):
    cells = {}
    for name in files:
        macro = None
        for line in open(name):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"class": "", "size": (0.0, 0.0)}
            elif macro and words[0] == "CLASS":
                cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
    return cells


def statements(lines, end):
    """DEF statements of one section, each joined into one string."""
    text = []
    for line in lines:
        if line.startswith(end):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def plain(name):
    """A DEF name without its escapes, as the netlist writes it."""
    return re.sub(r"\\(.)", r"\1", name)


def placed_box(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def route_paths(text, scale):
    """Wire paths of a routed net as (layer, points) in microns; vias and patches left out."""
    paths = []
    body = re.split(r"\+ ROUTED ", text, maxsplit=1)
    if len(body) < 2:
        return paths
    for part in re.split(r"\bNEW\b", body[1]):
        tokens = re.sub(r"RECT \( [^)]*\)", " ", part).replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        last = (None, None)
        i = 1
        while i < len(tokens):
            if tokens[i] == "(":
                x = last[0] if tokens[i + 1] == "*" else int(tokens[i + 1])
                y = last[1] if tokens[i + 2] == "*" else int(tokens[i + 2])
                last = (x, y)
                points.append((x / scale, y / scale))
                i = tokens.index(")", i) + 1
            else:
                i += 1
        if len(points) > 1:
            paths.append((layer, points))
    return paths


def read_def(name, cells):
    design = {"components": [], "pins": [], "routes": []}
    scale = 1000.0
    lines = open(name)
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) / scale for n in re.findall(r"-?\d+", line)]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            for text in statements(lines, "END COMPONENTS"):
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if not match:
                    continue
                instance, master, x, y, orient = match.groups()
                instance = plain(instance)
                if master not in cells:
                    sys.exit(f"floorplan_picture: {instance} is a {master}, which no LEF given defines")
                box = placed_box(int(x) / scale, int(y) / scale, orient, cells[master]["size"])
                design["components"].append((instance, master, box))
        elif line.startswith("PINS"):
            for text in statements(lines, "END PINS"):
                if "+ SPECIAL" in text:
                    continue
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if not match:
                    sys.exit(f"floorplan_picture: pin {text.split()[1]} is not placed")
                design["pins"].append((text.split()[1], int(match.group(1)) / scale, int(match.group(2)) / scale))
        elif line.startswith("NETS"):
            for text in statements(lines, "END NETS"):
                head = text.split("+", 1)[0]
                drivers = re.findall(r"\( (\S+) (?:Y|GCLK) \)", head)
                if "( PIN clk_ch )" in head or any(TRUNK_DRIVERS.match(d) for d in drivers):
                    design["routes"] += route_paths(text, scale)
    return design


def unit_of_group(group):
    key = group.lower()
    key = key[2:] if key.startswith("u_") else key
    key = ALIASES.get(key, key)
    return key if key in [u[0] for u in UNITS] else OTHER[0]


def attribute(design, cells, groups_file):
    """Unit of every standard cell, from the group file when given, else from the nearest register."""
    standard = [(name, master, box) for name, master, box in design["components"]
                if cells[master]["class"].startswith("CORE") and cells[master]["class"] not in PHYSICAL]
    units = {}
    if groups_file:
        groups = {}
        reader = csv.DictReader(open(groups_file))
        if not reader.fieldnames or not {"instance", "group"} <= set(reader.fieldnames):
            sys.exit(f"floorplan_picture: {groups_file} lacks the columns instance and group")
        for row in reader:
            groups[row["instance"]] = row["group"]
        for name, master, box in standard:
            units[name] = unit_of_group(groups.get(name, ""))
        read = {}
        for group in groups.values():
            read[group] = read.get(group, 0) + 1
        print("cell groups: " + ", ".join(f"{g} {n}" for g, n in sorted(read.items())))
        missing = sum(1 for name, _, _ in standard if name not in groups)
        if missing:
            print(f"cell groups: {missing} placed cells not in {groups_file}, drawn as other cells")
        return units

    prefixes = {u[1]: u[0] for u in UNITS}
    points = []
    labels = []
    for name, master, box in standard:
        unit = prefixes.get(name.split(".")[0])
        if unit and REGISTER.match(master):
            units[name] = unit
            points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            labels.append(unit)
    registers = numpy.array(points)
    rest = [(name, box) for name, master, box in standard if name not in units]
    centres = numpy.array([((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for _, b in rest])
    for start in range(0, len(rest), 2000):
        chunk = centres[start:start + 2000]
        distance = ((chunk[:, None, :] - registers[None, :, :]) ** 2).sum(axis=2)
        for (name, _), nearest in zip(rest[start:start + 2000], distance.argmin(axis=1)):
            units[name] = labels[nearest]
    print(f"cell groups: {len(points)} registers by name, {len(rest)} cells by the nearest register")
    return units


def interface_of(port):
    for name, pattern, _ in INTERFACES:
        if re.match(pattern, port):
            return name
    return None


def build(design, cells, units):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    styles = []

    def layer(fill, frame=None, width=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, fill if frame is None else frame, width))
        return index

    def box(index, x0, y0, x1, y1):
        top.shapes(index).insert(db.DBox(x0, y0, x1, y1))

    def text(index, string, x, y, halign=db.HAlign.HAlignLeft):
        label = db.DText(string, x, y)
        label.halign = halign
        label.valign = db.VAlign.VAlignCenter
        top.shapes(index).insert(label)

    x0, y0, x1, y1 = design["die"]

    # die and unit cells
    die = layer(WHITE, BLACK)
    box(die, x0, y0, x1, y1)
    unit_layers = {u[0]: layer(u[3]) for u in UNITS + [OTHER]}
    shapes = {u: db.Region() for u in unit_layers}
    for name, master, cell_box in design["components"]:
        if name in units:
            shapes[units[name]].insert(db.DBox(*cell_box).to_itype(layout.dbu))
    for unit, region in shapes.items():
        top.shapes(unit_layers[unit]).insert(region.merged())
    counts = {unit: list(units.values()).count(unit) for unit in unit_layers}
    print("cells by unit: " + ", ".join(f"{unit} {count}" for unit, count in counts.items()))

    # macros and their names
    macro = layer(0xe6e6e6, 0x404040)
    labels = layer(BLACK)
    for name, master, (mx0, my0, mx1, my1) in design["components"]:
        if cells[master]["class"] != "BLOCK":
            continue
        box(macro, mx0, my0, mx1, my1)
        for pattern, form in MACRO_NAMES:
            match = re.match(pattern, name)
            if match:
                text(labels, form.format(match.group(1)), (mx0 + mx1) / 2, (my0 + my1) / 2, db.HAlign.HAlignCenter)

    # clk_ch trunk, the routed wires under the multiplexer, taps and gates
    wire = layer(BLACK)
    for _, points in design["routes"]:
        path = db.DPath([db.DPoint(x, y) for x, y in points], 0.9)
        top.shapes(wire).insert(path)
    entry = layer(0xffd400, BLACK, width=2)
    tap = layer(BLACK)
    gate = layer(WHITE, BLACK, width=2)
    gated = {GATE.match(name).group(1) for name, _, _ in design["components"] if GATE.match(name)}
    middle = (x0 + x1) / 2

    def label(string, x, y):
        if x > middle:
            text(labels, string, x + 2.2, y)
        else:
            text(labels, string, x - 2.2, y, db.HAlign.HAlignRight)

    for name, master, (cx0, cy0, cx1, cy1) in design["components"]:
        x, y = (cx0 + cx1) / 2, (cy0 + cy1) / 2
        if name == ENTRY:
            top.shapes(entry).insert(db.DPolygon([db.DPoint(x - 2.4, y + 1.6), db.DPoint(x + 2.4, y + 1.6),
                                                  db.DPoint(x, y - 2.4)]))
        elif name.startswith("tap_"):
            box(tap, x - 1.1, y - 1.1, x + 1.1, y + 1.1)
            if name[4:] not in gated:
                label(name[4:], x, y)
        elif GATE.match(name):
            box(gate, x - 1.2, y - 1.2, x + 1.2, y + 1.2)
            label(GATE.match(name).group(1), x, y)

    # pins as stubs outside the die edge, one colour for each interface
    pin_layers = {name: layer(colour) for name, _, colour in INTERFACES}
    stub = 2.4
    for port, x, y in design["pins"]:
        interface = interface_of(port)
        if interface is None:
            continue
        side = min((x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north"))[1]
        width = 0.8 if interface == "clocks" else 0.3
        if side == "west":
            box(pin_layers[interface], x0 - stub, y - width, x0, y + width)
        elif side == "east":
            box(pin_layers[interface], x1, y - width, x1 + stub, y + width)
        elif side == "south":
            box(pin_layers[interface], x - width, y0 - stub, x + width, y0)
        else:
            box(pin_layers[interface], x - width, y1, x + width, y1 + stub)

    # legend right of the die
    lx = x1 + 8.0
    ly = y1 - 2.0
    step = 6.0
    text(labels, "standard cells by unit", lx, ly)
    ly -= step
    for unit, _, legend, _ in UNITS + [OTHER]:
        if unit == OTHER[0] and shapes[unit].is_empty():
            continue
        box(unit_layers[unit], lx, ly - 2.0, lx + 4.0, ly + 2.0)
        text(labels, legend, lx + 6.0, ly)
        ly -= step
    ly -= step / 2
    box(macro, lx, ly - 2.0, lx + 4.0, ly + 2.0)
    text(labels, "SRAM macro", lx + 6.0, ly)
    ly -= step * 1.5
    text(labels, "clk_ch trunk", lx, ly)
    ly -= step
    top.shapes(entry).insert(db.DPolygon([db.DPoint(lx - 0.4, ly + 1.6), db.DPoint(lx + 4.4, ly + 1.6),
                                          db.DPoint(lx + 2.0, ly - 2.4)]))
    text(labels, "entry multiplexer", lx + 6.0, ly)
    ly -= step
    top.shapes(wire).insert(db.DPath([db.DPoint(lx, ly), db.DPoint(lx + 4.0, ly)], 0.9))
    text(labels, "spine and branches", lx + 6.0, ly)
    ly -= step
    box(tap, lx + 0.9, ly - 1.1, lx + 3.1, ly + 1.1)
    text(labels, "tap buffer", lx + 6.0, ly)
    ly -= step
    box(gate, lx + 0.8, ly - 1.2, lx + 3.2, ly + 1.2)
    text(labels, "regional gate", lx + 6.0, ly)
    ly -= step * 1.5
    text(labels, "pins", lx, ly)
    ly -= step
    for name, _, _ in INTERFACES:
        box(pin_layers[name], lx, ly - 0.6, lx + 4.0, ly + 0.6)
        text(labels, name, lx + 6.0, ly)
        ly -= step
    ly -= step / 2
    box(wire, lx, ly - 0.2, lx + 20.0, ly + 0.2)
    for x in (lx, lx + 20.0):
        box(wire, x - 0.2, ly - 1.0, x + 0.2, ly + 1.0)
    text(labels, "20 um", lx + 22.0, ly)

    return layout, styles, db.DBox(x0 - 5.0, y0 - 5.0, lx + 44.0, y1 + 5.0)


def render(layout, styles, area, output, height):
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-color", "#000000"),
                       ("text-lazy-rendering", "false"), ("default-text-size", "1"), ("text-font", "0")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for layer_index, fill, frame, width in styles:
        info = layout.get_info(layer_index)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    width = int(round(height * area.width() / area.height()))
    view.save_image_with_options(output, width, height, 0, 2, 0, area, False)
    print(f"{output}: {width} x {height} pixels")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--groups", default="")
    parser.add_argument("--height", type=int, default=760)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = read_lef(args.lef)
    design = read_def(args.def_file, cells)
    units = attribute(design, cells, args.groups)
    layout, styles, area = build(design, cells, units)
    render(layout, styles, area, args.output, args.height)


if __name__ == "__main__":
    main()
