#!/usr/bin/env python3

import argparse
import csv
import re
import sys
import textwrap

BEGIN = ".. trunk-plan begin"
END = ".. trunk-plan end"

CLOCK_PORT = "clk_ch"
BUS_PORT = "hclk"
SCAN_PORT = "scan_clk"
SPINE = "trunk_spine"
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL)")
GATE = re.compile(r"ICG")


def read_lef(files):
    """Cell sizes and pin directions, and the default width of each routing layer."""
    cells = {}
    widths = {}
    macro = layer = pin = None
    for name in files:
        for line in open(name):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if macro is None and layer is None and key == "LAYER" and not line.rstrip().endswith(";"):
                layer = words[1]
            elif layer and key == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif layer and key == "END" and words[1:] == [layer]:
                layer = None
            elif key == "MACRO":
                macro = words[1]
                cells[macro] = {"size": (0.0, 0.0), "pins": {}}
            elif macro and key == "SIZE":
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and key == "PIN":
                pin = words[1]
            elif macro and pin and key == "DIRECTION":
                cells[macro]["pins"][pin] = words[1]
            elif macro and pin and key == "END" and words[1:] == [pin]:
                pin = None
            elif macro and key == "END" and words[1:] == [macro]:
                macro = None
    return cells, widths


def statements(lines, end):
    text = []
    for line in lines:
        if line.startswith(end):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def plain(name):
    """A DEF name without its escapes, as the netlist writes it."""
    return re.sub(r"\\(.)", r"\1", name)


