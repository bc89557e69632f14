#!/usr/bin/env python3

import os
import re
import sys

FILL = ("FILLER", "DECAP")


def lef_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            areas[name] = float(width) * float(height)
    return areas


def main():
    path, target, below, above, margin = sys.argv[1], *map(float, sys.argv[2:6])
    platform = os.environ["PLATFORM_DIR"]
    macros = os.environ["MACRO_MASTERS"].split()
    try:
        text = open(path).read()
        areas = lef_areas([f"{platform}/lef/asap7sc7p5t_28_{f}_1x_220121a.lef" for f in ("R", "L", "SL")]
                          + [f"{platform}/lef/{m}.lef" for m in macros])
    except OSError as error:
        print(f"utilization: cannot run, {error}")
        sys.exit(1)

    # core inside the die by the floorplan's margin
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        print(f"utilization: cannot run, {path} lacks units, die area or components")
        sys.exit(1)
    x0, y0, x1, y1 = (float(v) / float(units.group(1)) for v in die.groups())
    core = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)

    # cells and macros, fill aside
    cell_area = macro_area = 0.0
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2].startswith(FILL):
            continue
        if words[2] not in areas:
            print(f"utilization: cannot run, no LEF size for {words[2]}")
            sys.exit(1)
        if words[2] in macros:
            macro_area += areas[words[2]]
        else:
            cell_area += areas[words[2]]

    utilization = 100.0 * (cell_area + macro_area) / core
    print(f"utilization: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {core:.1f} um2")
    figure = f"{utilization:.1f} % of the core (target {target:g} %, window {target - below:g} to {target + above:g} %)"
    if not target - below <= utilization <= target + above:
        print(f"utilization: FAILED, {figure}")
        sys.exit(1)
    print(f"utilization: passed, {figure}")


if __name__ == "__main__":
    main()
