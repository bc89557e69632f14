"""Take the changed nets' entries from the scratch session's routed DEF into the patched DEF."""
import re
import sys


def nets_section(text):
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = text.index("\nEND NETS", start.end())
    return start.end(), end


def entries(text):
    start, end = nets_section(text)
    found = {}
    for match in re.finditer(r"^\s*- (\S+) .*?;\s*$", text[start:end], re.M | re.S):
        found[match.group(1)] = (start + match.start(), start + match.end(), match.group(0))
    return found


def pins(entry):
    head = entry.split("+ ROUTED")[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", head))


def main():
    patched_path, routed_path, changed_path, out_path, top_layer = sys.argv[1:6]
    patched = open(patched_path).read()
    routed = open(routed_path).read()
    changed = open(changed_path).read().split()
    allowed = {f"M{index}" for index in range(1, int(top_layer.lstrip("M")) + 1)}

    patched_entries = entries(patched)
    routed_entries = entries(routed)
    edits = []
    for name in changed:
        old = patched_entries[name][2]
        new = routed_entries[name][2]
        if pins(old) != pins(new):
            sys.exit(f"eco3_splice: {name} has other pins in the routed DEF")
        if "+ ROUTED" not in new:
            sys.exit(f"eco3_splice: {name} is not routed")
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", new))
        if not layers <= allowed:
            sys.exit(f"eco3_splice: {name} uses {sorted(layers - allowed)}")
        edits.append((patched_entries[name][0], patched_entries[name][1], new))
        print(f"eco3_splice: {name} on {' '.join(sorted(layers))}")

    for start, end, new in sorted(edits, reverse=True):
        patched = patched[:start] + new + patched[end:]
    open(out_path, "w").write(patched)


if __name__ == "__main__":
    main()
