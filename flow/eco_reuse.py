#!/usr/bin/env python3
"""Netlists for the proof of the candidate pairs of flow/eco_cones.py.

Usage: eco_reuse.py DIR [DIFFERENT.txt ...]

DIR/candidates.json holds both sides of the pairs as gates over shared inputs. Pairs that a
DIFFERENT file names, a line 'port reuse_N -' each, are dropped. The others go to
DIR/pairs.txt, and DIR/in/golden.v and DIR/in/candidate.v bring the two nets of pair N out
as the output reuse_N.
"""

import json
import os
import sys


def read_dropped(paths):
    dropped = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 3 or words[0] != "port" or not words[1].startswith("reuse_"):
                    raise SystemExit("eco_reuse: FAIL, the proof names %s, which is no pair" % line.strip())
                dropped.add(int(words[1][len("reuse_"):]))
    return dropped


def cone(side, nets):
    driver = {}
    for index, (cell, pins, outputs) in enumerate(side["gates"]):
        for pin, net in pins:
            if pin in outputs:
                driver[net] = index
    used, stack = set(), list(nets)
    while stack:
        net = stack.pop()
        index = driver.get(net)
        if index is None or index in used:
            continue
        used.add(index)
        cell, pins, outputs = side["gates"][index]
        stack += [net for pin, net in pins if pin not in outputs]
    return sorted(used)


def netlist(side, gates, pairs, column, inputs):
    names = dict(side["leaves"])
    wires = []

    def name_of(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net not in names:
            names[net] = "n%d" % len(wires)
            wires.append(names[net])
        return names[net]

    cells = []
    for index in gates:
        cell, pins, outputs = side["gates"][index]
        connections = ", ".join(".%s(%s)" % (pin, name_of(net)) for pin, net in pins)
        cells.append("  %s g%d (%s);" % (cell, index, connections))
    assigns = ["  assign reuse_%d = %s;" % (pair[0], name_of(pair[column])) for pair in pairs]
    outputs = ["reuse_%d" % pair[0] for pair in pairs]
    lines = ["module reuse_cut (%s);" % ", ".join(inputs + outputs)]
    lines += ["  input %s;" % name for name in inputs]
    lines += ["  output %s;" % name for name in outputs]
    lines += ["  wire %s;" % name for name in wires]
    lines += cells + assigns + ["endmodule"]
    return "\n".join(lines) + "\n"


def main():
    folder = sys.argv[1]
    dropped = read_dropped(sys.argv[2:])
    with open(os.path.join(folder, "candidates.json")) as handle:
        candidates = json.load(handle)
    pairs = [pair for pair in candidates["pairs"] if pair[0] not in dropped]

    golden = candidates["golden"]
    candidate = candidates["candidate"]
    golden_gates = cone(golden, [pair[1] for pair in pairs])
    candidate_gates = cone(candidate, [pair[2] for pair in pairs])
    used = set()
    for side, gates, column in ((golden, golden_gates, 1), (candidate, candidate_gates, 2)):
        nets = {net for index in gates for pin, net in side["gates"][index][1]} | {pair[column] for pair in pairs}
        used |= {side["leaves"][net] for net in nets if net in side["leaves"]}
    inputs = [name for name in candidates["inputs"] if name in used or not name.startswith("leaf_")]

    os.makedirs(os.path.join(folder, "in"), exist_ok=True)
    with open(os.path.join(folder, "in", "golden.v"), "w") as handle:
        handle.write(netlist(golden, golden_gates, pairs, 1, inputs))
    with open(os.path.join(folder, "in", "candidate.v"), "w") as handle:
        handle.write(netlist(candidate, candidate_gates, pairs, 2, inputs))
    with open(os.path.join(folder, "pairs.txt"), "w") as handle:
        handle.write("".join("%d %s %s\n" % tuple(pair) for pair in pairs))
    print("eco_reuse: %d pairs to prove, %d dropped, %d and %d gates" %
          (len(pairs), len(candidates["pairs"]) - len(pairs), len(golden_gates), len(candidate_gates)))


if __name__ == "__main__":
    main()
