import csv
import os
import sys
import textwrap

REGIONS = ["align", "surv", "extract", "stats", "grad", "update"]
GROUPS = REGIONS + ["detport", "control", "hclk"]
ROWS = GROUPS + ["trunk", "port_buffer", "port_hold", "unattributed"]
SESSIONS = ["ss_func", "ff_func", "ss_shift", "ff_shift"]


def stop(text):
    print(f"region-report: cannot run, {text}")
    sys.exit(1)


def read_facts(folder, session):
    path = os.path.join(folder, f"{session}.tsv")
    if not os.path.exists(path):
        stop(f"{path} is missing")
    facts = {}
    with open(path) as lines:
        for line in lines:
            words = line.rstrip("\n").split("\t")
            facts.setdefault(words[0], []).append(words[1:])
    return facts


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole > 0 else "-"


def main():
    folder, design, spef_ss, spef_ff = sys.argv[1:5]
    facts = {session: read_facts(folder, session) for session in SESSIONS}

    # latency by pin at both corners, in the order the slow corner gives them
    latency = []
    for mode in ["func", "shift"]:
        fast = {pin: time for pin, _, time in facts[f"ff_{mode}"].get("pin", [])}
        for pin, group, time in facts[f"ss_{mode}"].get("pin", []):
            if pin not in fast:
                stop(f"{pin} has no latency at FF")
            latency.append((pin, group, float(time), float(fast[pin]), mode))
    if not latency:
        stop("no clock latency was read")
    at = {pin: (ss, ff) for pin, _, ss, ff, _ in latency}
    with open(os.path.join(folder, "clock_latency.csv"), "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["pin", "group", "ss_ps", "ff_ps"])
        for pin, group, ss, ff, _ in latency:
            table.writerow([pin, group, f"{ss:.1f}", f"{ff:.1f}"])

    roots = {}
    for group, pin in facts["ss_func"].get("root", []):
        roots.setdefault(group, []).append(pin)
    leaves = {words[0]: words[1:] for words in facts["ss_func"].get("leaves", [])}
    power = {words[0]: words[1:] for words in facts["ss_func"].get("power", [])}
    if "cells" not in facts["ss_func"] or "design" not in power:
        stop("the slow corner's session wrote no power")
    cells, registers, loose, looped, by_drivers = (int(word) for word in facts["ss_func"]["cells"][0])
    for group in GROUPS:
        if group not in roots or group not in leaves:
            stop(f"no root or leaves for {group}")

    idle_total = sum(float(power[row][1]) for row in power if row not in ("design", "shared", "fill"))
    busy_total = sum(float(power[row][2]) for row in power if row not in ("design", "shared", "fill"))
    header = ("group", "trunk SS", "trunk FF", "leaf min", "leaf max", "skew", "registers", "macro pins",
              "cells", "idle mW", "busy mW", "idle share", "root pin")
    widths = (13, 9, 9, 9, 9, 7, 10, 11, 7, 9, 9, 11, 0)
    rows = []
    for row in ROWS:
        line = [row]
        if row in GROUPS:
            pins = roots[row]
            slow = max(at[pin][0] for pin in pins)
            fast = max(at[pin][1] for pin in pins)
            _, regs, macros, first, last = leaves[row]
            line += [f"{slow:.1f}", f"{fast:.1f}", first, last, f"{float(last) - float(first):.1f}", regs, macros]
        else:
            line += ["-"] * 7
            pins = []
        members, idle, busy = power.get(row, ["0", "0", "0"])
        line += [members, f"{float(idle):.3f}", f"{float(busy):.3f}", share(float(idle), float(busy)),
                 " ".join(pins) if pins else "-"]
        rows.append(line)
    rows.append(["total", "-", "-", "-", "-", "-", str(registers), "-", str(cells), f"{idle_total:.3f}",
                 f"{busy_total:.3f}", share(idle_total, busy_total), "-"])

    def format_line(words):
        return "  ".join(word.ljust(width) if column == 0 else word.rjust(width) if width else word
                         for column, (word, width) in enumerate(zip(words, widths))).rstrip()

    gates = [at[pin] for region in REGIONS for pin in roots[region]]
    spread_ss = max(time[0] for time in gates) - min(time[0] for time in gates)
    spread_ff = max(time[1] for time in gates) - min(time[1] for time in gates)
    feed = [(pin, ss, ff) for pin, _, ss, ff, mode in latency if mode == "shift"]
    unattributed_idle = float(power.get("unattributed", ["0", "0", "0"])[1])
    unattributed_busy = float(power.get("unattributed", ["0", "0", "0"])[2])
    shared = power.get("shared", ["0", "0", "0"])
    fill = power.get("fill", ["0", "0", "0"])
    whole = power["design"]
    if feed:
        feed_text = (f"In shift mode the scan clock reaches the bus multiplexer at {feed[-1][1]:.1f} ps at SS and "
                     f"{feed[-1][2]:.1f} ps at FF through {len(feed) - 1} feed buffers.")
    else:
        feed_text = "The shift mode gave no scan feed."

    opening = (f"Layout {design}, with the parasitics {spef_ss} at SS and {spef_ff} at FF, each corner timed in a "
               "session of its own in the functional mode.")
    notes = [
        "Latency is the rising-edge arrival from the clock port in ps, midway between early and late. The trunk "
        "columns give it at each group's root pin, the first clock pin below its tap or branch, which for a region "
        "is its gate. The leaf columns give it at the registers and macro clock pins of the group's tree at SS. A "
        "region's cells and power also take its gate and the gate's enable registers, which the trunk clocks and "
        "the register column leaves out. The port rows hold the ports' own buffers and the buffers chained to them "
        "up to the first branch.",
        f"The six gates lie {spread_ss:.1f} ps apart at SS and {spread_ff:.1f} ps at FF. {feed_text}",
        f"{cells} standard cells are grouped, {registers} of them registers, and {int(fill[0])} fill and tap cells "
        f"are left out ({float(fill[1]):.3f} mW idle, {float(fill[2]):.3f} mW busy). The groups add up to "
        f"{idle_total:.3f} mW idle and {busy_total:.3f} mW busy, against the design's {float(whole[1]):.3f} and "
        f"{float(whole[2]):.3f} mW for its standard cells. {share(unattributed_idle, idle_total)} idle and "
        f"{share(unattributed_busy, busy_total)} busy stay unattributed, in {loose} registers on no tree and the "
        f"logic that reaches no group. {int(shared[0])} cells feed more than one group and count with the group "
        f"that takes the largest share of their fan-out ({float(shared[1]):.3f} mW idle, {float(shared[2]):.3f} mW "
        f"busy). {by_drivers} cells feed no register and count with the groups that drive them, and {looped} sit "
        "on combinational loops.",
    ]
    text = ["Clock latency, leaves and standard-cell power by group", ""] + textwrap.wrap(opening, 105) + [""]
    text += [format_line(header), format_line(["-" * width if width else "-" * 9 for width in widths])]
    text += [format_line(line) for line in rows]
    for note in notes:
        text += [""] + textwrap.wrap(note, 105)
    with open(os.path.join(folder, "regions.txt"), "w") as out:
        out.write("\n".join(text) + "\n")
    print("\n".join(text))


main()
