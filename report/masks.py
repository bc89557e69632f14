#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def layer_names(lyt, lyp):
    names = {}
    if lyp:
        with open(lyp) as properties:
            for number, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", properties.read()):
                names[(int(number), int(datatype))] = name
    if lyt:
        with open(lyt) as technology:
            for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology.read()):
                names[(int(number), int(datatype))] = name
    return names


class Side:
    def __init__(self, path):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError("%s has %d top cells" % (path, len(tops)))
        self.top = tops[0]
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.indexes = {cell.name: cell.cell_index() for cell in self.layout.each_cell()}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.flat = {}

    def shapes(self, cell, layer):
        shapes = Counter()
        for shape in cell.shapes(self.layers[layer]).each():
            if shape.is_text():
                shapes[shape.text] += 1
            else:
                shapes[shape.polygon] += 1
        return shapes

    def instances(self, cell):
        instances = Counter()
        for instance in cell.each_inst():
            trans = instance.cplx_trans if instance.is_complex() else instance.trans
            array = (instance.a, instance.b, instance.na, instance.nb) if instance.is_regular_array() else None
            instances[(self.names[instance.cell_index], trans, array)] += 1
        return instances

    # shapes of a cell on each layer with its hierarchy expanded
    def flat_counts(self, index):
        if index in self.flat:
            return self.flat[index]
        cell = self.layout.cell(index)
        counts = Counter()
        for layer, layer_index in self.layers.items():
            size = cell.shapes(layer_index).size()
            if size:
                counts[layer] += size
        for instance in cell.each_inst():
            times = instance.na * instance.nb if instance.is_regular_array() else 1
            for layer, size in self.flat_counts(instance.cell_index).items():
                counts[layer] += size * times
        self.flat[index] = counts
        return counts


def instance_shapes(side, instances):
    counts = Counter()
    for (name, _, array), number in instances.items():
        times = number * (array[2] * array[3] if array else 1)
        for layer, size in side.flat_counts(side.indexes[name]).items():
            counts[layer] += size * times
    return counts


def compare_cells(first, second, first_cell, second_cell, layers):
    shapes = Counter()
    for layer in layers:
        first_shapes = first.shapes(first_cell, layer) if layer in first.layers else Counter()
        second_shapes = second.shapes(second_cell, layer) if layer in second.layers else Counter()
        difference = sum(((first_shapes - second_shapes) + (second_shapes - first_shapes)).values())
        if difference:
            shapes[layer] = difference
    first_instances = first.instances(first_cell)
    second_instances = second.instances(second_cell)
    removed = first_instances - second_instances
    added = second_instances - first_instances
    brought = instance_shapes(first, removed) + instance_shapes(second, added)
    return shapes, brought, first_instances, second_instances, removed, added


def category(name, macros):
    if name in macros:
        return "macros"
    if name.startswith("VIA_"):
        return "vias"
    return "standard cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="GDS of the earlier layout")
    parser.add_argument("second", help="GDS of the later layout")
    parser.add_argument("output")
    parser.add_argument("--lyt")
    parser.add_argument("--lyp")
    parser.add_argument("--macros", default="", help="masters of the macros, separated by spaces")
    parser.add_argument("--command", default="make masks")
    parser.add_argument("--same-instances", action="store_true",
                        help="fail where a standard cell or macro is not placed exactly the same in both")
    arguments = parser.parse_args()

    try:
        first = Side(arguments.first)
        second = Side(arguments.second)
    except (OSError, RuntimeError, ValueError) as error:
        sys.exit("masks: cannot run, %s" % error)
    if abs(first.layout.dbu - second.layout.dbu) > 1e-12:
        sys.exit("masks: cannot run, database units %g and %g" % (first.layout.dbu, second.layout.dbu))
    names = layer_names(arguments.lyt, arguments.lyp)
    macros = set(arguments.macros.split())
    layers = sorted(set(first.layers) | set(second.layers))

    # top cells
    top_shapes, top_brought, first_instances, second_instances, removed, added = compare_cells(
        first, second, first.top, second.top, layers)
    if first.top.name != second.top.name:
        print("masks: top cells %s and %s" % (first.top.name, second.top.name))

    # every other cell of the same name, and those in one file only
    cell_shapes = Counter()
    changed = []
    for name in sorted(set(first.indexes) & set(second.indexes) - {first.top.name, second.top.name}):
        shapes, brought, _, _, cell_removed, cell_added = compare_cells(
            first, second, first.layout.cell(first.indexes[name]), second.layout.cell(second.indexes[name]), layers)
        if shapes or cell_removed or cell_added:
            changed.append(name)
            cell_shapes += shapes + brought
    only_first = sorted(set(first.indexes) - set(second.indexes) - {first.top.name})
    only_second = sorted(set(second.indexes) - set(first.indexes) - {second.top.name})

    rows = []
    for layer in layers:
        first_count = first.flat_counts(first.top.cell_index())[layer]
        second_count = second.flat_counts(second.top.cell_index())[layer]
        if not (first_count or second_count):
            continue
        differing = top_shapes[layer] + top_brought[layer] + cell_shapes[layer]
        rows.append(["%d/%d" % layer, names.get(layer, ""), first_count, second_count, differing,
                     top_shapes[layer], top_brought[layer], cell_shapes[layer]])

    groups = ["standard cells", "macros", "vias"]
    totals = {group: [0, 0, 0] for group in groups}
    for column, instances in ((0, first_instances), (1, second_instances), (2, removed), (2, added)):
        for (name, _, array), number in instances.items():
            totals[category(name, macros)][column] += number
    for group in groups:
        rows.append(["instances", group] + totals[group] + ["", "", ""])

    with open(arguments.output, "w") as table:
        table.write("# generated by report/masks.py (%s) from %s against %s\n" % (arguments.command, arguments.first, arguments.second))
        table.write("layer,name,from,to,differing,top_cell_shapes,instance_shapes,cell_layouts\n")
        for row in rows:
            table.write(",".join(str(value) for value in row) + "\n")

    masks = [row for row in rows if row[0] != "instances" and row[4]]
    print("masks: %s against %s" % (arguments.first, arguments.second))
    print("masks: %d of %d layers differ%s" % (len(masks), len(rows) - len(groups),
          "".join(", %s %s %d" % (row[0], row[1] or "-", row[4]) for row in masks)))
    for group in groups:
        count_first, count_second, differing = totals[group]
        print("masks: %s %d and %d, %d in one file only" % (group, count_first, count_second, differing))
    if changed:
        print("masks: cells whose layout differs: %s" % " ".join(changed))
    if only_first or only_second:
        print("masks: cells in %s only: %s" % (arguments.first, " ".join(only_first) or "none"))
        print("masks: cells in %s only: %s" % (arguments.second, " ".join(only_second) or "none"))
    placed_same = not (totals["standard cells"][2] or totals["macros"][2])
    print("masks: standard cells and macros %s" % ("identical in master, place and orientation" if placed_same else "differ"))
    print("masks: wrote %s" % arguments.output)
    if arguments.same_instances and not placed_same:
        print("masks: FAILED, the standard cells or macros differ")
        sys.exit(1)


if __name__ == "__main__":
    main()
