#!/usr/bin/env python3

import json
import re
import sys

# routing tracks of the kit (offset, pitch) in the direction across each layer
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
LEAST_PITCH = 0.144


def bit_key(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def bus(ports, prefix):
    """Bits of one port, lowest first."""
    found = sorted((p for p in ports if bit_key(p)[0] == prefix), key=bit_key)
    if not found:
        sys.exit(f"pins: no port named {prefix}")
    return found


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return offset + round((value - offset) / pitch) * pitch


class Edge:
    def __init__(self, side, die):
        self.side = side
        self.die = die
        self.taken = {}

    def spread(self, names, start, end, layers):
        """Spread pins evenly from start to end along the edge, layers in turn."""
        if not names:
            return []
        pitch = (end - start) / len(names)
        if pitch < LEAST_PITCH:
            sys.exit(f"pins: {len(names)} pins on the {self.side} edge from {start:.2f} to {end:.2f} um "
                     f"need {pitch:.3f} um each, less than {LEAST_PITCH}")
        placed = []
        for index, name in enumerate(names):
            layer = layers[index % len(layers)]
            along = on_track(start + (index + 0.5) * pitch, layer)
            key = (layer, round(along, 3))
            if key in self.taken:
                sys.exit(f"pins: {name} and {self.taken[key]} share a track on {layer}")
            self.taken[key] = name
            placed.append((name, layer, self.location(along)))
        return placed

    def location(self, along):
        width, height = self.die[2], self.die[3]
        return {"west": (0.0, along), "east": (width, along),
                "south": (along, 0.0), "north": (along, height)}[self.side]


def main():
    outline_file, macros_file, tcl_file = sys.argv[1:4]
    outline = json.load(open(outline_file))
    plan = json.load(open(macros_file))
    die = outline["die"]
    core = outline["core"]
    width, height = die[2], die[3]
    ports = [p["name"] for p in outline["ports"]]

    west = Edge("west", die)
    east = Edge("east", die)
    south = Edge("south", die)
    north = Edge("north", die)
    placed = []

    # samples beside their alignment macros, on M6 over the macro column
    align = {re.search(r"u_ram_(\w+)\.", m["name"]).group(1): m for m in plan["macros"] if m["unit"] == "align"}
    for port, ram in (("eq_raw0", "raw0"), ("eq_raw1", "raw1"), ("eq_y", "eq")):
        _, y0, _, y1 = align[ram]["box"]
        placed += west.spread(bus(ports, port), y0 + 4.0, y1 - 4.0, ["M6"])

    # equalizer bus below the column
    align_bottom = min(m["box"][1] for m in align.values())
    placed += west.spread(bus(ports, "eq_coef"), core[1], align_bottom - plan["halo"], ["M4", "M6"])

    # detector beside its register column, survivor word highest
    column = plan["detport_column"]
    detector = (bus(ports, "det_tgt") + bus(ports, "det_valid") + bus(ports, "det_dec") + bus(ports, "det_best")
                + bus(ports, "det_surv"))
    placed += east.spread(detector, column[1] + 2.0, column[3] - 2.0, ["M4", "M6"])

    # sector control on the south west half, bus interface on the south east half
    sector = bus(ports, "rst_ch_n") + bus(ports, "sec_gate") + bus(ports, "sec_strobe")
    placed += south.spread(sector, width * 0.20, width * 0.30, ["M5"])
    ahb_inputs = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready"]
    ahb_outputs = ["hrdata", "hreadyout", "hresp"]
    ahb = [bit for name in ahb_inputs for bit in bus(ports, name)]
    ahb = ahb[: len(ahb) // 2] + bus(ports, "hclk") + ahb[len(ahb) // 2:]
    ahb += [bit for name in ahb_outputs for bit in bus(ports, name)]
    placed += south.spread(ahb, width * 0.52, core[2] - 1.0, ["M5", "M7"])

    # clocks in the middle of the north edge, scan pairs across it
    middle = width / 2
    placed += north.spread(["clk_ch", "scan_clk"], middle - 0.5, middle + 0.5, ["M7"])
    placed += north.spread(["test_mode", "scan_en"], middle - 3.0, middle - 2.0, ["M5"])
    chains = len(bus(ports, "scan_in"))
    pairs = []
    for chain in range(chains):
        pairs += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    slots = [(core[0] + 1.0 + (core[2] - core[0] - 2.0) * (chain + 0.5) / chains) for chain in range(chains)]
    for chain, centre in enumerate(slots):
        if abs(centre - middle) < 4.0:
            centre = middle - 4.0 if centre < middle else middle + 4.0
        placed += north.spread(pairs[2 * chain: 2 * chain + 2], centre - 0.5, centre + 0.5, ["M5"])

    missing = set(ports) - {name for name, _, _ in placed}
    if missing:
        sys.exit(f"pins: no place for {sorted(missing)}")

    lines = [f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary"
             for name, layer, (x, y) in placed]
    open(tcl_file, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
