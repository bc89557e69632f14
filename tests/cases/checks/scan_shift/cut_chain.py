#!/usr/bin/env python3

import re
import sys
from collections import defaultdict


def main():
    netlist, report, chain, depth, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4]), sys.argv[5]
    text = open(netlist).read()
    first = re.search(rf"^chain\s+{chain}\s+\S+\s+\d+ flops\s+first (\S+)", open(report).read(), re.M).group(1)
    first = first.replace("\\", "")

    # scan flops with their QN and SI nets, and the buffers and inverters between them
    flops = {}
    stages = defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+\\?(\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        if cell.startswith("SDFH"):
            flops[name] = (pins["QN"], pins["SI"], match.span(3))
        elif re.match(r"(BUF|HB|INV)", cell) and "A" in pins and "Y" in pins:
            stages[pins["A"]].append(pins["Y"])
    reading = {si: name for name, (_, si, _) in flops.items()}

    # down the chain from QN through buffers and inverters to the next SI
    name = first
    for _ in range(depth):
        nets = [flops[name][0]]
        while not any(net in reading for net in nets):
            nets = [after for net in nets for after in stages[net]]
            if not nets:
                sys.exit(f"cut_chain: the chain ends after {name}")
        name = next(reading[net] for net in nets if net in reading)

    # the flop's scan input tied low
    start, end = flops[name][2]
    statement = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    open(output, "w").write(text[:start] + statement + text[end:])
    print(f"cut_chain: chain {chain} cut before flop {depth + 1}, {name}")


if __name__ == "__main__":
    main()
