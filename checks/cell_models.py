#!/usr/bin/env python3

import re
import sys
from pathlib import Path

# on flop outputs only, so the clock paths stay zero-delay and a chain that passes from an ungated
# flop to one behind a clock gate cannot race the gate
FLOP_DELAY = "#(0.01)"


def main():
    netlist, kit, output = sys.argv[1], Path(sys.argv[2]), sys.argv[3]

    # cells of the netlist by name, each with its RVT twin
    text = open(netlist).read()
    used = sorted(set(re.findall(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s", text, re.M)))

    # the kit's modules and its primitives, which every file repeats
    modules = {}
    primitives = {}
    for path in sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]:
        source = path.read_text()
        for body, name in re.findall(r"^(primitive (\w+).*?^endprimitive)", source, re.S | re.M):
            primitives[name] = body
        for body, name in re.findall(r"^(module (\w+)_ASAP7_75t_R\b.*?^endmodule)", source, re.S | re.M):
            modules[name] = body

    missing = sorted({base for base, _ in used} - set(modules))
    if missing:
        sys.exit(f"cell_models: the kit has no model of {', '.join(missing)}")

    # one copy of the RVT model for each flavour in use
    lines = ["`timescale 1ns/10ps", ""]
    lines += primitives.values()
    for base, flavour in used:
        body = modules[base].replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1)
        if re.match(r"(SDF|DFF)", base):
            body = re.sub(r"\bbuf \((QN?),", rf"buf {FLOP_DELAY} (\1,", body)
        lines.append(body)
    Path(output).write_text("\n\n".join(lines) + "\n")
    print(f"cell_models: {len(used)} cells from {len(modules)} kit models, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
