#!/usr/bin/env python3

import re
import sys
from collections import Counter

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    path, limit = sys.argv[1], float(sys.argv[2])
    try:
        text = open(path).read()
    except OSError as error:
        print(f"vt_mix: cannot run, {error}")
        sys.exit(1)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print(f"vt_mix: cannot run, no COMPONENTS in {path}")
        sys.exit(1)

    # placed standard cells by threshold voltage, macros and physical cells aside
    flavours = Counter()
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or not re.search(r"\+ (PLACED|FIXED)", statement):
            continue
        match = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", words[2])
        if match and not match.group(1).startswith(PHYSICAL):
            flavours[match.group(2)] += 1
    cells = sum(flavours.values())
    if not cells:
        print(f"vt_mix: cannot run, no placed standard cells in {path}")
        sys.exit(1)

    share = 100.0 * flavours["SL"] / cells
    print("vt_mix: " + ", ".join(f"{name} {flavours[key]}" for key, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))))
    figure = f"SLVT {share:.1f} % of {cells} placed cells (limit {limit:g} %)"
    if share > limit:
        print(f"vt_mix: FAILED, {figure}")
        sys.exit(1)
    print(f"vt_mix: passed, {figure}")


if __name__ == "__main__":
    main()
