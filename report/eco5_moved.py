#!/usr/bin/env python3
import re
import sys


def placements(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
    if not cells:
        sys.exit(f"eco5-moved: no placed components in {path}")
    return cells


before_path, after_path, added_path, out_path = sys.argv[1:5]
before = placements(before_path)
after = placements(after_path)
added = {line.split()[0] for line in open(added_path) if line.strip()}
moved = []
for name, (master, x, y, orient) in before.items():
    if master.startswith(("FILLER", "DECAP", "TAPCELL")) or name.startswith("FILLER") or name not in after:
        continue
    if after[name][1:] != (x, y, orient):
        moved.append(name)
with open(out_path, "w") as out:
    out.write("".join(f"{name}\n" for name in sorted(moved)))
gone = [name for name in before if name not in after and not name.startswith("FILLER")
        and not before[name][0].startswith(("FILLER", "DECAP"))]
print(f"eco5-moved: {len(moved)} standing cells moved, {len(gone)} removed, {len(added)} added")
