#!/usr/bin/env python3

import json
import math
import os
import re
import sys

# x on 0.432 um (sites and M5 tracks), y on 2.16 um (rows and M4 tracks), both from the die origin
GRID_X = 0.432
GRID_Y = 2.16

ALIGN = "fakeram7_256x32"
SURVIVOR = "fakeram_256x64"
STATISTICS = "fakeregfile_128x64"


def down(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def setting(name):
    return float(os.environ[name])


def pin_span(master):
    """x extent of the first signal pin of a macro in R0, from its LEF."""
    text = open(f"{os.environ['PLATFORM_DIR']}/lef/{master}.lef").read()
    match = re.search(r"^\s*PIN \S+\s.*?USE SIGNAL ;.*?RECT (\S+) \S+ (\S+) ", text, re.S | re.M)
    if not match:
        sys.exit(f"macros: no signal pin in the LEF of {master}")
    return float(match.group(1)), float(match.group(2))


def tracks(layer):
    """x offset and pitch of a layer's tracks, from the platform's track script."""
    text = open(f"{os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl").read()
    match = re.search(rf"^make_tracks {layer} -x_offset (\S+) -x_pitch (\S+)", text, re.M)
    if not match:
        sys.exit(f"macros: no {layer} tracks in the platform")
    return float(match.group(1)), float(match.group(2))


def off_track(macro, offset, pitch):
    """Moves a macro whose pins sit near an M5 track a third of a pitch away from its pin edge."""
    left, right = pin_span(macro["master"])
    centre = (left + right) / 2
    pin_x = macro["x"] + (centre if macro["orient"] == "R0" else macro["width"] - centre)
    distance = (pin_x - offset) % pitch
    if pitch / 4 < distance < pitch - pitch / 4:
        return macro
    step = pitch / 3 if macro["orient"] == "R0" else -pitch / 3
    return dict(macro, x=round(macro["x"] + step, 4))


def ordered(macros, master, order):
    """Macros of one master, in the order of the instance names given."""
    found = [macro for macro in macros if macro["master"] == master]
    ranked = []
    for word in order:
        match = [macro for macro in found if re.search(word, macro["name"])]
        if len(match) != 1:
            sys.exit(f"macros: {len(match)} instances of {master} match '{word}', expected one")
        ranked.append(match[0])
    if len(ranked) != len(found):
        sys.exit(f"macros: {len(found)} instances of {master}, expected {len(order)}")
    return ranked


def column_down(macros, x, top, gap, orient, unit, edge):
    """Stack macros downwards from top, the first one highest."""
    placed = []
    for macro in macros:
        y = down(top - macro["height"], GRID_Y)
        placed.append(dict(macro, x=x, y=y, orient=orient, unit=unit, pin_edge=edge))
        top = y - gap
    return placed


def column_up(macros, x, bottom, gap, orient, unit, edge):
    """Stack macros upwards from bottom, the last one highest."""
    placed = []
    for macro in reversed(macros):
        placed.insert(0, dict(macro, x=x, y=bottom, orient=orient, unit=unit, pin_edge=edge))
        bottom = up(bottom + macro["height"] + gap, GRID_Y)
    return placed


def main():
    outline_file, tcl_file, json_file = sys.argv[1:4]
    outline = json.load(open(outline_file))
    core_x0, core_y0, core_x1, core_y1 = outline["core"]
    macros = outline["macros"]

    halo = setting("MACRO_HALO")
    channel = setting("MACRO_CHANNEL")
    stats_channel = setting("STATS_CHANNEL")
    detport_column = setting("DETPORT_COLUMN")
    detport_region = setting("DETPORT_REGION")

    # the kit's RAMs have every pin on the left edge: R0 faces west, MY faces east
    align = ordered(macros, ALIGN, [r"u_align\.u_ram_raw0\.", r"u_align\.u_ram_raw1\.", r"u_align\.u_ram_eq\."])
    survivor = ordered(macros, SURVIVOR, [r"u_surv\.u_bank0\.", r"u_surv\.u_bank1\."])
    statistics = ordered(macros, STATISTICS, [r"u_stats\.u_bank0\.", r"u_stats\.u_bank1\.",
                                              r"u_stats\.u_bank2\.", r"u_stats\.u_bank3\."])

    # alignment column on the west edge, pins facing east
    placed = column_down(align, core_x0, core_y1, halo, "MY", "align", "east")

    # survivor banks behind the detector-port column, pins facing west
    survivor_x = down(core_x1 - detport_column - halo - survivor[0]["width"], GRID_X)
    placed += column_down(survivor, survivor_x, core_y1, halo, "R0", "surv", "west")

    # statistics banks in two columns facing a shared channel, east edge lower part
    right_x = down(core_x1 - statistics[0]["width"], GRID_X)
    left_x = down(right_x - stats_channel - statistics[0]["width"], GRID_X)
    placed += column_up(statistics[:2], left_x, core_y0, halo, "MY", "stats", "east")
    placed += column_up(statistics[2:], right_x, core_y0, halo, "R0", "stats", "west")

    # A macro whose pins sit centred on an M5 track has its neighbouring pins reached by vias on that one
    # track, and these short. Such a macro moves a third of a pitch away from its pin edge, which puts
    # its pins where the mirrored macros' pins already sit.
    offset, pitch = tracks("M5")
    placed = [off_track(macro, offset, pitch) for macro in placed]

    for macro in placed:
        macro["box"] = [macro["x"], macro["y"], macro["x"] + macro["width"], macro["y"] + macro["height"]]

    # the upper and lower east groups must not meet
    survivor_bottom = min(m["box"][1] for m in placed if m["unit"] == "surv")
    statistics_top = max(m["box"][3] for m in placed if m["unit"] == "stats")
    if statistics_top + channel > survivor_bottom:
        sys.exit(f"macros: statistics banks reach {statistics_top:.2f} um, survivor banks start at {survivor_bottom:.2f} um")

    # channels in front of the pin edges, which global placement leaves to the hold buffers
    channels = []
    for macro in placed:
        x0, y0, x1, y1 = macro["box"]
        if macro["unit"] == "stats":
            continue
        if macro["pin_edge"] == "east":
            channels.append([x1 + halo, y0, x1 + channel, y1])
        else:
            channels.append([x0 - channel, y0, x0 - halo, y1])
    stats = [m["box"] for m in placed if m["unit"] == "stats"]
    channels.append([left_x + statistics[0]["width"] + halo, min(b[1] for b in stats),
                     right_x - halo, max(b[3] for b in stats)])

    # detector-port column between the survivor banks and the east edge, the registers in its eastern part
    detport = [survivor_x + survivor[0]["width"] + halo, survivor_bottom, core_x1, core_y1]
    region = [core_x1 - detport_region, survivor_bottom, core_x1, core_y1]

    lines = []
    for macro in placed:
        lines.append(f"place_macro -macro_name {{{macro['name']}}} -location {{{macro['x']:.3f} {macro['y']:.3f}}}"
                     f" -orientation {macro['orient']} -exact")
    lines.append("")
    for box in channels:
        lines.append("create_blockage -region {%.3f %.3f %.3f %.3f} -soft" % tuple(box))
    lines.append("")
    lines.append("set detport_box {%.3f %.3f %.3f %.3f}" % tuple(region))
    open(tcl_file, "w").write("\n".join(lines) + "\n")

    json.dump({"macros": placed, "channels": channels, "detport_column": detport, "detport_region": region,
               "halo": halo}, open(json_file, "w"), indent=1)


if __name__ == "__main__":
    main()
