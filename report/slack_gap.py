"""Worst slack of each path class in two folders of make path-classes, two parasitics of one layout or two
layouts, and their difference."""
import os
import re
import sys


def classes(path):
    table = {}
    inside = False
    for line in open(path):
        if re.match(r"^(class|port)\s+(setup|hold) ps", line):
            inside = line.startswith("class")
            continue
        m = re.match(r"^(\S.*?)\s+([+-][0-9.]+)\s", line)
        if inside and m:
            table[m.group(1)] = float(m.group(2))
        elif inside and not line.strip():
            inside = False
    if not table:
        sys.exit("slack-gap: no path classes in %s" % path)
    return table


def main(signoff, other, out, first="sign-off", second="flow"):
    rows = []
    for name, check in (("func_SS", "setup"), ("func_FF", "hold"), ("shift_FF", "hold")):
        a = classes(os.path.join(signoff, name + ".txt"))
        b = classes(os.path.join(other, name + ".txt"))
        for cls in a:
            if cls in b:
                rows.append((name, check, cls, a[cls], b[cls], b[cls] - a[cls]))
    with open(out, "w") as f:
        f.write("%-9s %-6s %-30s %9s %9s %9s\n" % ("scene", "check", "class", first, second, "change"))
        for r in rows:
            f.write("%-9s %-6s %-30s %+9.1f %+9.1f %+9.1f\n" % r)
        worst = min(rows, key=lambda r: r[5] if r[1] == "setup" else 0)
        f.write("largest setup gap: %s %.1f ps\n" % (worst[2], worst[5]))
    print(open(out).read())


if __name__ == "__main__":
    main(*sys.argv[1:6])
