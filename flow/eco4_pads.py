"""The closing ECO's hold pads: hold buffers in the closing-ECO layout that the routed layout before it lacks."""
import re
import sys


def components(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    body = text[start:text.index("END COMPONENTS", start)]
    return {m.group(1): m.group(2) for m in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M)}


def main(before, after, out):
    old = components(before)
    new = components(after)
    pads = sorted(name for name, master in new.items() if name not in old and master.startswith("HB"))
    if not pads:
        sys.exit("eco4-pads: no pads found between %s and %s" % (before, after))
    with open(out, "w") as f:
        f.write("# closing-ECO hold pads, from %s against %s\n" % (after, before))
        for name in pads:
            f.write("%s %s\n" % (name, new[name]))
    print("eco4-pads: %d pads" % len(pads))


if __name__ == "__main__":
    main(*sys.argv[1:4])
