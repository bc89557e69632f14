#!/usr/bin/env python3

import re
import sys

# registers that the enable rules read, by their names in the RTL
TERMS = [
    ("sec_gate", "u_ctrl.sec_gate_q"),
    ("tail_run", "u_ctrl.tail_run"),
    ("reset_align", "u_ctrl.rst_align"),
    ("reset_surv", "u_ctrl.rst_surv"),
    ("reset_extract", "u_ctrl.rst_extract"),
    ("reset_stats", "u_ctrl.rst_stats"),
    ("reset_grad", "u_ctrl.rst_grad"),
    ("reset_update", "u_ctrl.rst_update"),
    ("extract_on", "u_cg_extract.en_q"),
    ("event_bank_0", "u_stats.in_bank[0]"),
    ("event_bank_1", "u_stats.in_bank[1]"),
    ("event_bank_2", "u_stats.in_bank[2]"),
    ("event_bank_3", "u_stats.in_bank[3]"),
    ("event_read", "u_stats.read_valid"),
    ("event_add", "u_stats.add_valid"),
    ("event_write", "u_stats.write_valid"),
    ("stats_request", "u_ctrl.stats_req"),
    ("stats_done", "u_stats.slot_done"),
    ("update_busy", "u_update.busy"),
    ("shadow_complete", "u_update.shadow_complete"),
    ("strobe", "u_ctrl.sec_strobe_q"),
    ("load", "u_ctrl.upd_load"),
    ("coef_request", "u_ctrl.coef_req"),
    ("coef_done", "u_update.coef_done"),
    ("sector_end", "u_grad.sector_end"),
]

REGIONS = ["align", "surv", "extract", "stats", "grad", "update"]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def stop(text):
    print(f"region_clocks: cannot run, {text}")
    sys.exit(1)


def reference(scope, net):
    # an escaped name ends at white space
    return f"{scope}.{net} " if net.startswith("\\") else f"{scope}.{net}"


def from_netlist(path, scope):
    wanted = {name for _, name in TERMS} | {f"u_cg_{region}.u_icg" for region in REGIONS}
    pins = {}
    for cell, instance, body in INSTANCE.findall(open(path).read()):
        name = instance.lstrip("\\").split("$", 1)[0]
        if name in wanted:
            if name in pins:
                stop(f"{name} is more than one instance in {path}")
            pins[name] = (cell, dict(PIN.findall(body.strip())))

    missing = sorted(wanted - set(pins))
    if missing:
        stop(f"{path} has no {', '.join(missing)}")

    signals = {}
    for term, name in TERMS:
        cell, connections = pins[name]
        if connections.get("Q"):
            signals[term] = reference(scope, connections["Q"])
        elif connections.get("QN"):
            signals[term] = "~" + reference(scope, connections["QN"])
        else:
            stop(f"the output of {name} ({cell}) is not connected")
    for region in REGIONS:
        cell, connections = pins[f"u_cg_{region}.u_icg"]
        if not connections.get("GCLK"):
            stop(f"GCLK of u_cg_{region}.u_icg ({cell}) is not connected")
        signals[f"gclk_{region}"] = reference(scope, connections["GCLK"])
    return signals


def from_rtl(scope):
    signals = {term: f"{scope}.{name}" for term, name in TERMS}
    for region in REGIONS:
        signals[f"gclk_{region}"] = f"{scope}.u_cg_{region}.u_icg.GCLK"
    return signals


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: probes.py SCOPE OUTPUT [NETLIST]")
    scope, output = sys.argv[1:3]
    signals = from_netlist(sys.argv[3], scope) if len(sys.argv) == 4 else from_rtl(scope)

    lines = ["module region_clock_probes;", ""]
    lines += [f"  wire {name} = {expression};" for name, expression in signals.items()]
    lines += ["", "endmodule"]
    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")
    source = sys.argv[3] if len(sys.argv) == 4 else "the RTL"
    print(f"probes: {len(TERMS)} registers and {len(REGIONS)} gated clocks from {source}")


if __name__ == "__main__":
    main()
