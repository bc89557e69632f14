import argparse
import re
import sys

import klayout.db as db

# port slacks of the timing views may differ from sign-off's by this much, in ps
SLACK_TOLERANCE = 3.0
# pin and outline positions of the abstract and the GDS may differ by this much, in um
POSITION_TOLERANCE = 0.0005


def netlist_ports(path):
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if match:
                direction, high, low, name = match.groups()
                ports[name] = (direction, None if high is None else (int(high), int(low)))
            elif ports and re.match(r"\s*\w+\s+\S+\s*\(", line):
                break
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width is None:
            bits[name] = direction
            continue
        high, low = width
        for index in range(min(high, low), max(high, low) + 1):
            bits["%s[%d]" % (name, index)] = direction
    return bits


def write_top(netlist, top):
    ports = netlist_ports(netlist)
    with open(top, "w") as out:
        out.write("module dugong_tae_top (%s);\n" % ", ".join(ports))
        for name, (direction, width) in ports.items():
            bits = "" if width is None else "[%d:%d] " % width
            out.write("  %s %s%s;\n" % (direction, bits, name))
        out.write("  dugong_tae u_block (%s);\n" % ", ".join(".%s(%s)" % (name, name) for name in ports))
        out.write("endmodule\n")


def read_lef(path):
    macro = size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "shapes": []}
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                rect = (x1 - origin[0], y1 - origin[1], x2 - origin[0], y2 - origin[1])
                pins[pin]["shapes"].append((layer, rect))
            elif words[0] == "OBS":
                break
    return macro, size, pins


def layer_map(lyt):
    with open(lyt) as technology:
        text = technology.read()
    pairs = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)
    return {name: (int(number), int(datatype)) for name, number, datatype in pairs}


def read_gds(path, layers):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    unit = layout.dbu
    outline = None
    if "DIEAREA" in layers:
        for shape in top.shapes(layout.layer(*layers["DIEAREA"])).each():
            box = shape.bbox()
            outline = (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)
    shapes = []
    labels = []
    for name, numbers in layers.items():
        if name.endswith(".PIN"):
            metal = name[:-4]
            for shape in top.shapes(layout.layer(*numbers)).each():
                box = shape.bbox()
                shapes.append((metal, (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)))
        elif name.endswith(".LABEL"):
            metal = name[:-6]
            for shape in top.shapes(layout.layer(*numbers)).each():
                if shape.is_text():
                    text = shape.text
                    labels.append((text.string, metal, text.x * unit, text.y * unit))
    return top.name, outline, shapes, labels


def same(first, second):
    return all(abs(a - b) <= POSITION_TOLERANCE for a, b in zip(first, second))


def inside(x, y, rect):
    left, bottom, right, top = rect
    margin = POSITION_TOLERANCE
    return left - margin <= x <= right + margin and bottom - margin <= y <= top + margin


def check_layout(lef_path, gds_path, lyt, ports, report):
    macro, size, pins = read_lef(lef_path)
    top, outline, shapes, labels = read_gds(gds_path, layer_map(lyt))
    faults = []
    if top != macro:
        faults.append("the GDS's top cell is %s, the abstract's macro %s" % (top, macro))
    lef_outline = (0.0, 0.0, size[0], size[1])
    outline_agrees = outline is not None and same(lef_outline, outline)
    if not outline_agrees:
        faults.append("outline: abstract %s, GDS %s" % (lef_outline, outline))

    unmatched = list(shapes)
    for name, pin in pins.items():
        for layer, rect in pin["shapes"]:
            found = [shape for shape in unmatched if shape[0] == layer and same(shape[1], rect)]
            if found:
                unmatched.remove(found[0])
            else:
                faults.append("pin %s: %s %s of the abstract has no pin shape in the GDS" % (name, layer, rect))
    for layer, rect in unmatched:
        faults.append("GDS pin shape %s %s is no pin of the abstract" % (layer, rect))

    labelled = set()
    for text, layer, x, y in labels:
        if text not in pins:
            faults.append("GDS label %s on %s names no pin of the abstract" % (text, layer))
        elif not any(shape_layer == layer and inside(x, y, rect) for shape_layer, rect in pins[text]["shapes"]):
            faults.append("GDS label %s on %s at (%.4f, %.4f) lies on none of its pins' shapes" % (text, layer, x, y))
        else:
            labelled.add(text)
    for name in pins:
        if name not in labelled:
            faults.append("pin %s has no label in the GDS" % name)

    signals = {name for name, pin in pins.items() if pin["direction"] in ("INPUT", "OUTPUT")}
    for name, direction in ports.items():
        if name not in pins:
            faults.append("port %s of the netlist is no pin of the abstract" % name)
        elif pins[name]["direction"] != direction.upper():
            faults.append("pin %s is %s in the abstract and %s in the netlist" % (name, pins[name]["direction"], direction))
    for name in signals - set(ports):
        faults.append("pin %s of the abstract is no port of the netlist" % name)

    report.append("Outline and pins, abstract against GDS (top cell %s)" % top)
    report.append("  outline %.3f by %.3f um in the abstract, %s in the GDS"
                  % (size[0], size[1], "the same" if outline_agrees else "another"))
    report.append("  %d pins in the abstract, %d pin shapes and %d labels in the GDS" % (len(pins), len(shapes), len(labels)))
    return faults


