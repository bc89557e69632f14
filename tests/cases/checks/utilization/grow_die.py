#!/usr/bin/env python3

import re
import sys


def main():
    source, factor, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    text = open(source).read()

    # the die's upper right corner moved out, the cells left where they are
    def grow(match):
        x0, y0, x1, y1 = map(int, match.groups())
        return f"DIEAREA ( {x0} {y0} ) ( {x0 + round((x1 - x0) * factor)} {y0 + round((y1 - y0) * factor)} ) ;"

    text, count = re.subn(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", grow, text, flags=re.M)
    if count != 1:
        sys.exit(f"grow_die: {source} has {count} DIEAREA lines")
    open(output, "w").write(text)
    print(f"grow_die: die of {source} grown by {factor:g} in each direction")


if __name__ == "__main__":
    main()
