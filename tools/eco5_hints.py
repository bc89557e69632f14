"""Hint stages for the proof of ECO 5's routed netlist against the 2.3 RTL.

The routed netlist keeps the lanes of 2.2's synthesis, and 2.3's own synthesis builds some of their
multipliers in another form, so its stages leave those lanes undecided. This copies the stages of 2.2's
synthesis and gives each stage's 352 history registers the 2.3 enable, grad_new, so that every stage of the
ladder holds 2.3's function with 2.2's lanes. eqcheck believes nothing in a hint.

usage: eco5_hints.py STAGES_2_2 OUT
"""
import os
import re
import shutil
import sys

READERS, WORDS, BITS = 2, 11, 16
GATE = re.compile(r"\\\$dff  #\(\.CLK_POLARITY\(1'h1\),\.WIDTH\((32'd\d+)\)\) (\S+) "
                  r"\(\.CLK\(([^)]*)\),\.D\(([^)]*)\),\.Q\(((?:%s)(?:\[\d+\])?)\)\);")
ENABLED = ("\\$dffe  #(.CLK_POLARITY(1'h1),.EN_POLARITY(1'h1),.WIDTH(%s)) %s "
           "(.CLK(%s),.D(%s),.EN(eco5_hint_en),.Q(%s));")


def fail(line):
    sys.exit('eco5_hints: ' + line)


def register_net(read, name):
    found = re.search(r'assign \\' + re.escape(name) + r'\s*=\s*(q\$[0-9a-f]+);', read)
    if not found:
        fail('no register net for %s in read.v' % name)
    return found.group(1)


def main(source, out):
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(source, out)
    read = open(os.path.join(source, 'read.v')).read()

    # register nets by their hashed names, which all stages but the three middles keep
    words = [register_net(read, 'u_grad.x_hist[%d][%d]' % (r, n)) for r in range(READERS) for n in range(WORDS)]
    hashed = '%s | (%s & ~%s)' % tuple(register_net(read, n) for n in
                                       ('u_cg_extract.ran', 'u_ctrl.grad_fresh', 'u_cg_grad.ran'))
    named = '\\u_cg_extract.ran  | (\\u_ctrl.grad_fresh  & ~\\u_cg_grad.ran )'
    by_hash = re.compile(GATE.pattern % '|'.join(re.escape(w) for w in words))
    by_name = re.compile(GATE.pattern % r'\\u_grad\.x_hist\[[01]\]\[\d+\] ')

    stages = [line.split('\t') for line in open(os.path.join(source, 'ladder.txt'))]
    stages = [fields for fields in stages if fields[0] == 'stage']
    if not stages:
        fail('no stages in ladder.txt')
    for _, stage, name, _ in stages:
        path = os.path.join(out, name)
        text = open(path).read()
        if text.count('endmodule') != 1:
            fail('%s holds more than one module' % name)
        middle = re.search(r'\\u_grad\.x_hist\[0\]\[0\] ', text) and words[0] not in text
        gate, enable = (by_name, named) if middle else (by_hash, hashed)
        text, count = gate.subn(lambda m: ENABLED % m.groups(), text)
        # word registers in the early stages, bit registers from the filled stage on
        if count not in (READERS * WORDS, READERS * WORDS * BITS):
            fail('%s: %d history registers given the enable' % (name, count))
        first = text.index('\n  wire ') + 1
        text = text[:first] + '  wire eco5_hint_en;\n' + text[first:]
        last = text.rindex('endmodule')
        text = text[:last] + '  assign eco5_hint_en = %s;\n' % enable + text[last:]
        open(path, 'w').write(text)
        print('eco5_hints: %s, %d history registers' % (stage, count))


if __name__ == '__main__':
    if len(sys.argv) != 3:
        fail(__doc__.strip().splitlines()[-1])
    main(sys.argv[1], sys.argv[2])