def compare_pins(lef_path, reference_path, report):
    _, size, pins = read_lef(lef_path)
    _, reference_size, reference_pins = read_lef(reference_path)
    faults = []
    if not same(size, reference_size):
        faults.append("size %s, the reference's %s" % (size, reference_size))
    for name in sorted(set(reference_pins) - set(pins)):
        faults.append("pin %s of the reference is missing" % name)
    for name in sorted(set(pins) - set(reference_pins)):
        faults.append("pin %s is not in the reference" % name)
    equal = 0
    for name in sorted(set(pins) & set(reference_pins)):
        pin, reference = pins[name], reference_pins[name]
        shapes, reference_shapes = sorted(pin["shapes"]), sorted(reference["shapes"])
        if pin["direction"] != reference["direction"]:
            faults.append("pin %s is %s, in the reference %s" % (name, pin["direction"], reference["direction"]))
        elif len(shapes) != len(reference_shapes) or not all(
                layer == reference_layer and same(rect, reference_rect)
                for (layer, rect), (reference_layer, reference_rect) in zip(shapes, reference_shapes)):
            faults.append("pin %s has shapes %s, in the reference %s" % (name, shapes, reference_shapes))
        else:
            equal += 1

    report.append("  %d of %d pins equal in direction, layer and shape to those of %s, %s size"
                  % (equal, len(reference_pins), reference_path, "the same" if same(size, reference_size) else "another"))
    return faults


class Group:
    def __init__(self, kind, name, parent):
        self.kind, self.name, self.parent = kind, name, parent
        self.attributes = {}
        self.groups = []


def read_liberty(path):
    root = Group("root", "", None)
    group = root
    with open(path) as liberty:
        for line in liberty:
            opening = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
            if opening:
                child = Group(opening.group(1), opening.group(2), group)
                group.groups.append(child)
                group = child
            elif re.match(r"\s*\}", line):
                group = group.parent
            else:
                attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                attribute = attribute or re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*;', line)
                if attribute:
                    group.attributes[attribute.group(1)] = attribute.group(2)
    return root


def liberty_pins(root):
    cells = [cell for library in root.groups for cell in library.groups if cell.kind == "cell"]
    pins = {}
    for cell in cells:
        for group in cell.groups:
            members = group.groups if group.kind == "bus" else [group]
            for pin in members:
                if pin.kind != "pin":
                    continue
                direction = pin.attributes.get("direction", group.attributes.get("direction"))
                arcs = set()
                period = None
                for timing in pin.groups:
                    if timing.kind == "timing":
                        attributes = timing.attributes
                        arcs.add((attributes.get("timing_type", "combinational"), attributes.get("related_pin")))
                        if attributes.get("timing_type") == "minimum_period":
                            period = max((float(constraint.attributes["values"]) for constraint in timing.groups
                                          if "values" in constraint.attributes), default=None)
                pins[pin.name] = {"direction": direction, "clock": pin.attributes.get("clock") == "true", "arcs": arcs,
                                  "period": period}
    return [cell.name for cell in cells], pins


def arc_kind(timing_type):
    if timing_type.startswith(("setup", "recovery")):
        return "setup"
    if timing_type.startswith(("hold", "removal")):
        return "hold"
    if timing_type in ("rising_edge", "falling_edge"):
        return "edge"
    return None


