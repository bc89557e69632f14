#!/usr/bin/env python3

import re
import sys

CHAINS = 16
# cycles of known output that a measured length must explain
OVERLAP = 64


def stop(text):
    print(f"scan_shift: cannot run, {text}")
    sys.exit(1)


def measure(inputs, outputs):
    """The delay and inversion that carry scan_in to scan_out, or None."""
    cycles = len(inputs)
    for delay in range(cycles - OVERLAP):
        for inverted in (0, 1):
            if all(outputs[c] == str(inputs[c - delay] ^ inverted) for c in range(delay, cycles)):
                return delay, inverted
    return None


def main():
    log, report, netlist = sys.argv[1:4]

    # lengths the stitching reported, against the scan flops of the netlist
    try:
        expected = {int(c): int(n) for c, n in re.findall(r"^chain\s+(\d+)\s+\S+\s+(\d+) flops", open(report).read(), re.M)}
        scan_flops = len(re.findall(r"^\s*SDFH\w+_ASAP7_75t_\w+\s", open(netlist).read(), re.M))
        rows = re.findall(r"^shift \d+ ([01xz]{%d}) ([01xz]{%d})$" % (CHAINS, CHAINS), open(log).read(), re.M)
    except OSError as error:
        stop(str(error))
    if sorted(expected) != list(range(CHAINS)):
        stop(f"{report} does not list chains 0 to {CHAINS - 1}")
    if len(rows) <= max(expected.values()) + OVERLAP:
        stop(f"{len(rows)} shift cycles in {log}, too few for a chain of {max(expected.values())}")

    failures = []
    if sum(expected.values()) != scan_flops:
        failures.append(f"the chains hold {sum(expected.values())} flops, the netlist has {scan_flops} scan flops")

    # each flop inverts, since SDFH has only QN
    print("chain  expected  measured  polarity")
    lengths = []
    for chain in range(CHAINS):
        inputs = [int(row[0][CHAINS - 1 - chain]) for row in rows]
        outputs = [row[1][CHAINS - 1 - chain] for row in rows]
        found = measure(inputs, outputs)
        if found is None:
            print(f"{chain:5d}  {expected[chain]:8d}  {'none':>8}")
            failures.append(f"chain {chain} carries no pattern to scan_out[{chain}] within {len(rows)} cycles")
            continue
        length, inverted = found
        right = inverted == length % 2
        print(f"{chain:5d}  {expected[chain]:8d}  {length:8d}  {'inverted' if inverted else 'true':>8}{'' if right else '  wrong'}")
        lengths.append(length)
        if length != expected[chain]:
            failures.append(f"chain {chain} is {length} flops long, {expected[chain]} expected")
        if not right:
            failures.append(f"chain {chain} has the wrong polarity for {length} flops")

    for failure in failures:
        print(f"scan_shift: {failure}")
    if failures:
        print(f"scan_shift: FAILED, {len(failures)} fault{'s' if len(failures) > 1 else ''} in {CHAINS} chains")
        sys.exit(1)
    print(f"scan_shift: passed, {CHAINS} chains shift {sum(lengths)} flops, lengths {' '.join(map(str, lengths))}")


if __name__ == "__main__":
    main()
