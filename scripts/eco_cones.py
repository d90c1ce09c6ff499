#!/usr/bin/env python3
# =============================================================================
# eco_cones.py : functional patch of a routed netlist
# =============================================================================
"""Writes the edits that turn a routed netlist into a patched synthesis.

Every net of both netlists gets a signature: the truth table of its driving
cell over the signatures of that cell's inputs, with registers, macro
outputs, ports and constants as leaves. Buffers and inverter pairs are
looked through, and the inputs of a cell that its function lets swap are
taken in sorted order, so sizing, buffering, cloning and pin swaps of the
layout leave a net's signature as it was.

An endpoint (register data input, macro input, output port) is changed when
the equivalence check lists it. Its new cone is copied from the patched
netlist down to nets whose signature the routed netlist already has, and
gates of the old cone that are left without a load are swept. Registers
that only the patched netlist has become scan flops beside a register of
the same clock, and follow it in its scan chain.
"""

import argparse
import fnmatch
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

# =============================================================================
# Liberty
# =============================================================================


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, start, kind):
    """Yields (name, body) of each 'kind (name) { ... }' group at one level."""
    pattern = re.compile(r'\b' + kind + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    position = start
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]
        position = index


def own_attributes(body):
    """Attributes of a group body outside its nested groups."""
    flat = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            flat.append(char)
    text = "".join(flat)
    attributes = {}
    for match in re.finditer(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text):
        attributes[match.group(1)] = match.group(2).strip()
    return attributes


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.widths = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        widths = {}
        for name, body in groups(text, 0, "type"):
            attributes = own_attributes(body)
            if "bit_width" in attributes:
                widths[name] = int(attributes["bit_width"])
        for name, body in groups(text, 0, "cell"):
            if name in cells:
                continue
            cell = Cell(name)
            cell.sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
            for kind in ("pin", "bus"):
                for pin, pin_body in groups(body, 0, kind):
                    attributes = own_attributes(pin_body)
                    direction = attributes.get("direction", "")
                    if kind == "bus":
                        bus_type = attributes.get("bus_type", "")
                        cell.widths[pin] = widths.get(bus_type, 1)
                    if direction == "input":
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs[pin] = attributes.get("function")
            cells[name] = cell
    return cells


# =============================================================================
# Boolean functions
# =============================================================================


def parse_function(text):
    """Liberty function to a nested tuple: ('var', x), ('not', a), ('and'|'or'|'xor', a, b), ('const', v)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!()*+^&|']|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression_or()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def expression_xor():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def expression_and():
        node = expression_xor()
        while peek() is not None and peek() not in (")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, expression_xor())
        return node

    def expression_or():
        node = expression_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, expression_and())
        return node

    return expression_or()


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(function, inputs):
    tree = parse_function(function)
    table = 0
    for row in range(1 << len(inputs)):
        values = {pin: (row >> bit) & 1 for bit, pin in enumerate(inputs)}
        table |= evaluate(tree, values) << row
    return table


def swap_table(table, count, first, second):
    swapped = 0
    for row in range(1 << count):
        bit_first = (row >> first) & 1
        bit_second = (row >> second) & 1
        other = row & ~((1 << first) | (1 << second)) | (bit_first << second) | (bit_second << first)
        swapped |= ((table >> other) & 1) << row
    return swapped


class Gate:
    """Function of one output of a combinational cell."""

    def apply(self, values):
        """The output over the patterns, from the inputs' values."""
        result = 0
        for row in self.rows:
            term = MASK
            for index, value in enumerate(values):
                term &= value if (row >> index) & 1 else MASK ^ value
            result |= term
        return MASK ^ result if self.complement else result

    def __init__(self, cell, output):
        self.inputs = sorted(pin for pin in cell.inputs if re.search(r'\b' + re.escape(pin) + r'\b',
                                                                      cell.outputs[output]))
        self.table = truth_table(cell.outputs[output], self.inputs)
        count = len(self.inputs)
        self.classes = []
        for index in range(count):
            for group in self.classes:
                if swap_table(self.table, count, group[0], index) == self.table:
                    group.append(index)
                    break
            else:
                self.classes.append([index])
        self.buffer = count == 1 and self.table == 0b10
        rows = [row for row in range(1 << count) if (self.table >> row) & 1]
        self.complement = len(rows) > (1 << count) // 2
        if self.complement:
            rows = [row for row in range(1 << count) if not (self.table >> row) & 1]
        self.rows = rows
        odd = 0
        for row in range(1 << count):
            odd |= (bin(row).count("1") & 1) << row
        full = (1 << (1 << count)) - 1
        self.parity = None
        if count and self.table == odd:
            self.parity = 0
        elif count and self.table == full ^ odd:
            self.parity = 1


# Random patterns: a third with inputs high at one half, a third at seven
# eighths and a third at one eighth, so that wide AND and OR terms and
# comparisons of many bits are met both ways.
PATTERNS = 1365
MASK = (1 << (3 * PATTERNS)) - 1


def leaf_vector(leaf):
    if leaf[0] == "const":
        return MASK if leaf[1] else 0
    draw = random.Random(repr(leaf))
    half = draw.getrandbits(PATTERNS)
    words = [draw.getrandbits(PATTERNS) for _ in range(6)]
    high = words[0] | words[1] | words[2]
    low = words[3] & words[4] & words[5]
    return half | (high << PATTERNS) | (low << (2 * PATTERNS))


# Terms and polarity of every signature that is a parity, inverters included
PARITY = {}


