#!/usr/bin/env python3

import os
import re
import sys
from collections import defaultdict

ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

# unit of each macro master, its side of the die, and the way its pins must face
MACROS = {
    "fakeram7_256x32": ("align", "west", "upper", ["east"]),
    "fakeram_256x64": ("surv", "east", "upper", ["west"]),
    "fakeregfile_128x64": ("stats", "east", "lower", ["east", "west"]),
}

# edge and part of each port group; beside and below name the span of a macro column or region
PORTS = [
    (r"det_", "east", "beside detport", None),
    (r"eq_(raw0|raw1|y)\[", "west", "beside align", {"M6"}),
    (r"eq_coef\[", "west", "below align", None),
    (r"(rst_ch_n|sec_gate|sec_strobe)$", "south", "west half", None),
    (r"h(clk|resetn|sel|addr|trans|write|size|burst|prot|wdata|ready|rdata|readyout|resp)\b", "south", "east half", None),
    (r"(clk_ch|scan_clk)$", "north", "middle", None),
    (r"(test_mode|scan_en|scan_in\[|scan_out\[)", "north", None, None),
]

failures = []


def fail(text):
    failures.append(text)


def setting(name):
    if name not in os.environ:
        sys.exit(f"check_floorplan: setting {name} is missing")
    return os.environ[name]