def check_liberty(path, ports, facts, report):
    names, pins = liberty_pins(read_liberty(path))
    faults = []
    if names != ["dugong_tae"]:
        faults.append("cells %s in place of dugong_tae" % names)
    for name, direction in ports.items():
        if name not in pins:
            faults.append("port %s has no pin" % name)
        elif pins[name]["direction"] != direction:
            faults.append("pin %s is %s, the netlist's port %s" % (name, pins[name]["direction"], direction))
    for name in set(pins) - set(ports):
        faults.append("pin %s is no port of the netlist" % name)

    sources = dict(facts["clocks"])
    clock_pins = {name for name, pin in pins.items() if pin["clock"]}
    if clock_pins != set(sources.values()):
        faults.append("clock pins %s, the constraints' clocks enter at %s" % (sorted(clock_pins), sorted(sources.values())))

    for port in facts["members"]:
        expected = set()
        for check, clock in facts["timed"].get(port, ()):
            expected.add((check if ports[port] == "input" else "edge", sources.get(clock, clock)))
        found = {(arc_kind(timing_type), related) for timing_type, related in pins.get(port, {}).get("arcs", ())}
        found = {arc for arc in found if arc[0] is not None}
        if expected != found:
            faults.append("pin %s has arcs %s, its netlist paths ask for %s" % (port, sorted(found), sorted(expected)))
    untimed = sorted(port for port in facts["members"] if port not in facts["timed"])
    report.append("  %s: %d pins, clock pins %s, arcs of %d interface ports (%d without paths, so without arcs)"
                  % (path.split("/")[-1], len(pins), " ".join(sorted(clock_pins)), len(facts["members"]), len(untimed)))
    periods = {name: pins[name]["period"] for name in clock_pins}
    return faults, untimed, periods


def read_facts(path):
    facts = {"clocks": [], "timed": {}, "members": [], "messages": [], "slacks": {}, "interfaces": {}}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock":
                facts["clocks"].append((fields[1], fields[2]))
            elif fields[0] == "timed":
                facts["timed"].setdefault(fields[1], set()).add((fields[2], fields[3]))
            elif fields[0] == "member":
                facts["members"].append(fields[2])
                facts["interfaces"].setdefault(fields[1], []).append(fields[2])
            elif fields[0] == "message":
                facts["messages"].append("%s: %s" % (fields[1], fields[2]))
            elif fields[0] == "port_slack":
                facts["slacks"][(fields[2], fields[3])] = float(fields[4])
    return facts


# worst slack of each port and check in sign-off's table of each end's worst path
def signoff_slacks(path, ports):
    worst = {}
    checks = {"max": "setup", "min": "hold"}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7:
                continue
            side, role, at_port, slack, end, start = fields[1:7]
            port = end if at_port == "1" else start
            if port not in ports:
                continue
            key = (port, checks[side])
            value = float(slack) * 1000
            if key not in worst or value < worst[key]:
                worst[key] = value
    return worst


def compare_slacks(arguments, mode, report, faults):
    corners = arguments.corners
    report.append("")
    report.append("Port slacks in ps in %s, a top of each %s view against sign-off's table of each end's worst path" % (mode, mode))
    report.append("  %-28s %-6s %s" % ("interface", "check", " ".join("%-24s" % corner for corner in corners)))
    report.append("  %-28s %-6s %s" % ("", "", " ".join("%-24s" % "   view sign-off apart ports" for corner in corners)))
    rows = {}
    left_out = {}
    worse = []
    for corner in corners:
        facts = read_facts("%s/%s_%s.tsv" % (arguments.check, mode, corner))
        view = read_facts("%s/top_%s_%s.tsv" % (arguments.check, mode, corner))["slacks"]
        signed = signoff_slacks("%s/%s/%s/sta.tsv" % (arguments.signoff_timing, mode, corner), set(facts["members"]))
        for interface, members in facts["interfaces"].items():
            for word in ("setup", "hold"):
                keys = [(port, word) for port in members if (port, word) in view or (port, word) in signed]
                common = [key for key in keys if key in view and key in signed]
                for key in keys:
                    if key not in signed:
                        left_out.setdefault((interface, word), set()).add(key[0])
                    elif key not in view:
                        faults.append("%s %s at %s in %s: sign-off times it, the view does not" % (key[0], word, corner, mode))
                for key in common:
                    difference = view[key] - signed[key]
                    if difference > SLACK_TOLERANCE:
                        faults.append("%s %s at %s in %s: the view gives %.1f, %.1f ps more than sign-off"
                                      % (key[0], word, corner, mode, view[key], difference))
                    elif difference < -SLACK_TOLERANCE:
                        worse.append((difference, key[0], word, corner))
                if not common:
                    rows.setdefault((interface, word), {})[corner] = "no path"
                    if keys:
                        faults.append("%s %s at %s in %s: no port to compare" % (interface, word, corner, mode))
                    continue
                worst_view = min(view[key] for key in common)
                worst_signed = min(signed[key] for key in common)
                rows.setdefault((interface, word), {})[corner] = "%7.1f %7.1f %+5.1f %3d" % (
                    worst_view, worst_signed, worst_view - worst_signed, len(common))
                if abs(worst_view - worst_signed) > SLACK_TOLERANCE:
                    faults.append("%s %s at %s in %s: worst slack %.1f in the view, %.1f in sign-off"
                                  % (interface, word, corner, mode, worst_view, worst_signed))
    for (interface, word), cells in rows.items():
        report.append("  %-28s %-6s %s" % (interface, word, " ".join("%-24s" % cells.get(corner, "") for corner in corners)))
    report.append("  view and sign-off: worst slack, then their difference; allowed %.1f ps" % SLACK_TOLERANCE)
    for (interface, word), ports in sorted(left_out.items()):
        report.append("  left out of %s %s: %s" % (interface, word, " ".join(sorted(ports))))
    if worse:
        worse.sort()
        report.append("  %d port slacks read more than %.1f ps lower in the view than in sign-off's row for the port, at most"
                      % (len(worse), SLACK_TOLERANCE))
        report.append("  %.1f ps (%s %s at %s): %s" % (-worse[0][0], worse[0][1], worse[0][2], worse[0][3],
                      " ".join(sorted({"%s/%s" % (port, word) for _, port, word, _ in worse}))))