def parity_signature(values, polarity, table):
    """XOR and XNOR trees, inverters and full-adder sums flatten to one parity."""
    terms = set()
    for value in values:
        if value in PARITY:
            inner, inner_polarity = PARITY[value]
            polarity ^= inner_polarity
            terms ^= inner
        else:
            terms ^= {value}
    if not terms:
        return table.setdefault(("const", polarity), len(table))
    if len(terms) == 1 and polarity == 0:
        return next(iter(terms))
    key = ("parity", tuple(sorted(terms)), polarity)
    if key not in table:
        table[key] = len(table)
        PARITY[table[key]] = (frozenset(terms), polarity)
    return table[key]


# =============================================================================
# Verilog netlists
# =============================================================================


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[(){}\[\],.;:=]")


def strip_name(token):
    """The database's name: an escaped identifier keeps its brackets escaped."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.buses = {}
        self.alias = {}

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def expand_bits(tokens, index, buses):
    """Reads one connection expression; returns (bits MSB first, next index)."""
    bits = []
    token = tokens[index]
    if token == "{":
        index += 1
        while tokens[index] != "}":
            if tokens[index] == ",":
                index += 1
                continue
            more, index = expand_bits(tokens, index, buses)
            bits.extend(more)
        return bits, index + 1
    if re.match(r"\d+'", token):
        width, value = token.split("'")
        base = 2 if value[0] == "b" else 16
        number = int(value[1:], base)
        for bit in reversed(range(int(width))):
            bits.append("1'b%d" % ((number >> bit) & 1))
        return bits, index + 1
    name = strip_name(token)
    index += 1
    if index < len(tokens) and tokens[index] == "[" and not token.startswith("\\"):
        high = int(tokens[index + 1])
        if tokens[index + 2] == ":":
            low = int(tokens[index + 3])
            step = -1 if high >= low else 1
            for bit in range(high, low + step, step):
                bits.append("%s[%d]" % (name, bit))
            return bits, index + 5
        return ["%s[%d]" % (name, high)], index + 3
    if name in buses:
        high, low = buses[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], index
    return [name], index


def read_verilog(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    index = tokens.index("module")
    while tokens[index] != ";":
        index += 1
    index += 1
    while index < len(tokens):
        token = tokens[index]
        if token == "endmodule":
            break
        if token in ("input", "output", "wire", "inout"):
            kind = token
            index += 1
            high = low = None
            if tokens[index] == "[":
                high, low = int(tokens[index + 1]), int(tokens[index + 3])
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = strip_name(tokens[index])
                    if high is not None:
                        netlist.buses[name] = (high, low)
                        step = -1 if high >= low else 1
                        bits = ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
                    else:
                        bits = [name]
                    if kind == "input":
                        netlist.inputs.extend(bits)
                    elif kind == "output":
                        netlist.outputs.extend(bits)
                index += 1
            index += 1
            continue
        if token == "assign":
            left, index = expand_bits(tokens, index + 1, netlist.buses)
            index += 1
            right, index = expand_bits(tokens, index, netlist.buses)
            for target, source in zip(left, right):
                netlist.alias[target] = source
            index += 1
            continue
        cell = token
        name = strip_name(tokens[index + 1])
        index += 2
        connections = {}
        assert tokens[index] == "(", (cell, name, tokens[index])
        index += 1
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            assert tokens[index] == ".", (cell, name, tokens[index])
            pin = tokens[index + 1]
            index += 3
            if tokens[index] == ")":
                connections[pin] = []
            else:
                bits, index = expand_bits(tokens, index, netlist.buses)
                connections[pin] = bits
            index += 1
        index += 2
        netlist.instances[name] = (cell, connections)
    return netlist


# =============================================================================
# Signatures
# =============================================================================


class Design:
    """A netlist with its drivers, loads and net signatures."""

    def __init__(self, netlist, cells, gates):
        self.netlist = netlist
        self.cells = cells
        self.gates = gates
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell_name, connections) in list(netlist.instances.items()):
            cell = cells.get(cell_name)
            if cell is None and not any(connections.values()):
                del netlist.instances[name]
                continue
            if cell is None:
                raise SystemExit("eco cones: no Liberty cell %s (instance %s)" % (cell_name, name))
            for pin, bits in connections.items():
                for position, bit in enumerate(bits):
                    net = netlist.canonical(bit)
                    pin_bit = self.pin_bit(cell, pin, len(bits), position)
                    if pin in cell.outputs:
                        self.driver[net] = (name, pin_bit)
                    elif pin in cell.inputs:
                        self.loads[net].append((name, pin_bit))
        for port in netlist.outputs:
            self.loads[netlist.canonical(port)].append(("", port))
        self.signature = {}
        self.vector = {}

    @staticmethod
    def pin_bit(cell, pin, count, position):
        if pin in cell.widths or count > 1:
            return "%s[%d]" % (pin, count - 1 - position)
        return pin

    def output_of(self, instance):
        """The output pin of a single-output gate."""
        cell = self.cells[self.netlist.instances[instance][0]]
        return next(iter(cell.outputs))

    def pin_net(self, instance, pin_bit):
        cell_name, connections = self.netlist.instances[instance]
        match = re.match(r"(.*)\[(\d+)\]$", pin_bit)
        if pin_bit in connections:
            bits = connections[pin_bit]
            return self.netlist.canonical(bits[0]) if bits else None
        pin, bit = match.group(1), int(match.group(2))
        bits = connections.get(pin, [])
        if not bits:
            return None
        return self.netlist.canonical(bits[len(bits) - 1 - bit])

    def leaf(self, net):
        if net.startswith("1'b"):
            return ("const", int(net[3]))
        if net in self.netlist.inputs:
            return ("port", net)
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        instance, pin = driver
        cell = self.cells[self.netlist.instances[instance][0]]
        if cell.sequential or cell.outputs[pin.split("[")[0]] is None or (instance, pin) not in self.gate_of:
            return ("instance", instance, pin)
        return None

    def compute(self, table):
        """Interns every net's signature into table (shared by both designs)."""
        self.gate_of = {}
        for net, (instance, pin) in self.driver.items():
            cell = self.cells[self.netlist.instances[instance][0]]
            if cell.sequential or pin not in cell.outputs or cell.outputs[pin] is None:
                continue
            key = (cell.name, pin)
            if key not in self.gates:
                self.gates[key] = Gate(cell, pin)
            self.gate_of[(instance, pin)] = self.gates[key]
        for net in list(self.driver) + list(self.netlist.inputs):
            self.sign(net, table)
        for net in list(self.driver) + list(self.netlist.inputs):
            self.simulate(net)

    def simulate(self, net):
        """Values of a net over the random patterns, as one integer."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.vector:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.vector[current] = leaf_vector(leaf)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            gate = self.gate_of[(instance, pin)]
            inputs = [self.pin_net(instance, name) or "1'b0" for name in gate.inputs]
            waiting = [item for item in inputs if item not in self.vector]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            self.vector[current] = gate.apply([self.vector[item] for item in inputs])

    def sign(self, net, table):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.signature[current] = table.setdefault(leaf, len(table))
                stack.pop()
                continue
            instance, pin = self.driver[current]
            gate = self.gate_of[(instance, pin)]
            inputs = [self.pin_net(instance, name) or "1'b0" for name in gate.inputs]
            waiting = [item for item in inputs if item not in self.signature]
            if waiting:
                if len(stack) > 200000:
                    raise SystemExit("eco cones: loop through %s" % current)
                stack.extend(waiting)
                continue
            stack.pop()
            values = [self.signature[item] for item in inputs]
            if not values:
                self.signature[current] = table.setdefault(("const", gate.table & 1), len(table))
                continue
            if gate.buffer:
                self.signature[current] = values[0]
                continue
            if gate.parity is not None:
                self.signature[current] = parity_signature(values, gate.parity, table)
                continue
            ordered = list(values)
            for group in gate.classes:
                for slot, value in zip(group, sorted(values[index] for index in group)):
                    ordered[slot] = value
            key = ("gate", gate.table, len(values), tuple(ordered))
            self.signature[current] = table.setdefault(key, len(table))


# =============================================================================
# Proof of matches
# =============================================================================


def table_term(table, names):
    """A truth table over names as a nested if-then-else."""
    count = len(names)
    if count == 0:
        return "true" if table & 1 else "false"
    full = (1 << (1 << count)) - 1
    if table & full == 0:
        return "false"
    if table & full == full:
        return "true"
    half = 1 << (count - 1)
    low = table & ((1 << half) - 1)
    high = (table >> half) & ((1 << half) - 1)
    if low == high:
        return table_term(low, names[:-1])
    return "(ite %s %s %s)" % (names[-1], table_term(high, names[:-1]), table_term(low, names[:-1]))


def prove_equal(patched, routed, pairs, table, solver, substitutions=()):
    """For each (patched net, routed net), whether the two are equal for all leaf values.

    A substitution (patched net, routed net, pins, source) asks the same of
    the routed net's cone with the given pins fed by the source: a net of
    either netlist, maybe inverted, or the AND or OR of two."""
    lines = ["(set-logic QF_UF)"]
    names = {}
    declared = set()

    def define(design, tag, net):
        order = []
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            key = (tag, current)
            if key in names:
                continue
            if current.startswith("1'b"):
                names[key] = "true" if current.endswith("1") else "false"
                continue
            driver = design.driver.get(current)
            if driver is None or driver not in design.gate_of:
                leaf = design.leaf(current) or ("instance",) + tuple(driver or (current,))
                variable = "v%d" % table.setdefault(leaf, len(table))
                if variable not in declared:
                    lines.append("(declare-const %s Bool)" % variable)
                    declared.add(variable)
                names[key] = variable
                continue
            gate = design.gate_of[driver]
            inputs = [design.pin_net(driver[0], name) or "1'b0" for name in gate.inputs]
            if expanded:
                symbol = "%s%d" % (tag, len(names))
                body = table_term(gate.table, [names[(tag, item)] for item in inputs])
                lines.append("(define-fun %s () Bool %s)" % (symbol, body))
                names[key] = symbol
                continue
            stack.append((current, True))
            for item in inputs:
                if (tag, item) not in names:
                    stack.append((item, False))
        return names[(tag, net)]

    checks = []
    for mine, theirs in pairs:
        left = define(patched, "p", mine)
        right = define(routed, "r", theirs)
        checks.append("(push 1)\n(assert (not (= %s %s)))\n(check-sat)\n(pop 1)" % (left, right))
    def source_term(source):
        design, net, inverted = source
        name = define(patched, "p", net) if design == "p" else define(routed, "r", net)
        return "(not %s)" % name if inverted else name

    for mine, top, pins, source in substitutions:
        left = define(patched, "p", mine)
        if source[0] == "net":
            term = source_term(source[1])
        else:
            term = "(%s %s %s)" % (source[0], source_term(source[1]), source_term(source[2]))
        overrides = {(instance, name): inverted for instance, name, inverted in pins}
        inside = {}

        def reaches(net, depth=0):
            """Whether a routed net lies above one of the rewired pins."""
            if net in inside:
                return inside[net]
            driver = routed.driver.get(net)
            result = False
            if depth <= 8 and driver is not None and driver in routed.gate_of:
                for name in routed.gate_of[driver].inputs:
                    if (driver[0], name) in overrides or reaches(routed.pin_net(driver[0], name) or "1'b0", depth + 1):
                        result = True
            inside[net] = result
            return result

        def expression(net):
            """The routed cone above the rewired pins, with the new source on them."""
            if not reaches(net):
                return define(routed, "r", net)
            driver = routed.driver[net]
            gate = routed.gate_of[driver]
            names_in = []
            for name in gate.inputs:
                if (driver[0], name) in overrides:
                    names_in.append("(not %s)" % term if overrides[(driver[0], name)] else term)
                else:
                    names_in.append(expression(routed.pin_net(driver[0], name) or "1'b0"))
            return table_term(gate.table, names_in)

        right = term if top is None else expression(top)
        checks.append("(push 1)\n(assert (not (= %s %s)))\n(check-sat)\n(pop 1)" % (left, right))
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write("\n".join(lines + checks) + "\n")
        path = handle.name
    try:
        result = subprocess.run([solver, "-smt2", path], capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(path)
    answers = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    if result.returncode != 0 or len(answers) != len(checks) or any(item not in ("sat", "unsat") for item in answers):
        raise SystemExit("eco cones: the solver gave no answer for every match (exit %d): %s %s"
                         % (result.returncode, result.stdout[-300:], result.stderr[-300:]))
    return [item == "unsat" for item in answers]


# =============================================================================
# Patch
# =============================================================================


def endpoints(design):
    """(kind, name, pin) of every register data input, macro input and output port."""
    points = []
    for name, (cell_name, connections) in design.netlist.instances.items():
        cell = design.cells[cell_name]
        if cell.sequential or not cell.outputs or all(function is None for function in cell.outputs.values()):
            for pin, bits in connections.items():
                if pin not in cell.inputs or pin in ("CLK", "clk", "SE", "SI"):
                    continue
                for position in range(len(bits)):
                    points.append(("pin", name, design.pin_bit(cell, pin, len(bits), position)))
    for port in design.netlist.outputs:
        points.append(("port", "", port))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--changed", help="endpoints that the equivalence check found changed, one a line")
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="output ports that the layout adds or rewires, such as scan outputs (glob)")
    parser.add_argument("--match", choices=["structure", "function"], default="structure",
                        help="cut the cones at nets of the same structure only, or also of the same"
                             " values on the random patterns")
    parser.add_argument("--solver", default="z3", help="SMT-LIB 2 solver that proves the matches")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--rewire", action="store_true",
                        help="mend routed gates that only a changed endpoint uses, in place of copies")
    parser.add_argument("--scan-master", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True, help="edit script for the layout")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    gates = {}
    table = {}
    routed = Design(read_verilog(options.routed), cells, gates)
    patched = Design(read_verilog(options.patched), cells, gates)
    routed.compute(table)
    patched.compute(table)

    report = open(options.report, "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    # -------------------------------------------------------------------------
    # Changed endpoints
    # -------------------------------------------------------------------------

    new_registers = sorted(name for name, (cell_name, _) in patched.netlist.instances.items()
                           if cells[cell_name].sequential and name not in routed.netlist.instances)
    differing = []
    structural = 0
    for kind, instance, pin in endpoints(patched):
        if instance in new_registers:
            continue
        if kind == "port" and any(fnmatch.fnmatchcase(pin, pattern) for pattern in options.inserted_port):
            continue
        net = patched.pin_net(instance, pin) if kind == "pin" else patched.netlist.canonical(pin)
        if kind == "pin":
            if instance not in routed.netlist.instances:
                raise SystemExit("eco cones: %s of the patched netlist is not in the routed one" % instance)
            routed_net = routed.pin_net(instance, pin)
        else:
            routed_net = routed.netlist.canonical(pin)
        mine = patched.vector.get(net, 0) if net else 0
        theirs = routed.vector.get(routed_net, 0) if routed_net else 0
        if mine != theirs:
            differing.append((kind, instance, pin))
        elif net and routed_net and patched.signature.get(net) != routed.signature.get(routed_net):
            structural += 1
    say("eco cones: %d endpoints alike in function but not in structure (layout restructuring)" % structural)

    def point_name(point):
        """The equivalence report's name of an endpoint."""
        kind, instance, pin = point
        if kind == "port":
            return pin
        plain = instance.replace("\\[", "[").replace("\\]", "]")
        if cells[patched.netlist.instances[instance][0]].sequential and pin == "D":
            return plain + ":data"
        return plain + "." + pin

    if options.changed:
        listed = set(line.strip() for line in open(options.changed) if line.strip() and not line.startswith("#"))
        by_name = {}
        for kind, instance, pin in endpoints(patched):
            if instance not in new_registers:
                by_name[point_name((kind, instance, pin))] = (kind, instance, pin)
        unknown = sorted(listed - set(by_name))
        if unknown:
            raise SystemExit("eco cones: changed points not found in the patched netlist: %s" % " ".join(unknown[:8]))
        chosen = sorted(by_name[name] for name in listed)
        alike = [point for point in chosen if point not in differing]
        for point in alike:
            say("eco cones: %s changed, though alike on the patterns" % point_name(point))
        unlisted = [point for point in differing if point not in chosen]
        for point in unlisted:
            say("eco cones: %s differs on the patterns but is not a changed point" % point_name(point))
        if unlisted:
            raise SystemExit("eco cones: %d endpoints differ on the patterns but were proved unchanged" % len(unlisted))
    else:
        chosen = differing
    say("eco cones: %d endpoints differ in function, %d are changed, %d new registers"
        % (len(differing), len(chosen), len(new_registers)))

    # -------------------------------------------------------------------------
    # Nets that the routed netlist already drives, driver-side net first
    # -------------------------------------------------------------------------

    available = {}
    preferred = {}
    for net, value in routed.vector.items():
        if net.startswith("1'b"):
            continue
        driver = routed.driver.get(net)
        rank = 0 if driver is not None and driver in routed.gate_of and not routed.gate_of[driver].buffer else 1
        current = available.get(value)
        if current is None or rank < preferred[value][0]:
            available[value] = net
            preferred[value] = (rank, net)
    structure = {}
    for net, value in routed.signature.items():
        structure.setdefault(value, net)

    patched_clock_loads = defaultdict(list)
    for name, (cell_name, connections) in patched.netlist.instances.items():
        if cells[cell_name].sequential and "CLK" in connections:
            patched_clock_loads[patched.netlist.canonical(connections["CLK"][0])].append(name)

    def cone_leaves(design, net):
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = design.driver.get(current)
            if driver is None or driver not in design.gate_of:
                leaves.add(current)
                continue
            stack.extend(design.pin_net(driver[0], name) or "1'b0" for name in design.gate_of[driver].inputs)
        return leaves

    def build(rejected):
        """The patch with every match on the patterns taken but those rejected."""
        created = {}
        used = set()
        edits = []
        new_cells = []
        new_nets = []
        counter = [0]
        notes = []

        def fresh(kind):
            counter[0] += 1
            return "%s%s_%d" % (options.prefix, kind, counter[0])

        mended_nets = set()
        matched_nets = set()
        substitutions = set()

        def match(net):
            value = patched.signature.get(net)
            if value in created:
                return created[value]
            same = structure.get(value)
            if same is not None and same not in mended_nets:
                matched_nets.add(same)
                return same
            if options.match == "structure":
                return None
            candidate = available.get(patched.vector.get(net))
            if candidate is None or (net, candidate) in rejected or candidate in mended_nets:
                return None
            used.add((net, candidate))
            matched_nets.add(candidate)
            return candidate

        # New registers, scan flops beside a register of the same clock
        for name in new_registers:
            cell_name, connections = patched.netlist.instances[name]
            clock = patched.netlist.canonical(connections["CLK"][0])
            prefix = name.rsplit(".", 1)[0]
            base = re.sub(r"\\?\[\d+\\?\].*$|\$.*$", "", name)
            fan_in = set()
            for leaf in cone_leaves(patched, patched.netlist.canonical(connections["D"][0])):
                driver = patched.driver.get(leaf)
                if driver is not None:
                    fan_in.add(driver[0])
            siblings = [other for other in patched_clock_loads[clock]
                        if other in routed.netlist.instances and other not in new_registers
                        and "sync" not in other]
            if not siblings:
                raise SystemExit("eco cones: no routed register shares the clock of %s" % name)
            siblings.sort(key=lambda other: (not other.startswith(base), not other.startswith(prefix + "."),
                                             other not in fan_in, other))
            sibling = siblings[0]
            master = options.scan_master
            size = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell_name)
            if size:
                master = "SDFHx%s_ASAP7_75t_%s" % (size.group(1), size.group(2))
            output = fresh("net")
            new_nets.append(output)
            edits.append(("register", name, master, sibling, output))
            new_cells.append(name)
            qn = patched.netlist.canonical(connections["QN"][0])
            created[patched.signature[qn]] = output
            notes.append("eco cones: new register %s (%s) beside %s" % (name, master, sibling))

        # Cones
        def realize(net):
            if net.startswith("1'b"):
                return net
            found = match(net)
            if found is not None:
                return found
            driver = patched.driver.get(net)
            if driver is None or driver not in patched.gate_of:
                raise SystemExit("eco cones: %s of the patched netlist has no routed match and no gate" % net)
            instance, pin = driver
            cell_name, _ = patched.netlist.instances[instance]
            gate = patched.gate_of[driver]
            inputs = {name: realize(patched.pin_net(instance, name) or "1'b0") for name in gate.inputs}
            cell_instance = fresh("cell")
            output = fresh("net")
            new_cells.append(cell_instance)
            new_nets.append(output)
            edits.append(("gate", cell_instance, cell_name, pin, output, inputs))
            created[patched.signature[net]] = output
            return output

        reconnected = []
        claimed = set()

        def agrees(mine, theirs):
            """Whether a routed net carries the patched net's function, proved or to be proved."""
            if theirs in mended_nets:
                return False
            if patched.signature.get(mine) == routed.signature.get(theirs):
                return True
            if options.match == "structure" or patched.vector.get(mine) != routed.vector.get(theirs):
                return False
            if (mine, theirs) in rejected:
                return False
            used.add((mine, theirs))
            return True

        def sole_load(net):
            """The one load of a routed net, through buffers whose outputs have one load too."""
            loads = routed.loads.get(net, [])
            return loads[0] if len(loads) == 1 and net not in routed.netlist.outputs else None

        def rectify(mine, theirs, depth):
            """Mends the routed cone of theirs, which only the endpoint uses, to mine's function.

            Where a routed gate has the patched gate's function, it stays and
            only the inputs that differ are mended or rewired; elsewhere the
            patched cone is copied."""
            found = match(mine)
            if found is not None:
                return found
            driver = routed.driver.get(theirs)
            while driver is not None and driver in routed.gate_of and routed.gate_of[driver].buffer:
                inner = routed.pin_net(driver[0], routed.gate_of[driver].inputs[0])
                if inner is None or sole_load(inner) is None:
                    break
                theirs, driver = inner, routed.driver.get(inner)
            source = patched.driver.get(mine)
            if (depth > 8 or driver is None or source is None or driver not in routed.gate_of
                    or source not in patched.gate_of or driver[0] in claimed or theirs in matched_nets):
                return realize(mine)
            gate_mine = patched.gate_of[source]
            gate_theirs = routed.gate_of[driver]
            cell_mine = re.sub(r"x[p\d]+\w*$", "", patched.netlist.instances[source[0]][0])
            cell_theirs = re.sub(r"x[p\d]+\w*$", "", routed.netlist.instances[driver[0]][0])
            if (cell_mine != cell_theirs or gate_mine.table != gate_theirs.table
                    or gate_mine.inputs != gate_theirs.inputs or gate_mine.parity is not None):
                return realize(mine)
            claimed.add(driver[0])
            mended_nets.add(theirs)
            inputs_mine = [patched.pin_net(source[0], name) or "1'b0" for name in gate_mine.inputs]
            inputs_theirs = [routed.pin_net(driver[0], name) or "1'b0" for name in gate_theirs.inputs]
            # Inputs that the function lets swap are paired where they match
            order = list(range(len(inputs_mine)))
            for group in gate_mine.classes:
                free = list(group)
                pairing = {}
                for slot in group:
                    for other in free:
                        if not inputs_mine[slot].startswith("1'b") and agrees(inputs_mine[slot], inputs_theirs[other]):
                            pairing[slot] = other
                            free.remove(other)
                            break
                for slot in group:
                    if slot not in pairing:
                        pairing[slot] = free.pop(0)
                for slot in group:
                    order[slot] = pairing[slot]
            for slot, index in enumerate(order):
                net_mine = inputs_mine[slot]
                net_theirs = inputs_theirs[index]
                pin = gate_theirs.inputs[index]
                if net_mine.startswith("1'b"):
                    if net_mine != net_theirs:
                        reconnected.append((driver[0], pin, net_theirs, net_mine))
                    continue
                if agrees(net_mine, net_theirs):
                    continue
                if sole_load(net_theirs) == (driver[0], pin) and routed.driver.get(net_theirs) in routed.gate_of:
                    mended = rectify(net_mine, net_theirs, depth + 1)
                else:
                    mended = realize(net_mine)
                if mended != net_theirs:
                    reconnected.append((driver[0], pin, net_theirs, mended))
            return theirs

        cost_memo = {}

        def cost(net, depth=0):
            """New gates that realize would make for a patched net, roughly."""
            if net.startswith("1'b"):
                return 0
            if net in cost_memo:
                return cost_memo[net]
            value = patched.signature.get(net)
            if value in created or value in structure or patched.vector.get(net) in available or depth > 12:
                cost_memo[net] = 0 if depth <= 12 else 50
                return cost_memo[net]
            driver = patched.driver.get(net)
            if driver is None or driver not in patched.gate_of:
                return 0
            total = 1 + sum(cost(patched.pin_net(driver[0], name) or "1'b0", depth + 1)
                            for name in patched.gate_of[driver].inputs)
            cost_memo[net] = min(total, 50)
            return cost_memo[net]

        def source_vector(source):
            design, net, inverted = source
            value = (patched if design == "p" else routed).vector.get(net, 0)
            return MASK ^ value if inverted else value

        def source_cost(source):
            design, net, inverted = source
            return (cost(net) if design == "p" else 0) + (1 if inverted else 0)

        def substitute(mine, theirs, endpoint):
            """Rewired pins in the routed cone that only the endpoint uses, if some give mine.

            The cone's pins fed by one net, or one such pin alone, get a new
            source. Their required values follow from the cone, with the
            patterns on which they do not matter left free. A net of either
            netlist, or the AND or OR of two, that meets them on the rest
            serves. Of those, the one of the fewest new gates that differs
            least from the net that it replaces is taken, so that the change
            stays where the function changed."""
            target = patched.vector[mine]
            cost_memo.clear()

            # The cone: gates whose output only the endpoint uses
            cone = {}
            stack = [(theirs, 0)] if sole_load(theirs) == endpoint else []
            while stack:
                net, depth = stack.pop()
                driver = routed.driver.get(net)
                if driver is None or driver not in routed.gate_of or driver[0] in claimed or depth > 5:
                    continue
                cone[driver[0]] = (routed.gate_of[driver], net, depth)
                for name in routed.gate_of[driver].inputs:
                    source = routed.pin_net(driver[0], name) or "1'b0"
                    if sole_load(source) == (driver[0], name) and not source.startswith("1'b"):
                        stack.append((source, depth + 1))
            outputs = {net: instance for instance, (gate, net, depth) in cone.items()}

            def evaluate(overrides, forced):
                memo = {}
                if (endpoint[0], endpoint[1]) in overrides:
                    return forced

                def value_of(net):
                    if net in memo:
                        return memo[net]
                    instance = outputs.get(net)
                    if instance is None:
                        result = routed.vector.get(net, MASK if net == "1'b1" else 0)
                    else:
                        gate = cone[instance][0]
                        inputs = []
                        for name in gate.inputs:
                            if (instance, name) in overrides:
                                inputs.append(MASK ^ forced if overrides[(instance, name)] else forced)
                            else:
                                inputs.append(value_of(routed.pin_net(instance, name) or "1'b0"))
                        result = gate.apply(inputs)
                    memo[net] = result
                    return result
                return value_of(theirs)

            # Pin sets: every pin whose net carries one function (a buffered
            # copy counts as the same net), and each pin alone
            boundary = defaultdict(list)
            first_net = {}
            for instance, (gate, net, depth) in cone.items():
                for name in gate.inputs:
                    source = routed.pin_net(instance, name) or "1'b0"
                    if source not in outputs:
                        key = routed.signature.get(source, source)
                        inverted = False
                        if key in PARITY and len(PARITY[key][0]) == 1 and PARITY[key][1] == 1:
                            key, inverted = next(iter(PARITY[key][0])), True
                        if not inverted:
                            first_net.setdefault(key, source)
                        boundary[key].append((instance, name, inverted))
            # The endpoint's own pin, where its net has other loads too
            pin_sets = [] if cone else [(theirs, ((endpoint[0], endpoint[1], False),))]
            for key, pins in boundary.items():
                net = first_net.get(key) or routed.pin_net(pins[0][0], pins[0][1])
                if key not in first_net:
                    pins = [(instance, name, not inverted) for instance, name, inverted in pins]
                pin_sets.append((net, tuple(sorted(pins))))
                if len(pins) > 1:
                    pin_sets.extend((net, (pin,)) for pin in sorted(pins))

            pool = []
            seen = set()
            queue = [(mine, 0)]
            while queue and len(pool) < 80:
                net, depth = queue.pop(0)
                if net in seen or net.startswith("1'b"):
                    continue
                seen.add(net)
                pool.append(("p", net, False))
                driver = patched.driver.get(net)
                if driver is not None and driver in patched.gate_of and depth < 6:
                    queue.extend((patched.pin_net(driver[0], name) or "1'b0", depth + 1)
                                 for name in patched.gate_of[driver].inputs)

            candidates = []
            for old, pins in pin_sets:
                overrides = {(instance, name): inverted for instance, name, inverted in pins}
                low = evaluate(overrides, 0)
                high = evaluate(overrides, MASK)
                care = low ^ high
                if (low ^ target) & (MASK ^ care):
                    continue
                required = care & (MASK ^ (high ^ target))
                local = [old]
                driver = routed.driver.get(old)
                if driver is not None and driver in routed.gate_of:
                    local.extend(routed.pin_net(driver[0], name) or "1'b0" for name in routed.gate_of[driver].inputs)
                sources = [("r", net, False) for net in dict.fromkeys(local) if not net.startswith("1'b")
                           and net not in mended_nets] + pool
                sources = sources + [(design, net, True) for design, net, _ in sources]
                vectors = [source_vector(source) for source in sources]
                old_vector = routed.vector.get(old, 0)
                depth = min(cone[instance][2] if instance in cone else 0 for instance, _, _ in pins)
                found = []
                for index, source in enumerate(sources):
                    if (vectors[index] ^ required) & care == 0:
                        term = ("net", source)
                        if (mine, None if not cone else theirs, pins, term) not in rejected:
                            distance = bin(vectors[index] ^ old_vector).count("1")
                            found.append((source_cost(source), distance, depth, pins, term))
                if not found or min(item[0] for item in found) > 2:
                    cheap = [index for index, source in enumerate(sources) if source_cost(source) <= 2]
                    for first in cheap:
                        for second in cheap:
                            if second <= first:
                                continue
                            for kind, value in (("and", vectors[first] & vectors[second]),
                                                ("or", vectors[first] | vectors[second])):
                                if (value ^ required) & care:
                                    continue
                                term = (kind, sources[first], sources[second])
                                if (mine, None if not cone else theirs, pins, term) in rejected:
                                    continue
                                distance = bin(value ^ old_vector).count("1")
                                found.append((1 + source_cost(sources[first]) + source_cost(sources[second]),
                                              distance, depth, pins, term))
                candidates.extend(found)
            if not candidates:
                return None
            candidates.sort(key=lambda item: item[:3])
            _, _, _, pins, term = candidates[0]
            substitutions.add((mine, None if not cone else theirs, pins, term))
            for instance in cone:
                claimed.add(instance)
                mended_nets.add(cone[instance][1])
            net = build_term(term)
            complement = None
            for instance, name, inverted in pins:
                old = routed.pin_net(instance, name) or "1'b0"
                if inverted and complement is None:
                    complement = new_gate(options.inverter, {"A": net})
                reconnected.append((instance, name, old, complement if inverted else net))
            return theirs

        def build_source(source):
            design, net, inverted = source
            value = realize(net) if design == "p" else net
            if not inverted:
                return value
            return new_gate(options.inverter, {"A": value})

        def new_gate(cell_name, inputs):
            cell_instance = fresh("cell")
            output = fresh("net")
            new_cells.append(cell_instance)
            new_nets.append(output)
            edits.append(("gate", cell_instance, cell_name, "Y", output, inputs))
            return output

        def build_term(term):
            if term[0] == "net":
                return build_source(term[1])
            cell_name = options.and_cell if term[0] == "and" else options.or_cell
            return new_gate(cell_name, {"A": build_source(term[1]), "B": build_source(term[2])})

        for kind, instance, pin in chosen:
            if kind != "pin":
                raise SystemExit("eco cones: output port %s changed, which the patch does not handle" % pin)
            net = patched.pin_net(instance, pin)
            old = routed.pin_net(instance, pin)
            mended = None
            if options.rewire and sole_load(old) == (instance, pin):
                mended = substitute(net, old, (instance, pin))
                if mended is None:
                    mended = rectify(net, old, 0)
            elif options.rewire:
                mended = substitute(net, old, (instance, pin))
                if mended is None:
                    mended = realize(net)
            else:
                mended = realize(net)
            if mended != old:
                reconnected.append((instance, pin, old, mended))
        for edit in list(edits):
            if edit[0] == "register":
                name = edit[1]
                connections = patched.netlist.instances[name][1]
                reconnected.append((name, "D", None, realize(patched.netlist.canonical(connections["D"][0]))))
        return edits, new_cells, new_nets, reconnected, used | substitutions, notes

    # Matches on the patterns alone are proved by a solver before they are
    # taken, and the patch is built again without those that fail
    rejected = set()
    proved = set()
    for attempt in range(30):
        edits, new_cells, new_nets, reconnected, used, notes = build(rejected)
        pending = sorted(used - proved, key=repr)
        if not pending:
            break
        pairs = [item for item in pending if len(item) == 2]
        substituted = [item for item in pending if len(item) == 4]
        pending = pairs + substituted
        verdicts = prove_equal(patched, routed, pairs, table, options.solver, substituted)
        for pair, equal in zip(pending, verdicts):
            (proved if equal else rejected).add(pair)
        say("eco cones: round %d, %d matches on the patterns, %d proved, %d refuted"
            % (attempt + 1, len(pending), sum(verdicts), len(verdicts) - sum(verdicts)))
    else:
        raise SystemExit("eco cones: the matches did not settle in thirty rounds")
    for line in notes:
        say(line)

    # -------------------------------------------------------------------------
    # Dead gates
    # -------------------------------------------------------------------------

    load_count = defaultdict(int)
    for net, loads in routed.loads.items():
        load_count[net] = len(loads)
    for instance, pin, old, new in reconnected:
        if old:
            load_count[old] -= 1
        load_count[new] += 1
    for edit in edits:
        if edit[0] == "gate":
            for net in edit[5].values():
                load_count[net] += 1

    swept = []
    swept_nets = []
    queue = [old for _, _, old, _ in reconnected if old]
    while queue:
        net = queue.pop()
        if load_count[net] > 0 or net in routed.netlist.outputs or net.startswith("1'b"):
            continue
        driver = routed.driver.get(net)
        if driver is None or driver not in routed.gate_of:
            continue
        instance = driver[0]
        if instance in swept:
            continue
        cell_name, connections = routed.netlist.instances[instance]
        outputs = [routed.pin_net(instance, pin) for pin in cells[cell_name].outputs if pin in connections]
        if any(load_count[other] > 0 for other in outputs if other):
            continue
        swept.append(instance)
        swept_nets.extend(other for other in outputs if other)
        for pin in cells[cell_name].inputs:
            source = routed.pin_net(instance, pin)
            if source:
                load_count[source] -= 1
                queue.append(source)

    say("eco cones: %d cells added (%d registers), %d endpoints reconnected, %d cells swept"
        % (len(new_cells), len(new_registers), len(reconnected), len(swept)))

    # -------------------------------------------------------------------------
    # Edit script
    # -------------------------------------------------------------------------

    def quoted(name):
        return "{" + name + "}"

    tcl = open(options.tcl, "w")
    tcl.write("# Generated by scripts/eco_cones.py from the routed and the patched netlist\n")
    tcl.write("set eco_db [ord::get_db]\nset eco_block [ord::get_db_block]\n")
    tcl.write("proc eco_net {name} {\n    set net [$::eco_block findNet $name]\n"
              "    if {$net eq \"NULL\"} { error \"eco: no net $name\" }\n    return $net\n}\n")
    tcl.write("proc eco_iterm {inst pin} {\n    set object [$::eco_block findInst $inst]\n"
              "    if {$object eq \"NULL\"} { error \"eco: no instance $inst\" }\n"
              "    set iterm [$object findITerm $pin]\n"
              "    if {$iterm eq \"NULL\"} { error \"eco: no pin $inst/$pin\" }\n    return $iterm\n}\n")
    tcl.write("proc eco_master {name} {\n    set master [$::eco_db findMaster $name]\n"
              "    if {$master eq \"NULL\"} { error \"eco: no master $name\" }\n    return $master\n}\n")
    tcl.write("set eco_tie_high {}\nset eco_tie_low {}\n")
    for net in new_nets:
        tcl.write("odb::dbNet_create $eco_block %s\n" % quoted(net))

    def connect(instance, pin, net):
        if net == "1'b1":
            tcl.write("lappend eco_tie_high [list %s %s]\n" % (quoted(instance), quoted(pin)))
        elif net == "1'b0":
            tcl.write("lappend eco_tie_low [list %s %s]\n" % (quoted(instance), quoted(pin)))
        else:
            tcl.write("[eco_iterm %s %s] connect [eco_net %s]\n" % (quoted(instance), quoted(pin), quoted(net)))

    for edit in edits:
        if edit[0] == "register":
            _, name, master, sibling, output = edit
            tcl.write("odb::dbInst_create $eco_block [eco_master %s] %s\n" % (master, quoted(name)))
            tcl.write("lappend eco_registers [list %s %s]\n" % (quoted(name), quoted(sibling)))
            connect(name, "QN", output)
        else:
            _, instance, cell_name, pin, output, inputs = edit
            tcl.write("odb::dbInst_create $eco_block [eco_master %s] %s\n" % (cell_name, quoted(instance)))
            connect(instance, pin, output)
            for name, net in inputs.items():
                connect(instance, name, net)
    for instance, pin, old, new in reconnected:
        if old:
            tcl.write("[eco_iterm %s %s] disconnect\n" % (quoted(instance), quoted(pin)))
            tcl.write("lappend eco_old_nets %s\n" % quoted(old))
        connect(instance, pin, new)
        if not new.startswith("1'b"):
            tcl.write("lappend eco_old_nets %s\n" % quoted(new))
    for instance in swept:
        tcl.write("odb::dbInst_destroy [$eco_block findInst %s]\n" % quoted(instance))
    for net in swept_nets:
        tcl.write("lappend eco_swept_nets %s\n" % quoted(net))
    tcl.write("set eco_new_cells [list %s]\n" % " ".join(quoted(name) for name in new_cells))
    tcl.write("set eco_swept_cells [list %s]\n" % " ".join(quoted(name) for name in swept))
    tcl.close()

    for instance, pin, old, new in reconnected:
        say("eco cones: %s/%s from %s to %s" % (instance, pin, old or "-", new))
    for instance in swept:
        say("eco cones: swept %s (%s)" % (instance, routed.netlist.instances[instance][0]))
    report.close()


if __name__ == "__main__":
    main()
