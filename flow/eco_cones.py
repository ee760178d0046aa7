#!/usr/bin/env python3
"""Functional patch between a routed netlist and a resynthesized one.

Usage: eco_cones.py OLD.v NEW.v LIBERTY_LIST EDITS.tcl REPORT.txt [NAMED...] [--reuse DIR | --cut DIR]

OLD.v is the netlist of the routed database, NEW.v the synthesis of the changed RTL.
Both are simulated together on random values at their registers, macros and inputs.
Every register, clock gate, macro input and output port whose value differs in NEW.v,
or that a proof of an earlier patch names, is changed. Its fan-in cone is copied from
NEW.v down to the registers, macros and inputs, and EDITS.tcl connects the copy in the
database.

With --reuse, the changed endpoints go to DIR/endpoints.txt, and nets of the cones are
paired with nets of OLD.v that hold the same values (DIR/candidates.json), for a proof.
With --cut, the endpoints come from DIR/endpoints.txt without a simulation, and the cones
stop at the new nets of the pairs in DIR/pairs.txt, whose OLD.v nets they read instead.
"""

import gzip
import json
import os
import random
import re
import sys

PATTERNS = 1 << 16
VECTOR_BIT = re.compile(r"^(.*)\[\d+\](.*)$")
BATCHES = 16
MASK = (1 << PATTERNS) - 1
SEED = 1

# Inputs of sequential cells and macros that are not compared: clocks, and the scan
# mux, which the functional mode holds at its data input.
UNCOMPARED_PINS = {"CLK", "clk", "SE", "SI"}
HELD_PORTS = {"scan_en": 0}
UNCOMPARED_PORTS = re.compile(r"scan_out")


