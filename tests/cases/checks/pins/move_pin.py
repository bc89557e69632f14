#!/usr/bin/env python3

import re
import sys


def main():
    source, pin, step, output = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    text = open(source).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    # the pin's placement moved up by the step, its layer and shape kept
    def move(match):
        x, y = int(match.group(2)), int(match.group(3))
        return f"{match.group(1)}( {x} {y + round(step * units)} )"

    pattern = rf"(^\s*- {re.escape(pin)} .*?\+ (?:PLACED|FIXED) )\( (-?\d+) (-?\d+) \)"
    text, count = re.subn(pattern, move, text, count=1, flags=re.S | re.M)
    if count != 1:
        sys.exit(f"move_pin: {source} has no placed pin {pin}")
    open(output, "w").write(text)
    print(f"move_pin: {pin} of {source} moved up by {step:g} um")


if __name__ == "__main__":
    main()