def statements(text, section):
    """The statements between SECTION n ; and END SECTION, each as one string."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        sys.exit(f"check_floorplan: no {section} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def need(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"check_floorplan: no {what} in the DEF")
    return match


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    text = open(sys.argv[1]).read()
    units = float(need(r"^UNITS DISTANCE MICRONS (\d+)", text, "units").group(1))
    die = [float(v) / units for v in need(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, "die area").groups()]
    width, height = die[2] - die[0], die[3] - die[1]
    margin = float(setting("CORE_MARGIN"))
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    platform = setting("PLATFORM_DIR")
    sizes = lef_sizes([f"{platform}/lef/asap7sc7p5t_28_{f}_1x_220121a.lef" for f in ("R", "L", "SL")]
                      + [f"{platform}/lef/{m}.lef" for m in setting("MACRO_MASTERS").split()])

    # outline
    ratio = height / width
    if abs(ratio - float(setting("ASPECT_RATIO"))) > 0.015:
        fail(f"outline {width:.2f} x {height:.2f} um is {ratio:.3f} times as tall as wide")

    # components
    cells = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        cells[words[1]] = {"master": words[2], "status": place.group(1) if place else None,
                           "x": float(place.group(2)) / units if place else None,
                           "y": float(place.group(3)) / units if place else None,
                           "orient": ORIENT[place.group(4)] if place else None}
    unplaced = [name for name, cell in cells.items() if cell["status"] is None]
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, first {unplaced[0]}")

    # utilization of cells and macros over the core
    missing = {c["master"] for c in cells.values()} - set(sizes)
    if missing:
        sys.exit(f"check_floorplan: no LEF size for {sorted(missing)[:5]}")
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values())
    utilization = 100.0 * used / core_area
    target = float(setting("CORE_UTILIZATION"))
    if not target - 2.0 <= utilization <= target + 4.0:
        fail(f"utilization {utilization:.1f} % is off the target of {target:.0f} %")

    # macros: side, part, orientation, grid, pin tracks and halo
    pins_x = {}
    for master in MACROS:
        lef = open(f"{platform}/lef/{master}.lef").read()
        pin = re.search(r"^\s*PIN \S+\s.*?USE SIGNAL ;.*?RECT (\S+) \S+ (\S+) ", lef, re.S | re.M)
        if not pin:
            sys.exit(f"check_floorplan: no signal pin in the LEF of {master}")
        pins_x[master] = (float(pin.group(1)), float(pin.group(2)))
    track = re.search(r"^TRACKS X (\S+) DO \S+ STEP (\S+) LAYER M5 ;", text, re.M)
    if not track:
        sys.exit("check_floorplan: no M5 tracks in the DEF")
    m5_offset, m5_pitch = float(track.group(1)) / units, float(track.group(2)) / units
    halo = float(setting("MACRO_HALO"))
    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)
    macros = []
    groups = {}
    for name, cell in cells.items():
        if cell["master"] not in MACROS:
            continue
        unit, side, part, facing = MACROS[cell["master"]]
        w, h = sizes[cell["master"]]
        if cell["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        box = (cell["x"], cell["y"], cell["x"] + w, cell["y"] + h)
        macros.append((name, box))
        if cell["status"] not in ("FIXED", "FIRM"):
            fail(f"macro {name} is {cell['status']}, not fixed")
        groups.setdefault(unit, [side, part, []])[2].append(box)
        # the kit's macros have every pin on the left edge in R0
        pins_face = {"R0": "west", "MY": "east", "MX": "west", "R180": "east"}.get(cell["orient"])
        if pins_face not in facing:
            fail(f"macro {name} is turned {cell['orient']}, its pins face {pins_face or 'up or down'}")
        if abs((box[1] - core[1]) / 0.27 - round((box[1] - core[1]) / 0.27)) > 1e-3:
            fail(f"macro {name} is off the row grid")
        # signal pins off the M5 tracks, whose vias would otherwise short neighbouring pins
        left, right = pins_x[cell["master"]]
        centre = (left + right) / 2
        pin_x = box[0] + (centre if cell["orient"] in ("R0", "MX") else w - centre)
        distance = (pin_x - m5_offset) % m5_pitch
        if not m5_pitch / 4 - 1e-6 < distance < m5_pitch - m5_pitch / 4 + 1e-6:
            fail(f"macro {name} has its pins {min(distance, m5_pitch - distance) * 1000:.0f} nm from an M5 track")
        for row_x, row_y, count, step in rows:
            x0, y0 = float(row_x) / units, float(row_y) / units
            x1, y1 = x0 + int(count) * float(step) / units, y0 + 0.27
            if x0 < box[2] + halo - 0.01 and box[0] - halo + 0.01 < x1 and y0 < box[3] + halo - 0.01 and box[1] - halo + 0.01 < y1:
                fail(f"a row at ({x0:.2f}, {y0:.2f}) runs into the halo of {name}")
                break
    # each group hangs from the north or stands on the south edge, on its own side
    spans = {}
    for unit, (side, part, boxes) in groups.items():
        span = [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]
        spans[unit] = span
        if (side == "west") != ((span[0] + span[2]) / 2 < die[0] + width / 2):
            fail(f"the {unit} macros are not on the {side} side")
        if (part == "upper") != ((span[1] + span[3]) / 2 > die[1] + height / 2):
            fail(f"the {unit} macros are not in the {part} part")
        if part == "upper" and span[3] < core[3] - 3.0 or part == "lower" and span[1] > core[1] + 3.0:
            fail(f"the {unit} macros do not start at the {'north' if part == 'upper' else 'south'} edge")
    for index, (first, one) in enumerate(macros):
        for second, two in macros[index + 1:]:
            if one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]:
                fail(f"macros {first} and {second} overlap")
    if len(macros) != 9:
        fail(f"{len(macros)} macros, expected 9")

    # hold-buffer channels in front of the pin edges
    blockages = re.findall(r"- PLACEMENT \+ SOFT\s+RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    channels = [[float(v) / units for v in b] for b in blockages]
    for name, box in macros:
        cell = cells[name]
        pins_face = {"R0": "west", "MY": "east", "MX": "west", "R180": "east"}.get(cell["orient"])
        edge = box[2] if pins_face == "east" else box[0]
        touching = [c for c in channels if c[1] <= box[1] + 0.01 and c[3] >= box[3] - 0.01
                    and (abs(c[0] - edge - halo) < 0.05 if pins_face == "east" else abs(c[2] - edge + halo) < 0.05)]
        if not touching:
            fail(f"no kept channel in front of the pins of {name}")

    # detector-port column beside the survivor banks, the registers within reach of their pins
    if "surv" in spans:
        column = [spans["surv"][2] + halo, spans["surv"][1], core[2], core[3]]
        spans["detport"] = column
        if column[2] - column[0] < 14.0 - 1e-6:
            fail(f"detector-port column is {column[2] - column[0]:.2f} um wide")
    region = re.search(r"^REGIONS \d+ ;\s*- detport \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M)
    reach = float(setting("DETPORT_REACH"))
    if not region:
        fail("no detport region")
    else:
        box = [float(v) / units for v in region.groups()]
        if box[0] < die[2] - reach - 1e-6 or box[2] < core[2] - 0.01:
            fail(f"detport region from {box[0]:.2f} to {box[2]:.2f} um is not within {reach} um of the east edge")
        registers = [n for n in cells if n.startswith("u_detport.")]
        outside = [n for n in registers if not (box[0] - 0.01 <= cells[n]["x"] <= box[2] and box[1] - 0.01 <= cells[n]["y"] <= box[3])]
        if outside:
            fail(f"{len(outside)} detector-port registers lie outside their region, first {outside[0]}")
        if not registers:
            fail("no detector-port registers")

    # pins: edge, part and layer
    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        pins[name] = {"layer": layer.group(1) if layer else None,
                      "x": float(place.group(2)) / units if place else None,
                      "y": float(place.group(3)) / units if place else None,
                      "use": re.search(r"\+ USE (\S+)", statement).group(1) if "+ USE" in statement else "SIGNAL"}
    signal_top = int(setting("SIGNAL_LAYERS").split("-")[1].lstrip("M"))
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != setting("PDN_TOP_LAYER"):
                fail(f"supply pin {name} is on {pin['layer']}")
            continue
        if pin["x"] is None:
            fail(f"pin {name} is not placed")
            continue
        if int(pin["layer"].lstrip("M")) > signal_top:
            fail(f"pin {name} is on {pin['layer']}, above the signal layers")
        side = ("west" if pin["x"] <= die[0] + 0.1 else "east" if pin["x"] >= die[2] - 0.1
                else "south" if pin["y"] <= die[1] + 0.1 else "north" if pin["y"] >= die[3] - 0.1 else "inside")
        group = next((g for g in PORTS if re.match(g[0], name)), None)
        if group is None:
            fail(f"pin {name} belongs to no group")
            continue
        _, edge, part, layers = group
        if side != edge:
            fail(f"pin {name} is on the {side} edge, not the {edge}")
        elif part and part.startswith(("beside", "below")) and part.split()[1] not in spans:
            fail(f"pin {name} has no {part.split()[1]} span to lie {part.split()[0]}")
        elif part and part.startswith("beside") and not spans[part.split()[1]][1] <= pin["y"] <= spans[part.split()[1]][3]:
            fail(f"pin {name} is not {part} on the {edge} edge")
        elif part and part.startswith("below") and pin["y"] > spans[part.split()[1]][1]:
            fail(f"pin {name} is not {part} on the {edge} edge")
        elif part == "west half" and pin["x"] > die[0] + width / 2 or part == "east half" and pin["x"] < die[0] + width / 2:
            fail(f"pin {name} is not in the {part} of the {edge} edge")
        elif part == "middle" and abs(pin["x"] - (die[0] + width / 2)) > width * 0.1:
            fail(f"pin {name} is not in the middle of the {edge} edge")
        if layers and pin["layer"] not in layers:
            fail(f"pin {name} is on {pin['layer']}, not {sorted(layers)}")

    # routing layers of the flow and the grid
    if signal_top != 7:
        fail(f"signals are routed up to M{signal_top}, not M7")
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        fail("no supply grid")
    else:
        for net in re.split(r"^\s*- ", special.group(1), flags=re.M)[1:]:
            name = net.split()[0]
            if name not in ("VDD", "VSS") and re.search(r"\bM[89]\b", net):
                fail(f"net {name} uses M8 or M9, which carry power only")
        for layer in ("M8", "M9"):
            if not re.search(rf"\b{layer}\b", special.group(1)):
                fail(f"the supply grid has no {layer} straps")

    # scan chains by the nets
    nets = defaultdict(list)
    ports_on = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
            if inst == "PIN":
                ports_on[pin] = name
            nets[name].append((inst, pin))
    net_of = {}
    for net, members in nets.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
    chains = int(setting("SCAN_CHAINS"))
    hclk_chain = int(setting("SCAN_HCLK_CHAIN"))

    def clock_domain(inst):
        for _ in range(32):
            net = net_of.get((inst, "CLK"), None) if cells[inst]["master"].startswith(("SDFH", "ICG")) \
                else net_of.get((inst, "A"))
            if net is None:
                return None
            drivers = [(i, p) for i, p in nets[net] if p in ("Y", "GCLK") and i != "PIN"]
            if not drivers:
                return None
            inst = drivers[0][0]
            if inst.startswith("u_ckmux_ch."):
                return "clk_ch"
            if inst.startswith("u_ckmux_h."):
                return "hclk"
        return None

    def buffered(net, forward):
        """The net and those joined to it through buffers and inverters, with the count of inversions."""
        found = {net: 0}
        todo = [net]
        while todo:
            current = todo.pop()
            for inst, pin in nets.get(current, []):
                if inst == "PIN" or not cells[inst]["master"].startswith(("BUF", "INV", "CKINV", "HB")):
                    continue
                if forward and pin == "A":
                    nxt = net_of.get((inst, "Y"))
                elif not forward and pin == "Y":
                    nxt = net_of.get((inst, "A"))
                else:
                    continue
                if nxt and nxt not in found:
                    found[nxt] = found[current] + cells[inst]["master"].startswith(("INV", "CKINV"))
                    todo.append(nxt)
        return found

    # the scan clock reaches its multiplexers unbuffered, so that the shift trees start at the port
    scan_clock = [inst for inst, pin in nets.get(ports_on.get("scan_clk"), []) if inst != "PIN"]
    buffers = [inst for inst in scan_clock if cells[inst]["master"].startswith(("BUF", "INV", "HB"))]
    if not scan_clock or buffers:
        fail(f"the scan_clk port drives {len(buffers)} buffers")

    chained = set()
    lengths = {}
    for chain in range(chains):
        net = ports_on.get(f"scan_in[{chain}]")
        members = []
        while net is not None:
            reached = buffered(net, True)
            loads = [(i, reached[n]) for n in reached for i, p in nets[n] if p == "SI"]
            if len(loads) != 1:
                break
            if loads[0][1] % 2:
                fail(f"chain {chain} inverts its data on the way into {loads[0][0]}")
            inst = loads[0][0]
            if inst in chained:
                fail(f"chain {chain} loops at {inst}")
                break
            chained.add(inst)
            members.append(inst)
            net = net_of.get((inst, "QN"))
        out_net = ports_on.get(f"scan_out[{chain}]")
        if not members or out_net is None or net not in buffered(out_net, False):
            fail(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        domains = {clock_domain(inst) for inst in members}
        expected = "hclk" if chain == hclk_chain else "clk_ch"
        if domains != {expected}:
            fail(f"chain {chain} holds flops of {sorted(str(d) for d in domains)}, expected {expected} only")
        synchronizers = [inst for inst in members if ".u_sync_" in inst]
        if synchronizers:
            fail(f"chain {chain} holds synchronizer flop {synchronizers[0]}")
        lengths[chain] = len(members)
    scan_flops = {name for name, cell in cells.items() if cell["master"].startswith("SDFH")}
    if scan_flops - chained:
        fail(f"{len(scan_flops - chained)} scan flops are on no chain, first {sorted(scan_flops - chained)[0]}")
    channel_lengths = [n for c, n in lengths.items() if c != hclk_chain]
    if channel_lengths and max(channel_lengths) - min(channel_lengths) > 0.05 * max(channel_lengths) + 1:
        fail(f"clk_ch chains range from {min(channel_lengths)} to {max(channel_lengths)} flops")

    print(f"outline {width:.3f} x {height:.3f} um, core {core_area:.1f} um2, utilization {utilization:.1f} %")
    print(f"{len(macros)} macros, {len(pins)} pins, chains {[lengths.get(c) for c in range(chains)]}")
    for text_line in failures:
        print(f"FLOORPLAN CHECK FAILED: {text_line}")
    if failures:
        sys.exit(1)
    print("floorplan checks passed")


if __name__ == "__main__":
    main()