# LIBERTY
def read_liberty(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            nxt = re.compile(r"\n\s*cell\s*\(").search(text, start)
            body = text[start:nxt.start() if nxt else len(text)]
            if re.search(r"\b(ff|latch|ff_bank|memory|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                sequential.add(name)
                continue
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                block_end = body.find("pin (", pin.end())
                block = body[pin.end():block_end if block_end > 0 else len(body)]
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", block)
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
            if pins:
                functions[name] = pins
    return functions, sequential


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = "(%s | %s)" % (left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = "(%s ^ %s)" % (left, parse_and())
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left = "(%s & %s)" % (left, parse_not())
        return left

    def parse_not():
        if peek() == "!":
            take()
            return "(M ^ %s)" % parse_not()
        atom = parse_atom()
        while peek() == "'":
            take()
            atom = "(M ^ %s)" % atom
        return atom

    def parse_atom():
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function " + text)
            return inner
        if token == "1":
            return "M"
        if token == "0":
            return "0"
        return "v[%r]" % token

    expression = parse_or()
    if position != len(tokens):
        raise ValueError("unparsed function " + text)
    return eval("lambda v, M: " + expression), set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text))


# NETLIST
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\b.*?\bendmodule\b", text, re.S).group(0)
    statements = split_statements(module)
    inputs, outputs, instances = [], [], []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output"):
            rest = statement[len(word):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = []
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for base in split_list(width.group(3)):
                    step = -1 if high >= low else 1
                    names += ["%s[%d]" % (clean(base), bit) for bit in range(high, low + step, step)]
            else:
                names = [clean(item) for item in split_list(rest)]
            (inputs if word == "input" else outputs).extend(names)
        elif word in ("wire", "module", "endmodule", "reg"):
            continue
        elif word == "assign":
            raise ValueError("assign statements are not handled: " + statement[:80])
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError("unparsed statement: " + statement[:120])
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(", match.group(3)):
                start = pin.end()
                depth, index = 1, start
                while depth:
                    ch = match.group(3)[index]
                    if ch == "(":
                        depth += 1
                    elif ch == ")":
                        depth -= 1
                    elif ch == "\\":
                        index = match.group(3).find(" ", index)
                        if index < 0:
                            raise ValueError("unterminated escape in " + statement[:120])
                    index += 1
                value = match.group(3)[start:index - 1].strip()
                if value.startswith("{"):
                    pins[pin.group(1)] = [net_name(item) for item in split_list(value[1:-1])]
                elif value:
                    pins[pin.group(1)] = net_name(value)
            # Spare cells and their ties serve no function until a metal-only change uses them.
            if clean(match.group(2)).startswith("spare_"):
                continue
            instances.append((match.group(1), clean(match.group(2)), pins))
    return inputs, outputs, instances


def net_name(text):
    text = text.strip()
    if re.fullmatch(r"1'b[01]", text):
        return text
    return clean(text)


def split_statements(module):
    statements, current, index = [], [], 0
    while index < len(module):
        ch = module[index]
        if ch == "\\":
            end = module.find(" ", index)
            current.append(module[index:end + 1])
            index = end + 1
            continue
        if ch == ";":
            statements.append("".join(current))
            current = []
        elif ch == "/" and module.startswith("//", index):
            index = module.find("\n", index)
            continue
        else:
            current.append(ch)
        index += 1
    statements.append("".join(current))
    first = statements[0]
    statements[0] = first[first.find(")") + 1:] if first.lstrip().startswith("module") else first
    return statements


def split_list(text):
    items, current, index = [], [], 0
    while index < len(text):
        ch = text[index]
        if ch == "\\":
            end = text.find(" ", index)
            end = len(text) if end < 0 else end
            current.append(text[index:end + 1])
            index = end + 1
            continue
        if ch == ",":
            items.append("".join(current).strip())
            current = []
        else:
            current.append(ch)
        index += 1
    if "".join(current).strip():
        items.append("".join(current).strip())
    return items


# SIMULATION
class Design:
    def __init__(self, path, functions, sequential):
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = {}
        self.endpoints = {}
        self.gates = {}
        self.value = {}
        self.leaves = {}
        self.clock_net = {}
        for port in self.inputs:
            self.leaves[port] = ("port", port)
            self.driver[port] = ("port", port)
        for cell, name, pins in self.instances:
            if cell in functions:
                outs = functions[cell]
                self.gates[name] = (cell, pins)
                for pin, net in pins.items():
                    if pin in outs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
            elif cell in sequential or cell.startswith("fakeram"):
                for pin, nets in pins.items():
                    bits = nets if isinstance(nets, list) else [nets]
                    for index, net in enumerate(bits):
                        key = (name, pin, len(bits) - 1 - index if isinstance(nets, list) else None)
                        if self.is_output(cell, pin):
                            self.driver[net] = key
                            self.leaves[net] = key
                        elif pin not in UNCOMPARED_PINS:
                            self.endpoints[key] = net
                        elif pin in ("CLK", "clk"):
                            self.clock_net[name] = net
            elif not pins:
                continue
            else:
                raise ValueError("cell %s of %s has no function or register in the Liberty" % (cell, name))
        # The clock gate of each register, whose enable decides the register's next state too.
        gate_of = {}
        for cell, name, pins in self.instances:
            if cell.startswith("ICG") and pins.get("GCLK") is not None:
                gate_of[pins["GCLK"]] = (name, "ENA", None)
        self.gate_enable = {}
        for cell, name, pins in self.instances:
            if cell in sequential and pins.get("CLK") in gate_of:
                self.gate_enable[name] = gate_of[pins["CLK"]]
        for port in self.outputs:
            if not UNCOMPARED_PORTS.match(port):
                self.endpoints[("port", port, None)] = port
        self.functions = functions
        self.compiled = {}

    def start(self, leaves):
        for net, key in self.leaves.items():
            if key[0] == "port" and key[1] in HELD_PORTS:
                self.value[net] = MASK if HELD_PORTS[key[1]] else 0
            else:
                self.value[net] = leaves.get(key)

    @staticmethod
    def is_output(cell, pin):
        return pin in ("Q", "QN", "GCLK", "rd_out")

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value and self.value[current] is not None:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.value[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                raise ValueError("net %s has no driver" % current)
            name, pin = source[0], source[1]
            if name == "port" or name not in self.gates:
                raise ValueError("net %s has no value from %s" % (current, source))
            cell, pins = self.gates[name]
            missing = [pins[p] for p in pins if p not in self.functions[cell] and
                       (pins[p] not in self.value or self.value[pins[p]] is None)]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.functions[cell][pin])[0]
            inputs = {p: self.value[n] for p, n in pins.items() if p not in self.functions[cell]}
            self.value[current] = self.compiled[key](inputs, MASK)
            stack.pop()
        return self.value[net]


def main():
    arguments, options = [], {}
    words = iter(sys.argv[1:])
    for word in words:
        if word in ("--reuse", "--cut"):
            options[word] = next(words)
        else:
            arguments.append(word)
    old_path, new_path, liberty_list, edits_path, report_path = arguments[0:5]
    witnesses = [read_witness(path) for path in arguments[5:] if path.endswith(".vcd")]
    named = read_named([path for path in arguments[5:] if not path.endswith(".vcd")])
    reused = {}
    if "--cut" in options:
        named = read_named([options["--cut"] + "/endpoints.txt"])
        reused = read_pairs(options["--cut"] + "/pairs.txt")
    with open(liberty_list) as handle:
        functions, sequential = read_liberty(handle.read().split())

    old = Design(old_path, functions, sequential)
    new = Design(new_path, functions, sequential)
    report = []


    # NEW REGISTERS
    # A register that only the new netlist holds is added as a cell of its master. Its next
    # state is copied like that of any changed endpoint.
    old_names = {name for cell, name, pins in old.instances}
    added = {name: (cell, pins) for cell, name, pins in new.instances
             if cell in sequential and not cell.startswith("ICG") and name not in old_names}
    added_keys = {key for key in new.endpoints if key[0] in added}

    # A routed clock gate whose gated clock reaches no register has nothing to match.
    clocked = set(old.clock_net.values())
    for cell, name, pins in old.instances:
        key = (name, "ENA", None)
        gated = pins.get("GCLK")
        if cell.startswith("ICG") and key in old.endpoints and key not in new.endpoints and gated not in clocked and not old.loads.get(gated):
            old.endpoints.pop(key)
            report.append("eco: routed clock gate %s drives no register and is left as it is" % name)
    only_new = sorted(set(new.endpoints) - set(old.endpoints) - added_keys, key=str)
    only_old = sorted(set(old.endpoints) - set(new.endpoints), key=str)
    if only_new or only_old:
        for key in only_new[:20]:
            report.append("eco: endpoint only in the new netlist: %s" % format_key(key))
        for key in only_old[:20]:
            report.append("eco: endpoint only in the routed netlist: %s" % format_key(key))
        write(report_path, report)
        sys.exit("eco: FAIL, the registers, macros or ports differ (%d new, %d gone)" % (len(only_new), len(only_old)))

    # VALUES
    # Each batch draws new values at the leaves, which both designs share by name. An endpoint
    # has changed where its value differs in any pattern.
    rng = random.Random(SEED)
    differing = set()
    signatures = Signatures() if "--reuse" in options else None
    for batch in range(0 if "--cut" in options else BATCHES):
        leaves = KeyedRandom(rng, biased=batch >= BATCHES // 2)
        if batch == 0:
            apply_witnesses(witnesses, new, leaves)
        elif batch == 1 and witnesses:
            apply_neighbours(witnesses, new, leaves, rng)
        old.start(leaves)
        new.start(leaves)
        for key, net in new.endpoints.items():
            if key in added_keys:
                continue
            if new.evaluate(net) != old.evaluate(old.endpoints[key]):
                differing.add(key)
        if signatures:
            signatures.add(old, new)
        old.value.clear()
        new.value.clear()

    # ENDPOINTS
    # A clock gate's next state is its enable, and a gated clock pin differs through it.
    for key in list(named):
        if key[1] in ("CLK", "clk"):
            source = new.driver.get(new.clock_net.get(key[0]))
            if source is None or source[1] != "GCLK":
                sys.exit("eco: FAIL, the proof names the clock of %s, which no clock gate drives" % key[0])
            named.pop(key)
            named[(source[0], "ENA", None)] = 1
            continue
        if key not in new.endpoints and key[1] == "D" and (key[0], "ENA", None) in new.endpoints:
            named[(key[0], "ENA", None)] = named.pop(key)
    unknown = sorted(set(named) - set(new.endpoints), key=str)
    if unknown:
        sys.exit("eco: FAIL, the proof names endpoints that the new netlist lacks: %s" % ", ".join(map(format_key, unknown[:5])))
    # With ECO_WIDEN set, an endpoint that the proof names brings the other bits of its register
    # vector, whose differences random values seldom find one at a time.
    if os.environ.get("ECO_WIDEN") and "--cut" not in options:
        vectors = {}
        for key in new.endpoints:
            match = VECTOR_BIT.match(key[0])
            if match:
                vectors.setdefault((match.group(1), match.group(2), key[1]), []).append(key)
        for key in list(named):
            match = VECTOR_BIT.match(key[0])
            if match:
                for other in vectors.get((match.group(1), match.group(2), key[1]), []):
                    named.setdefault(other, 1)
    forced = set(named) | {new.gate_enable[key[0]] for key in named if key[0] in new.gate_enable}
    if "--cut" in options:
        forced = set(named)
    forced |= added_keys
    changed = sorted(differing | forced, key=str)
    if "--cut" in options:
        report.append("eco: %d endpoints as the candidates' pass found them" % len(named))
    else:
        report.append("eco: %d endpoints compared on %d random values, %d differ" %
                      (len(new.endpoints), BATCHES * PATTERNS, len(differing)))
    report.append("eco: %d endpoints changed" % len(changed))
    for key in changed:
        how = "differs" if key in differing else "listed" if "--cut" in options else "named by the proof"
        report.append("eco: changed endpoint %s (%s)" % (format_key(key), how))

    if "--reuse" in options:
        report += write_candidates(options["--reuse"], old, new, changed, signatures, functions)
        write(report_path, report)
        print("\n".join(line for line in report if "changed endpoint" not in line))
        return

    # CONES
    # Each changed endpoint gets the whole fan-in cone of the new netlist, down to the registers,
    # macros and input ports, which the routed netlist holds under the same names. Cones of
    # several endpoints share their copied gates.
    old_leaf = {key: net for net, key in old.leaves.items()}

    # Every input port of the routed layout drives one buffer, whose output the patch reads.
    for key, net in list(old_leaf.items()):
        if key[0] != "port":
            continue
        loads = old.loads.get(net, [])
        if len(loads) == 1 and re.match(r"(BUF|HB)", old.gates[loads[0][0]][0]):
            buffer_cell, buffer_pins = old.gates[loads[0][0]]
            old_leaf[key] = buffer_pins[next(pin for pin in functions[buffer_cell] if pin in buffer_pins)]
    # A later ECO names its cells apart from those of an earlier one.
    prefix = os.environ.get("ECO_PREFIX", "eco")
    new_cells = {}
    cell_pins = {}
    outputs_of = {}
    mapped = {}
    order = []

    # An added register takes the clock net of the routed register that shares its clock in
    # the new netlist and whose name is nearest to its own.
    register_lines = []
    for index, (name, (cell, pins)) in enumerate(sorted(added.items())):
        peers = [other for other, net in new.clock_net.items()
                 if net == new.clock_net.get(name) and other in old.clock_net]
        if not peers:
            raise SystemExit("eco: FAIL, no routed register shares the clock of the added register %s" % name)
        peer = max(peers, key=lambda other: (len(os.path.commonprefix([name, other])), other))
        connections = {}
        for pin, net in pins.items():
            if pin in ("CLK", "clk"):
                connections[pin] = old.clock_net[peer]
            elif Design.is_output(cell, pin):
                output = "%s_register_%d_%s" % (prefix, index, pin)
                old_leaf[(name, pin, None)] = output
                connections[pin] = output
                register_lines.append("eco_net %s" % output)
        register_lines.append("eco_cell {%s} %s {%s}" % (name, cell, " ".join(
            "%s {%s}" % (pin, net) for pin, net in sorted(connections.items()))))
        report.append("eco: register %s added, clocked as %s" % (name, peer))

    def map_net(net, reuse=True):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            if reuse and current in reused:
                mapped[current] = reused[current]
                stack.pop()
                continue
            if current in new.leaves:
                key = new.leaves[current]
                if key not in old_leaf:
                    raise SystemExit("eco: FAIL, the routed netlist has no %s" % format_key(key + (None,) if len(key) == 2 else key))
                mapped[current] = old_leaf[key]
                stack.pop()
                continue
            source = new.driver.get(current)
            if current in ("1'b0", "1'b1") or source is None or source[0] not in new.gates:
                raise SystemExit("eco: FAIL, net %s of the new netlist has no gate to copy" % current)
            cell, pins = new.gates[source[0]]
            pending = [n for p, n in pins.items() if p not in functions[cell] and n not in mapped]
            if pending:
                stack.extend(pending)
                continue
            index = len(new_cells)
            new_cells[source[0]] = "%s_cell_%d" % (prefix, index)
            cell_pins[source[0]] = {}
            order.append(source[0])
            for p, n in pins.items():
                if p in functions[cell]:
                    outputs_of[(source[0], p)] = "%s_net_%d_%s" % (prefix, index, p)
                    cell_pins[source[0]][p] = outputs_of[(source[0], p)]
                    mapped[n] = outputs_of[(source[0], p)]
                else:
                    cell_pins[source[0]][p] = mapped[n]
            stack.pop()

    # Endpoints that ECO_WHOLE_CONES names take their whole cones, with no reused net, so that
    # their paths are new cells only, which the repair may size and buffer.
    whole = re.compile(os.environ["ECO_WHOLE_CONES"]) if os.environ.get("ECO_WHOLE_CONES") else None
    targets = {}
    if whole:
        for key in changed:
            if whole.match(format_key(key)):
                map_net(new.endpoints[key], reuse=False)
        report.append("eco: %d endpoints copied with whole cones" % sum(1 for key in changed if whole.match(format_key(key))))
    for key in changed:
        map_net(new.endpoints[key])
        targets[key] = mapped[new.endpoints[key]]

    lines = ["# Written by flow/eco_cones.py: the copied cones of the changed endpoints."] + register_lines
    nets = sorted(outputs_of.values())
    for net in nets:
        lines.append("eco_net %s" % net)
    for name in order:
        cell = new.gates[name][0]
        connections = " ".join("%s {%s}" % (p, n) for p, n in sorted(cell_pins[name].items()))
        lines.append("eco_cell %s %s {%s}" % (new_cells[name], cell, connections))
    for key in changed:
        target = targets[key]
        lines.append("eco_endpoint {%s} %s {%s} {%s}" % (key[0], key[1], "" if key[2] is None else key[2], target))
    write(edits_path, lines)
    read = {m for m in mapped.values() if not m.startswith((prefix + "_net_", prefix + "_register_"))}
    report.append("eco: %d cells copied, %d nets added, %d nets of the routed netlist read" % (len(order), len(nets), len(read)))
    if "--cut" in options:
        report.append("eco: %d nets of the routed netlist read in place of a copied net, of %d proved pairs" %
                      (len(set(reused.values()) & read), len(reused)))
    write(report_path, report)
    print("\n".join(line for line in report if "changed endpoint" not in line))


# REUSE
# A net of the copied cones and a net of the routed netlist whose values agree on every
# random pattern form a candidate pair. Nets that never change over the patterns are left
# out, because agreement there says nothing. The pair is used only after a proof that the two
# are equal for all values of the registers, macros and inputs, matched by name.
REUSE_CHOICES = 2


class Signatures:
    def __init__(self):
        self.old, self.new = {}, {}
        self.toggling = set()

    def add(self, old, new):
        for design, table in ((old, self.old), (new, self.new)):
            for net, value in design.value.items():
                if value is None:
                    continue
                table[net] = hash((table.get(net, 0), value))
                if value != 0 and value != MASK:
                    self.toggling.add((id(table), net))

    def varying(self, table, net):
        return (id(table), net) in self.toggling


def fan_in(design, functions, nets):
    """Gates in the fan-in of nets, in an order where each gate follows its drivers."""
    order, seen = [], set()
    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            source = design.driver.get(net)
            if net in seen or net in design.leaves or source is None or source[0] not in design.gates:
                seen.add(net)
                stack.pop()
                continue
            cell, pins = design.gates[source[0]]
            pending = [n for p, n in pins.items() if p not in functions[cell] and n not in seen]
            if pending:
                stack.extend(pending)
                continue
            for p, n in pins.items():
                if p in functions[cell]:
                    seen.add(n)
            order.append(source[0])
            stack.pop()
    return order


def write_candidates(folder, old, new, changed, signatures, functions):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "endpoints.txt"), "w") as handle:
        for key in changed:
            handle.write("%s %s %s\n" % (key[0], key[1], "-" if key[2] is None else key[2]))

    # Nets of the routed netlist that stay in use after the edits are preferred to those of the
    # cones that the edits leave without a load.
    live = []
    changed_set = set(changed)
    for cell, name, pins in old.instances:
        if name in old.gates or not pins:
            continue
        for pin, nets in pins.items():
            if old.is_output(cell, pin):
                continue
            bits = nets if isinstance(nets, list) else [nets]
            for index, net in enumerate(bits):
                key = (name, pin, len(bits) - 1 - index if isinstance(nets, list) else None)
                if key not in changed_set:
                    live.append(net)
    live += [port for port in old.outputs if ("port", port, None) not in changed_set]
    live_nets = set()
    for gate in fan_in(old, functions, live):
        cell, pins = old.gates[gate]
        live_nets.update(n for p, n in pins.items() if p in functions[cell])

    by_signature = {}
    for net, signature in signatures.old.items():
        source = old.driver.get(net)
        if source is None or source[0] == "port" or source[1] == "GCLK":
            continue
        by_signature.setdefault(signature, []).append(net)

    cone = []
    for gate in fan_in(new, functions, [new.endpoints[key] for key in changed]):
        cell, pins = new.gates[gate]
        cone += [n for p, n in sorted(pins.items()) if p in functions[cell]]
    pairs = []
    for net in cone:
        if not signatures.varying(signatures.new, net):
            continue
        matches = by_signature.get(signatures.new.get(net), [])
        matches = sorted(matches, key=lambda item: (item not in live_nets, item))[:REUSE_CHOICES]
        pairs += [(net, match) for match in matches]

    # Both sides of the proof as gate lists over shared input names.
    inputs = {}
    for design in (new, old):
        for net, key in sorted(design.leaves.items()):
            if key[0] == "port" and key[1] in HELD_PORTS:
                inputs.setdefault(key, key[1])
            else:
                inputs.setdefault(key, "leaf_%d" % len(inputs))

    def side(design, nets):
        gates = fan_in(design, functions, nets)
        leaves = {}
        for gate in gates:
            cell, pins = design.gates[gate]
            for p, n in pins.items():
                if n in design.leaves:
                    leaves[n] = inputs[design.leaves[n]]
        for net in nets:
            if net in design.leaves:
                leaves[net] = inputs[design.leaves[net]]
        records = []
        for gate in gates:
            cell, pins = design.gates[gate]
            records.append([cell, sorted(pins.items()), sorted(p for p in pins if p in functions[cell])])
        return {"gates": records, "leaves": leaves}

    candidates = {
        "inputs": sorted(set(inputs.values())),
        "golden": side(new, sorted({pair[0] for pair in pairs})),
        "candidate": side(old, sorted({pair[1] for pair in pairs})),
        "pairs": [[index, pair[0], pair[1]] for index, pair in enumerate(pairs)],
    }
    with open(os.path.join(folder, "candidates.json"), "w") as handle:
        json.dump(candidates, handle)
    return ["eco: %d nets in the copied cones, %d candidate pairs for %d of them" %
            (len(cone), len(pairs), len({pair[0] for pair in pairs}))]


# Pairs that the proof found equal: index, new net, routed net. The first pair of a new net
# is taken.
def read_pairs(path):
    reused = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3:
                raise SystemExit("eco: FAIL, unread line in %s: %s" % (path, line.strip()))
            reused.setdefault(words[1], words[2])
    return reused


# Values at the leaves. In a biased batch each leaf is mostly 1 or mostly 0, so that a compare
# of many bits with a constant, which even values hit once in 2**n, is hit often in some batch.
BIASES = (0, 0, 2, -2, 4, -4, 6, -6)


class KeyedRandom(dict):
    def __init__(self, rng, biased=False):
        super().__init__()
        self.rng = rng
        self.biased = biased

    def get(self, key, default=None):
        if key not in self:
            value = self.rng.getrandbits(PATTERNS)
            bias = self.rng.choice(BIASES) if self.biased else 0
            for step in range(abs(bias) - 1):
                if bias > 0:
                    value |= self.rng.getrandbits(PATTERNS)
                else:
                    value &= self.rng.getrandbits(PATTERNS)
            self[key] = value
        return self[key]


# ENDPOINTS NAMED BY THE PROOF
# Each file lists the endpoints that the proof of one earlier patch found different, a line
# each: instance, pin and bit (- for none).
def read_named(paths):
    named = {}
    for path in paths:
        keys = set()
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 3:
                    raise SystemExit("eco: FAIL, unread line in %s: %s" % (path, line.strip()))
                keys.add((words[0], words[1], None if words[2] == "-" else int(words[2])))
        for key in keys:
            named[key] = named.get(key, 0) + 1
    return named


# WITNESSES
# A difference that the proof of an earlier patch found comes as a trace of the new
# netlist's nets. Its register, macro and input values become the first patterns of the
# first batch, so that an endpoint that differs only in that state is found.
def read_witness(path):
    names, frames, scope = {}, [], None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope = words[2]
            elif words[0] == "$var" and scope == "golden":
                names[words[3]] = clean(words[4])
            elif words[0].startswith("#"):
                frames.append(dict(frames[-1]) if frames else {})
            elif frames and words[0][0] in "01xz" and len(words) == 1:
                code = words[0][1:]
                if code in names:
                    frames[-1][names[code]] = 1 if words[0][0] == "1" else 0
    if not frames:
        raise SystemExit("eco: FAIL, no values in the trace %s" % path)
    return frames


# A state that random values seldom reach (a wide compare, a decoder) is found again
# around each witness: the second batch holds patterns with a few of its leaves flipped.
def apply_neighbours(witnesses, design, leaves, rng):
    frames = [values for frames in witnesses for values in frames]
    block = PATTERNS // len(frames)
    for net, key in design.leaves.items():
        if key[0] == "port" and key[1] in HELD_PORTS:
            continue
        value = 0
        for index, values in enumerate(frames):
            if net not in values:
                part = rng.getrandbits(block)
            else:
                part = ((1 << block) - 1) if values[net] else 0
                flips = rng.getrandbits(block)
                for step in range(2 + index % 5):
                    flips &= rng.getrandbits(block)
                part ^= flips
            value |= part << (index * block)
        leaves[key] = value


def apply_witnesses(witnesses, design, leaves):
    bit = 0
    for frames in witnesses:
        for values in frames:
            for net, key in design.leaves.items():
                if key[0] == "port" and key[1] in HELD_PORTS:
                    continue
                value = leaves.get(key)
                if values.get(net, value >> bit & 1):
                    leaves[key] = value | (1 << bit)
                else:
                    leaves[key] = value & ~(1 << bit)
            bit += 1


def format_key(key):
    return "%s/%s%s" % (key[0], key[1], "" if key[2] is None else "[%d]" % key[2])


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
