#!/usr/bin/env python3

import re
import sys


def main():
    path, output = sys.argv[1], sys.argv[2]
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and section):
        sys.exit(f"spares: {path} lacks units or components")
    scale = float(units.group(1))

    rows = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (spare_\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1), re.M):
        region, kind = re.match(r"spare_([a-z]+)_(.*)_\d+$", name).groups()
        rows.append((region, kind, name, master, int(x) / scale, int(y) / scale, orient))
    if not rows:
        sys.exit(f"spares: no spare cells in {path}")

    order = ["align", "surv", "extract", "stats", "grad", "update", "control"]
    rows.sort(key=lambda row: (order.index(row[0]) if row[0] in order else len(order), row[2]))
    with open(output, "w") as table:
        table.write("name,kind,master,region,x_um,y_um,orient\n")
        for region, kind, name, master, x, y, orient in rows:
            table.write(f"{name},{kind},{master},{region},{x:.3f},{y:.3f},{orient}\n")

    counts = {}
    for row in rows:
        counts[row[0]] = counts.get(row[0], 0) + (0 if row[1] == "tie" else 1)
    ties = sum(1 for row in rows if row[1] == "tie")
    print(f"spares: {len(rows) - ties} spare cells and {ties} tie cells in {path}, "
          + ", ".join(f"{region} {count}" for region, count in counts.items()))


if __name__ == "__main__":
    main()