def read_def(name):
    design = {"scale": 1000.0, "components": {}, "pins": {}, "nets": {}, "rules": {}, "instances": {}}
    lines = open(name)
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["scale"] = float(line.split()[3])
        elif line.startswith("NONDEFAULTRULES"):
            for text in statements(lines, "END NONDEFAULTRULES"):
                rule = text.split()[1]
                design["rules"][rule] = {layer: int(width) / design["scale"]
                                         for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", text)}
        elif line.startswith("COMPONENTS"):
            for text in statements(lines, "END COMPONENTS"):
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if match:
                    instance, master, x, y, orient = match.groups()
                    design["components"][plain(instance)] = (master, int(x), int(y), orient)
        elif line.startswith("PINS"):
            for text in statements(lines, "END PINS"):
                if "+ SPECIAL" in text:
                    continue
                words = text.split()
                layer = re.search(r"\+ LAYER (\S+)", text)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                design["pins"][words[1]] = {"net": words[4], "layer": layer.group(1) if layer else "",
                                            "x": int(place.group(1)), "y": int(place.group(2))}
        elif line.startswith("NETS"):
            for text in statements(lines, "END NETS"):
                head = text.split(" + ", 1)[0]
                net = head.split()[1]
                connections = [(plain(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
                design["nets"][net] = {"connections": connections, "rule": rule.group(1) if rule else None,
                                       "text": text}
                for instance, pin in connections:
                    if instance != "PIN":
                        design["instances"].setdefault(instance, {})[pin] = net
    return design


class Trunk:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells

    def master(self, instance):
        return self.design["components"][instance][0]

    def direction(self, instance, pin):
        return self.cells[self.master(instance)]["pins"].get(pin, "")

    def output_net(self, instance):
        for pin, net in self.design["instances"].get(instance, {}).items():
            if self.direction(instance, pin) == "OUTPUT":
                return net
        sys.exit(f"trunk_plan: {instance} drives no net")

    def loads(self, net):
        """Instance pins that a net drives, in the order of the DEF."""
        return [(instance, pin) for instance, pin in self.design["nets"][net]["connections"]
                if instance != "PIN" and self.direction(instance, pin) == "INPUT"]

    def port_net(self, port):
        if port not in self.design["pins"]:
            sys.exit(f"trunk_plan: no port {port}")
        return self.design["pins"][port]["net"]

    def driver(self, net):
        for instance, pin in self.design["nets"][net]["connections"]:
            if instance != "PIN" and self.direction(instance, pin) == "OUTPUT":
                return instance
        return None

    def centre(self, instance):
        master, x, y, orient = self.design["components"][instance]
        width, height = self.cells[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        scale = self.design["scale"]
        return x / scale + width / 2, y / scale + height / 2


def element(trunk, label, instance, pin):
    x, y = trunk.centre(instance)
    return {"label": label, "instance": instance, "pin": f"{instance}/{pin}", "cell": trunk.master(instance),
            "x": x, "y": y}


def port_element(trunk, label, port):
    pin = trunk.design["pins"][port]
    scale = trunk.design["scale"]
    return {"label": label, "instance": port, "pin": None, "cell": f"{pin['layer']} pin", "x": pin["x"] / scale,
            "y": pin["y"] / scale}


def single_load(trunk, net, what):
    found = trunk.loads(net)
    if len(found) != 1:
        sys.exit(f"trunk_plan: {what} net {net} has {len(found)} loads, expected one")
    return found[0]


def channel_rows(trunk):
    rows = [port_element(trunk, "clk_ch port", CLOCK_PORT)]
    entry, pin = single_load(trunk, trunk.port_net(CLOCK_PORT), "clock port")
    rows.append(element(trunk, "entry multiplexer", entry, pin))
    entry_net = trunk.output_net(entry)
    branches = trunk.loads(entry_net)
    if SPINE not in [instance for instance, _ in branches]:
        sys.exit(f"trunk_plan: {SPINE} is not on the multiplexer's output {entry_net}")
    rows.append(element(trunk, "spine driver", SPINE, dict(branches)[SPINE]))

    # taps from north to south, each with its gate and enable registers
    taps = trunk.loads(trunk.output_net(SPINE))
    taps.sort(key=lambda load: -trunk.centre(load[0])[1])
    for tap, pin in taps:
        region = tap[4:] if tap.startswith("tap_") else tap
        below = trunk.loads(trunk.output_net(tap))
        gates = [load for load in below if GATE.match(trunk.master(load[0]))]
        rows.append(element(trunk, f"{region} tap", tap, pin))
        for instance, gate_pin in gates:
            rows.append(element(trunk, f"{region} gate", instance, gate_pin))
        for instance, load_pin in below:
            if SEQUENTIAL.match(trunk.master(instance)):
                rows.append(element(trunk, f"{region} enable register", instance, load_pin))
            elif not gates:
                rows.append(element(trunk, f"{region} group root", instance, load_pin))

    # early branch to the detector-port column
    nets = [entry_net, trunk.output_net(SPINE)]
    for root, pin in branches:
        if root == SPINE:
            continue
        rows.append(element(trunk, "detector-port root", root, pin))
        nets.append(trunk.output_net(root))
        for instance, load_pin in trunk.loads(nets[-1]):
            rows.append(element(trunk, "detector-port group root", instance, load_pin))
    return rows, entry, nets


def bus_rows(trunk, entry):
    rows = [port_element(trunk, "hclk port", BUS_PORT)]
    mux, pin = single_load(trunk, trunk.port_net(BUS_PORT), "bus clock port")
    rows.append(element(trunk, "hclk multiplexer", mux, pin))
    for instance, load_pin in trunk.loads(trunk.output_net(mux)):
        rows.append(element(trunk, "hclk group root", instance, load_pin))

    # the scan clock feed, buffer by buffer down to the bus multiplexer
    rows.append(port_element(trunk, "scan_clk port", SCAN_PORT))
    feed = [load for load in trunk.loads(trunk.port_net(SCAN_PORT)) if load[0] not in (entry, mux)]
    if len(feed) != 1:
        sys.exit(f"trunk_plan: the scan clock feeds {len(feed)} chains, expected one")
    instance, pin = feed[0]
    for _ in range(100):
        if instance == mux:
            break
        rows.append(element(trunk, "scan feed buffer", instance, pin))
        instance, pin = single_load(trunk, trunk.output_net(instance), "scan feed")
    else:
        sys.exit("trunk_plan: the scan clock feed does not reach the bus multiplexer")
    rows.append(element(trunk, "hclk multiplexer, scan input", mux, pin))
    return rows


def route_lengths(design, widths, net):
    """Routed length and drawn widths of a net by layer, and the rule's width."""
    record = design["nets"][net]
    rule = design["rules"].get(record["rule"], {}) if record["rule"] else {}
    scale = design["scale"]
    layers = {}
    body = re.split(r"\+ ROUTED ", record["text"], maxsplit=1)
    if len(body) < 2:
        sys.exit(f"trunk_plan: net {net} is not routed")
    for part in re.split(r"\bNEW\b", body[1]):
        tokens = re.sub(r"RECT \( [^)]*\)", " ", part).replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        if "TAPERRULE" in tokens:
            width = design["rules"][tokens[tokens.index("TAPERRULE") + 1]][layer]
        elif "TAPER" in tokens or not rule:
            width = widths[layer]
        else:
            width = rule[layer]
        points = []
        i = 1
        while i < len(tokens):
            if tokens[i] == "(":
                x = points[-1][0] if tokens[i + 1] == "*" else int(tokens[i + 1])
                y = points[-1][1] if tokens[i + 2] == "*" else int(tokens[i + 2])
                points.append((x, y))
                i = tokens.index(")", i) + 1
            else:
                i += 1
        length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:])) / scale
        if length > 0:
            entry = layers.setdefault(layer, {"length": 0.0, "widths": set(), "rule": rule.get(layer)})
            entry["length"] += length
            entry["widths"].add(width)
    return layers


def read_latency(name):
    table = {}
    with open(name) as handle:
        reader = csv.DictReader(handle)
        if not reader.fieldnames or not {"pin", "ss_ps", "ff_ps"} <= set(reader.fieldnames):
            sys.exit(f"trunk_plan: {name} lacks the columns pin, ss_ps and ff_ps")
        for row in reader:
            table[row["pin"]] = (float(row["ss_ps"]), float(row["ff_ps"]))
    return table


def literal(name):
    return f"``{name}``"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--latency", required=True)
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    cells, widths = read_lef(args.lef)
    design = read_def(args.def_file)
    latency = read_latency(args.latency)
    trunk = Trunk(design, cells)

    channel, entry, nets = channel_rows(trunk)
    bus = bus_rows(trunk, entry)

    # a clock cell without a latency is named, except the enable registers, which share their gate's tap net
    missing = []
    cell_rows = []
    for row in channel + bus:
        figures = latency.get(row["pin"])
        if row["pin"] and figures is None and "enable register" not in row["label"]:
            missing.append(row["pin"])
        ss, ff = (f"{figures[0]:.1f}", f"{figures[1]:.1f}") if figures else ("", "")
        cell_rows.append([row["label"], literal(row["instance"]), row["cell"], f"{row['x']:.2f}", f"{row['y']:.2f}",
                          ss, ff])
    for pin in missing:
        print(f"trunk_plan: {args.latency} has no latency for {pin}", file=sys.stderr)

    wire_rows = []
    for net in nets:
        driver = trunk.driver(net)
        rule = design["nets"][net]["rule"] or "default"
        layers = route_lengths(design, widths, net)
        for layer in sorted(layers, key=lambda name: -int(re.sub(r"\D", "", name) or 0)):
            entry = layers[layer]
            if entry["length"] < 0.05:
                continue
            drawn = " / ".join(f"{width:.3f}" for width in sorted(entry["widths"]))
            by_rule = f"{entry['rule']:.3f}" if entry["rule"] else f"{widths[layer]:.3f}"
            wire_rows.append([literal(net), literal(driver), rule, layer, f"{entry['length']:.1f}", by_rule, drawn])

    block = [BEGIN, ""]
    block += textwrap.wrap(
        "The tables from here to the end of the section are generated by ``report/trunk_plan.py`` from the routed "
        "DEF and the clock latency report (``make trunk-plan``). Coordinates are cell centres and pin locations in "
        "um. A latency is the clock arrival at the cell's clock input from its port, and it is left blank where the "
        "latency report has no row for that pin.", 105)
    block += [""]
    block += rst_table(["element", "instance", "cell", "x um", "y um", "SS ps", "FF ps"], cell_rows)
    block += [""]
    block += textwrap.wrap(
        "The wires of the entry and of both branches follow by layer, with the width that the net's rule asks and "
        "the width that the routed segments have. Pin access shorter than 0.05 um on a layer is left out.", 105)
    block += [""]
    block += rst_table(["net", "driver", "rule", "layer", "length um", "rule um", "drawn um"], wire_rows)
    block += ["", END]

    text = open(args.doc).read().split("\n")
    if BEGIN not in text or END not in text:
        sys.exit(f"trunk_plan: {args.doc} lacks the lines '{BEGIN}' and '{END}'")
    start, stop = text.index(BEGIN), text.index(END)
    open(args.doc, "w").write("\n".join(text[:start] + block + text[stop + 1:]))
    print(f"trunk_plan: {len(cell_rows)} cells and {len(wire_rows)} wire rows written to {args.doc}, "
          f"{len(missing)} latencies missing")


if __name__ == "__main__":
    main()