def check(arguments):
    report = []
    faults = []
    ports = port_bits(netlist_ports(arguments.views + "/dugong_tae.v"))

    views = arguments.views
    for fault in check_layout(views + "/dugong_tae.lef", views + "/dugong_tae.gds", arguments.lyt, ports, report):
        faults.append("layout: " + fault)
    if arguments.pins_reference:
        for fault in compare_pins(views + "/dugong_tae.lef", arguments.pins_reference, report):
            faults.append("pins: " + fault)

    report.append("")
    report.append("Timing views against the netlist")
    for mode in arguments.modes:
        untimed = []
        periods = {}
        for corner in arguments.corners:
            facts = read_facts("%s/%s_%s.tsv" % (arguments.check, mode, corner))
            liberty = "%s/dugong_tae_%s_%s.lib" % (views, mode, corner.lower())
            liberty_faults, untimed, periods[corner] = check_liberty(liberty, ports, facts, report)
            faults.extend("liberty %s %s: %s" % (mode, corner, fault) for fault in liberty_faults)
        if untimed:
            report.append("  interface ports that no path reaches in %s: %s" % (mode, " ".join(untimed)))

        # the corners come from slow to fast, so each clock's minimum period must fall from one to the next.
        # A view written with several corners loaded keeps the slow period.
        for clock in sorted(set().union(*periods.values())):
            values = [periods[corner].get(clock) for corner in arguments.corners]
            report.append("  minimum period of %s in %s: %s ps" % (clock, mode, ", ".join(
                "%s %s" % (corner, "none" if value is None else "%.1f" % value) for corner, value in zip(arguments.corners, values))))
            if None in values:
                faults.append("liberty %s: a view gives %s no minimum period" % (mode, clock))
            elif any(faster >= slower for slower, faster in zip(values, values[1:])):
                faults.append("liberty %s: the minimum period of %s does not fall from %s to %s"
                              % (mode, clock, arguments.corners[0], arguments.corners[-1]))

    for mode in arguments.modes:
        for corner in arguments.corners:
            messages = read_facts("%s/top_%s_%s.tsv" % (arguments.check, mode, corner))["messages"]
            faults.extend("liberty %s %s: %s" % (mode, corner, message) for message in messages)

    report.append("")
    report.append("Parasitics and constraints in fresh sessions of the hand-off netlist and the kit's libraries")
    for mode in arguments.modes:
        for corner in arguments.corners:
            facts = read_facts("%s/%s_%s.tsv" % (arguments.check, mode, corner))
            report.append("  parasitics and %s constraints at %s: %d messages" % (mode, corner, len(facts["messages"])))
            faults.extend("%s at %s: %s" % (mode, corner, message) for message in facts["messages"])

    report.append("")
    report.append("A port whose path is not the worst at its end has no row in sign-off's table and is left out of")
    report.append("both worst slacks.")
    for mode in arguments.modes:
        compare_slacks(arguments, mode, report, faults)

    report.append("")
    if faults:
        report.extend("FAIL: " + fault for fault in faults)
    else:
        report.append("every view reads back as built")
    text = "\n".join(report)
    print(text)
    with open(arguments.check + "/handoff_check.txt", "w") as out:
        out.write(text + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top")
    top.add_argument("netlist")
    top.add_argument("top")
    views = commands.add_parser("check")
    views.add_argument("--views", required=True)
    views.add_argument("--check", required=True)
    views.add_argument("--signoff-timing", required=True)
    views.add_argument("--lyt", required=True)
    views.add_argument("--modes", nargs="+", default=["func"])
    views.add_argument("--pins-reference", help="an earlier release's abstract, whose pins this one must keep")
    views.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], help="from slow to fast")
    arguments = parser.parse_args()
    if arguments.command == "top":
        write_top(arguments.netlist, arguments.top)
    else:
        sys.exit(check(arguments))
