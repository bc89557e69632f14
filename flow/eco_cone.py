#!/usr/bin/env python3
import re
import sys
from collections import Counter

BOUNDARY = ("DFF", "SDF", "ICG", "DHL", "DLL", "fake")


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    ports = set()
    for kind, rest in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
        rest = rest.strip()
        match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", rest)
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{name}[{bit}]")
        else:
            for name in rest.split(","):
                ports.add(name.strip())
    cells = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net[1:].strip() if net.startswith("\\") else net
        cells[name] = (master, connections)
    return ports, cells


def net_key(net):
    return net.replace(" ", "")


def main():
    args = sys.argv[1:]
    split = args.index("--")
    netlist, tcl, report, prefix, *patterns = args[:split]
    directions = read_lef_directions(args[split + 1:])
    ports, cells = read_netlist(netlist)

    drivers = {}
    for name, (master, connections) in cells.items():
        pins = directions.get(master)
        if pins is None:
            sys.exit(f"eco_cone: no LEF view of {master}")
        for pin, net in connections.items():
            if pins.get(pin) == "OUTPUT":
                drivers[net_key(net)] = (name, pin)

    registers = sorted(name for name in cells
                       if cells[name][0].startswith(("DFF", "SDF"))
                       and any(matches(name, p) for p in patterns))
    unmatched = [p for p in patterns if not any(matches(name, p) for name in registers)]
    if unmatched:
        sys.exit(f"eco_cone: no register matches {' '.join(unmatched)}")

    def is_buffer(master):
        return master.startswith("BUF")

    # buffers are looked through, so that the copy taps the database's own nets, whose buffering differs
    def source(net):
        net = net_key(net)
        while True:
            if net in ("1'b0", "1'b1"):
                return ("const", net)
            if net not in drivers:
                if net in ports:
                    return ("port", net)
                sys.exit(f"eco_cone: net {net} has no driver")
            name, pin = drivers[net]
            master, connections = cells[name]
            if master.startswith(BOUNDARY):
                return ("pin", name, pin)
            if is_buffer(master):
                net = net_key(connections["A"])
                continue
            return ("gate", name, pin)

    gates = {}
    order = []

    def visit(name):
        if name in gates:
            return
        gates[name] = None
        master, connections = cells[name]
        for pin, net in connections.items():
            if directions[master].get(pin) == "INPUT":
                found = source(net)
                if found[0] == "gate":
                    visit(found[1])
        order.append(name)

    ends = {}
    for register in registers:
        found = source(cells[register][1]["D"])
        ends[register] = found
        if found[0] == "gate":
            visit(found[1])

    # new names, one per cone gate and per gate output
    new_inst = {name: f"{prefix}_g{index}" for index, name in enumerate(order)}
    new_net = {}
    for name in order:
        master, connections = cells[name]
        for pin in connections:
            if directions[master].get(pin) == "OUTPUT":
                new_net[(name, pin)] = f"{prefix}_n{len(new_net)}"

    def tcl_net(found):
        if found[0] == "gate":
            return f"$cone_net({new_net[(found[1], found[2])]})"
        if found[0] == "pin":
            return f"[eco_pin_net {{{found[1]}}} {found[2]}]"
        if found[0] == "port":
            return f"[eco_port_net {{{found[1]}}}]"
        return f"[eco_tie {found[1][-1]}]"

    lines = []
    for (name, pin), net in new_net.items():
        lines.append(f"set cone_net({net}) [odb::dbNet_create $block {net}]")
    for name in order:
        master, connections = cells[name]
        inst = new_inst[name]
        lines.append(f"eco_inst {master} {inst}")
        for pin, net in sorted(connections.items()):
            direction = directions[master].get(pin)
            if direction == "OUTPUT":
                lines.append(f"eco_connect {inst} {pin} $cone_net({new_net[(name, pin)]})")
            elif direction == "INPUT":
                lines.append(f"eco_connect {inst} {pin} {tcl_net(source(net))}")
    for register in registers:
        lines.append(f"eco_redrive {{{register}}} D {tcl_net(ends[register])}")
    open(tcl, "w").write("\n".join(lines) + "\n")

    counts = Counter(cells[name][0] for name in order)
    with open(report, "w") as out:
        out.write(f"netlist {netlist}\n")
        out.write(f"registers {len(registers)}\n")
        for register in registers:
            out.write(f"  {register}\n")
        out.write(f"cone_cells {len(order)}\n")
        for master, count in sorted(counts.items()):
            out.write(f"  {count:3d} {master}\n")
        sources = sorted({".".join(found[1:]) for name in order for pin, net in cells[name][1].items()
                          if directions[cells[name][0]].get(pin) == "INPUT"
                          for found in [source(net)] if found[0] != "gate"})
        out.write(f"cone_sources {len(sources)}\n")
        for name in sources:
            out.write(f"  {name}\n")
        out.write(f"cone_nets {len(new_net)}\n")
        for name in order:
            master, connections = cells[name]
            inputs = []
            for pin, net in sorted(connections.items()):
                if directions[master].get(pin) == "INPUT":
                    found = source(net)
                    inputs.append(f"{pin}=" + (new_inst[found[1]] if found[0] == "gate" else ".".join(found[1:])))
            out.write(f"  {new_inst[name]} {master} {' '.join(inputs)}\n")
    print(open(report).read(), end="")


main()
