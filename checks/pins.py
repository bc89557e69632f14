#!/usr/bin/env python3

import re
import sys


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise ValueError(f"{path} lacks units, die area or pins")

    # each pin's shapes: layer, rectangle and placement, in database units
    pins = {}
    for statement in section.group(2).split(";\n"):
        name = re.search(r"^\s*- (\S+)", statement)
        if not name:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not shapes or not places:
            raise ValueError(f"{path}: pin {name.group(1)} has {len(shapes)} shapes and {len(places)} placements")
        pins[name.group(1)] = (sorted(shapes), sorted(places))
    if len(pins) != int(section.group(1)):
        raise ValueError(f"{path}: {len(pins)} pins read, the section counts {section.group(1)}")
    return int(units.group(1)), " ".join(die.group(1).split()), pins


def main():
    reference, design = sys.argv[1], sys.argv[2]
    try:
        units, die, pins = read_def(design)
        reference_units, reference_die, reference_pins = read_def(reference)
    except (OSError, ValueError) as error:
        print(f"pins: cannot run, {error}")
        sys.exit(1)

    faults = []
    if units != reference_units:
        faults.append(f"units {units}, reference {reference_units}")
    if die != reference_die:
        faults.append(f"die {die}, reference {reference_die}")
    for name in sorted(set(reference_pins) - set(pins)):
        faults.append(f"{name} missing")
    for name in sorted(set(pins) - set(reference_pins)):
        faults.append(f"{name} not in the reference")
    for name in sorted(set(pins) & set(reference_pins)):
        if pins[name] != reference_pins[name]:
            layer, x, y = pins[name][0][0][0], *pins[name][1][0][:2]
            reference_layer, reference_x, reference_y = reference_pins[name][0][0][0], *reference_pins[name][1][0][:2]
            faults.append(f"{name} on {layer} at ({int(x) / units:g}, {int(y) / units:g}), "
                          f"reference {reference_layer} at ({int(reference_x) / units:g}, {int(reference_y) / units:g})")

    print(f"pins: {len(pins)} pins of {design} against {len(reference_pins)} of {reference}")
    if faults:
        for fault in faults[:20]:
            print(f"pins: {fault}")
        print(f"pins: FAILED, {len(faults)} differences in outline or pins")
        sys.exit(1)
    print("pins: passed, same die, and every pin on the same layer, shape and place")


if __name__ == "__main__":
    main()
