#!/usr/bin/env python3

import re
import sys

# a pin may spend at most this share of the window unknown
X_SHARE_MAX = 0.01
# the simulated window may differ from the asked one by this much
WINDOW_SLACK_NS = 0.01
STATES = ("T0", "T1", "TX", "TZ", "TC", "IG")


def stop(text):
    print(f"idle_power: cannot run, {text}")
    sys.exit(1)


def parse(text):
    stack = [[]]
    for token in re.findall(r'\(|\)|"[^"]*"|[^\s()]+', text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                stop("the activity file has an unmatched parenthesis")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        stop("the activity file ends inside a block")
    return stack[0]


def find_scope(node, names):
    for child in node:
        if isinstance(child, list) and child[:1] == ["INSTANCE"] and child[1].replace("\\", "") == names[0]:
            return child if len(names) == 1 else find_scope(child, names[1:])
    return None


def durations(entry):
    return {item[0]: int(item[1]) for item in entry[1:] if isinstance(item, list) and item[0] in STATES}


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def entry(name, state):
    return f"({escaped(name)} " + " ".join(f"({key} {value})" for key, value in state.items()) + ")"


def main():
    activity, scope, netlist, output, window_ns = sys.argv[1:6]

    # the simulator writes one entry per net of the scope
    tree = parse(open(activity).read())
    saif = next((item for item in tree if isinstance(item, list) and item[:1] == ["SAIFILE"]), None)
    if saif is None:
        stop(f"{activity} is not an activity file")
    header = {item[0]: item[1:] for item in saif if isinstance(item, list) and item[0] in ("TIMESCALE", "DURATION")}
    if "TIMESCALE" not in header or "DURATION" not in header:
        stop(f"{activity} has no TIMESCALE or DURATION")
    number, unit = re.match(r"(\d+)\s*(\w+)", " ".join(header["TIMESCALE"])).groups()
    tick_ns = int(number) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[unit]
    duration = int(header["DURATION"][0])
    if abs(duration * tick_ns - float(window_ns)) > WINDOW_SLACK_NS:
        stop(f"{activity} covers {duration * tick_ns:.3f} ns, the window is {float(window_ns):.3f} ns")
    top = find_scope(saif, scope.split("/"))
    if top is None:
        stop(f"{activity} has no scope {scope}")
    nets = {}
    for block in top:
        if isinstance(block, list) and block[:1] == ["NET"]:
            for item in block[1:]:
                nets[item[0].replace("\\", "")] = durations(item)
    if not nets:
        stop(f"{activity} has no nets in {scope}")

    # every cell pin takes the activity of its net, since the power analysis reads pins
    text = open(netlist).read()
    body = text[text.index(";") + 1:]
    lines = []
    pins = unknown = 0
    missing = set()
    for statement in re.split(r";\s*\n", body):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        entries = []
        for pin, connection in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)):
            # a bus pin takes a concatenation, most significant bit first
            if connection.startswith("{"):
                bits = [bit.strip() for bit in connection.strip("{}").split(",")]
                wires = [(f"{pin}[{len(bits) - 1 - k}]", bit) for k, bit in enumerate(bits)]
            else:
                wires = [(pin, connection)]
            for pin_name, net in wires:
                if not net or "'" in net:
                    continue
                net = net.lstrip("\\").strip()
                if net not in nets:
                    missing.add(net)
                    continue
                state = nets[net]
                pins += 1
                if state.get("TX", 0) > X_SHARE_MAX * duration:
                    unknown += 1
                entries.append(entry(pin_name, state))
        if entries:
            name = escaped(match.group(2).lstrip("\\"))
            lines.append(f"(INSTANCE {name}\n(NET\n" + "\n".join(entries) + "\n)\n)")

    if missing:
        stop(f"{len(missing)} nets of {netlist} have no activity, {sorted(missing)[0]} first")
    if unknown:
        stop(f"{unknown} of {pins} pins are unknown for more than {X_SHARE_MAX:.0%} of the window")

    # the scope's own nets too, for its ports
    scope_nets = "\n".join(entry(name, state) for name, state in nets.items())
    with open(output, "w") as saif_out:
        saif_out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                       f"(TIMESCALE {number} {unit})\n(DURATION {duration})\n")
        for name in scope.split("/"):
            saif_out.write(f"(INSTANCE {escaped(name)}\n")
        saif_out.write(f"(NET\n{scope_nets}\n)\n")
        saif_out.write("\n".join(lines) + "\n")
        saif_out.write(")\n" * len(scope.split("/")) + ")\n")
    print(f"idle_power: {pins} cell pins from {len(nets)} nets over {duration * tick_ns:.3f} ns")


if __name__ == "__main__":
    main()
