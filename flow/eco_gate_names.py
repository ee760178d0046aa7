#!/usr/bin/env python3
"""Gives the clock gates of a synthesized netlist the names of the routed layout's gates.

Usage: eco_gate_names.py ROUTED.v SYNTH.v LIBERTY_LIST REPORT.txt

Synthesis numbers the gates that it infers, so a change of the RTL renumbers them, and it
splits the registers of one enable into gates of a few registers each, so a change of a wide
register can shift the split. A gate of SYNTH.v takes the name of the routed gate that clocks
the most of its registers, each routed name once. SYNTH.v is rewritten in place.
"""

import collections
import re
import sys

from eco_cones import read_liberty, read_netlist

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


# The clock gate of each register, through the buffers and inverters of a clock tree.
def register_gates(path, functions, sequential):
    inputs, outputs, instances = read_netlist(path)
    driver = {}
    cells = {}
    for cell, name, pins in instances:
        cells[name] = (cell, pins)
        if cell.startswith("ICG"):
            driver[pins.get("GCLK")] = ("gate", name)
        elif cell in functions:
            for pin, net in pins.items():
                if pin in functions[cell]:
                    driver[net] = ("cell", name)
    gates = collections.defaultdict(set)
    for cell, name, pins in instances:
        if cell.startswith("ICG") or cell not in sequential:
            continue
        net = pins.get("CLK")
        for step in range(64):
            if net not in driver:
                break
            kind, source = driver[net]
            if kind == "gate":
                gates[source].add(name)
                break
            source_cell, source_pins = cells[source]
            inputs_of = [n for p, n in source_pins.items() if p not in functions[source_cell]]
            if len(inputs_of) != 1:
                break
            net = inputs_of[0]
    return gates


def main():
    routed_path, synth_path, liberty_list, report_path = sys.argv[1:5]
    with open(liberty_list) as handle:
        functions, sequential = read_liberty(handle.read().split())
    routed = register_gates(routed_path, functions, sequential)
    synth = register_gates(synth_path, functions, sequential)
    gate_of = {register: gate for gate, registers in routed.items() for register in registers}
    inputs, outputs, instances = read_netlist(synth_path)
    gate_pins = {name: pins for cell, name, pins in instances if cell.startswith("ICG")}

    # Synthesis leaves some gates whose gated clock reaches nothing. They go.
    read_nets = {net for cell, name, pins in instances for pin, net in pins.items()
                 if not (cell.startswith("ICG") and pin == "GCLK") and isinstance(net, str)}
    dead = sorted(name for name, pins in gate_pins.items() if pins.get("GCLK") not in read_nets)

    # EXACT MATCHES
    by_set = {frozenset(registers): gate for gate, registers in routed.items()}
    names = {}
    for gate, registers in synth.items():
        match = by_set.get(frozenset(registers))
        if match:
            names[gate] = match
    exact = len(names)

    # REGROUPED REGISTERS
    # Gates of one enable and one clock are interchangeable. Where synthesis split their
    # registers otherwise than the routed layout, the registers are clocked again as there,
    # each routed gate taking one of the synthesis gates, and gates left without a register go.
    groups = collections.defaultdict(list)
    for gate in synth:
        if gate not in names:
            groups[(gate_pins[gate].get("ENA"), gate_pins[gate].get("CLK"))].append(gate)
    reclock = {}
    removed = []
    for key, gates in sorted(groups.items()):
        registers = set().union(*(synth[gate] for gate in gates))
        targets = sorted({gate_of[r] for r in registers if r in gate_of} - set(names.values()))
        outside = [t for t in targets if not routed[t] <= registers]
        if outside or len(targets) > len(gates):
            sys.exit("eco_gate_names: FAIL, the gates of enable %s cannot take the routed grouping" % key[0])
        spare = sorted(gates)
        for target in targets:
            owner = max(spare, key=lambda gate: (len(synth[gate] & routed[target]), gate))
            spare.remove(owner)
            names[owner] = target
            for register in routed[target]:
                if register in synth[owner]:
                    continue
                reclock[register] = owner
        # A register that the routed layout lacks joins a gate of its enable.
        for register in registers - set(gate_of):
            home = next(gate for gate in gates if register in synth[gate])
            if home in spare:
                if len(spare) == len(gates):
                    sys.exit("eco_gate_names: FAIL, the enable of %s gates no routed register" % register)
                reclock[register] = next(gate for gate in sorted(gates) if gate not in spare)
        removed += spare
    for gate in removed:
        if any(r for r in synth[gate] if r not in reclock):
            sys.exit("eco_gate_names: FAIL, gate %s would go with registers still on it" % gate)
    removed += dead
    kept = {name for cell, name, pins in instances} - set(names) - set(removed)
    clashes = sorted(set(names.values()) & kept)
    if clashes or len(set(names.values())) != len(names):
        sys.exit("eco_gate_names: FAIL, names given twice: %s" % ", ".join(clashes[:5]))
    report = ["eco_gate_names: %d gates in the synthesis, %d in the routed netlist" % (len(synth), len(routed)),
              "eco_gate_names: %d named by equal registers, %d registers clocked by another gate of their enable, "
              "%d gates removed, %d of them driving nothing" % (exact, len(reclock), len(removed), len(dead))]
    report += ["eco_gate_names: %s -> %s" % (gate, names[gate]) for gate in sorted(names) if names[gate] != gate]
    report += ["eco_gate_names: %s clocked by %s" % (register, names[gate]) for register, gate in sorted(reclock.items())]
    report += ["eco_gate_names: %s removed" % gate for gate in sorted(removed)]

    # REWRITE
    with open(synth_path) as handle:
        text = handle.read()
    statement = re.compile(r"^(\s*)(\S+)(\s+)(\\\S+|\S+)(\s*\()(.*?)\);\n", re.M | re.S)
    spans = {}
    for match in statement.finditer(text):
        spans[match.group(4).lstrip("\\")] = match
    gclk = {}
    for gate in names:
        pin = re.search(r"\.GCLK\s*\(\s*(.*?)\s*\)", spans[gate].group(6), re.S)
        gclk[gate] = pin.group(1)
    pieces = []
    last = 0
    edits = {}
    for gate, name in names.items():
        if name != gate:
            match = spans[gate]
            escaped = name if SIMPLE_NAME.match(name) else "\\" + name + " "
            edits[match.start()] = (match.end(), match.group(0).replace(match.group(4), escaped.rstrip() + (" " if escaped.endswith(" ") else ""), 1))
    for register, gate in reclock.items():
        match = spans[register]
        body = re.sub(r"\.CLK\s*\(\s*.*?\s*\)", lambda m: ".CLK(%s )" % gclk[gate], match.group(0), count=1, flags=re.S)
        edits[match.start()] = (match.end(), body)
    for gate in removed:
        match = spans[gate]
        edits[match.start()] = (match.end(), "")
    for start in sorted(edits):
        end, body = edits[start]
        pieces.append(text[last:start])
        pieces.append(body)
        last = end
    pieces.append(text[last:])
    with open(synth_path, "w") as handle:
        handle.write("".join(pieces))
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:2]))


if __name__ == "__main__":
    main()
