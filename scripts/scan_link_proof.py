#!/usr/bin/env python3
# =============================================================================
# scan_link_proof.py : scan links between banks carry no data outside shift
# =============================================================================

import argparse
import os
import re
import sys

BANK = "nmc_bank"
TOP = "nmc_top"
SCAN_ENABLE = "scan_en"
SCAN_INPUT = "scan_in"

# Cell classes seen in both netlists
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
STANDARD_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
BUFFER_CELL = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER_CELL = re.compile(r"^(INVx\w+|CKINVDCx\d+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP_CELL = re.compile(r"^SDF\w+_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP_PINS = {"D", "SI", "SE", "CLK", "QN"}
MEMORY_CELL = re.compile(r"^fakeram\w*$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bB][01]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=])
  | (?P<other>.)
""", re.S | re.X)

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
KEYWORDS = {"assign", "reg", "inout", "tri", "supply0", "supply1", "parameter", "localparam",
            "defparam", "always", "initial", "generate", "function", "task", "module", "specify"}

failures = 0


def result(status, item, figure, limit):
    global failures
    if status != "PASS":
        failures += 1
    print(f"{status:<4} {item:<26} {figure:<22} {limit}")


class Unparsed(Exception):
    pass


class Netlist:
    def __init__(self, module):
        self.module = module
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.connections = {}
        self.inputs = set()
        self.outputs = set()

    def port_bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


# Reading

def plain(token):
    kind, value, _ = token
    if kind == "escaped":
        body = value[1:]
        return body if SIMPLE_NAME.match(body) else value
    return value


class Parser:
    def __init__(self, path, text, submodules):
        self.path = path
        self.text = text
        self.submodules = submodules
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                self.fail(match.start(), f"character '{match.group()}'")
            self.tokens.append((kind, match.group(), match.start()))
        self.index = 0

    def fail(self, position, what):
        line = self.text.count("\n", 0, position) + 1
        raise Unparsed(f"{os.path.basename(self.path)}:{line}: {what}")

    def peek(self):
        if self.index >= len(self.tokens):
            self.fail(len(self.text), "unexpected end of file")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            self.fail(token[2], f"'{expected}' expected, '{token[1]}' found")
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if token[0] not in ("name", "escaped"):
            self.fail(token[2], f"name expected, '{token[1]}' found")
        return plain(token)

    def number(self):
        token = self.take()
        if token[0] != "number":
            self.fail(token[2], f"number expected, '{token[1]}' found")
        return int(token[1])

    def module(self):
        self.take("module")
        netlist = Netlist(self.identifier())
        self.take("(")
        netlist.ports.append(self.identifier())
        while self.peek()[1] == ",":
            self.take(",")
            netlist.ports.append(self.identifier())
        self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                break
            if token[1] in ("input", "output", "wire"):
                self.declaration(netlist)
            elif token[0] in ("name", "escaped") and token[1] not in KEYWORDS:
                self.instance(netlist)
            else:
                self.fail(token[2], f"unhandled construct '{token[1]}'")
        if self.index != len(self.tokens):
            self.fail(self.tokens[self.index][2], "text after endmodule")

        undeclared = [port for port in netlist.ports if port not in netlist.direction]
        if undeclared:
            self.fail(0, f"port '{undeclared[0]}' has no direction")
        for port in netlist.ports:
            side = netlist.inputs if netlist.direction[port] == "input" else netlist.outputs
            side.update(netlist.port_bits(port))
        return netlist

    def declaration(self, netlist):
        kind = self.take()[1]
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.identifier()
            if kind != "wire":
                netlist.direction[name] = kind
            if bounds is not None:
                if name in netlist.ranges and netlist.ranges[name] != bounds:
                    self.fail(self.tokens[self.index - 1][2], f"'{name}' declared with two ranges")
                netlist.ranges[name] = bounds
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, netlist):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = self.expression(netlist)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(netlist)
            self.take("}")
            return bits
        if token[0] == "constant":
            self.take()
            width, digits = token[1].split("'")
            digits = digits[1:]
            if int(width) != len(digits):
                self.fail(token[2], f"constant '{token[1]}' width")
            return [f"{width}'b{digit}" for digit in digits]
        name = self.identifier()
        if self.peek()[1] != "[":
            return netlist.port_bits(name)
        self.take("[")
        high = self.number()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def instance(self, netlist):
        cell = self.identifier()
        position = self.peek()[2]
        name = self.identifier()
        if name in netlist.cells:
            self.fail(position, f"instance '{name}' twice")
        netlist.cells[name] = cell
        pins = netlist.pins[name] = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(netlist)
            self.take(")")
            for pin_bit, net in zip(self.pin_bits(cell, pin, len(bits), position), bits):
                if pin_bit in pins:
                    self.fail(position, f"pin '{pin_bit}' of '{name}' twice")
                pins[pin_bit] = net
                netlist.connections.setdefault(net, []).append((name, pin_bit))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")

    def pin_bits(self, cell, pin, width, position):
        if cell in self.submodules:
            submodule = self.submodules[cell]
            if pin not in submodule.direction:
                self.fail(position, f"'{cell}' has no port '{pin}'")
            bits = submodule.port_bits(pin)
            if width and width != len(bits):
                self.fail(position, f"'{cell}' port '{pin}' takes {len(bits)} bits, {width} given")
            return bits
        if width == 1:
            return [pin]
        if STANDARD_CELL.search(cell):
            self.fail(position, f"'{cell}' pin '{pin}' given {width} bits")
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]


def read(path, submodules):
    with open(path) as handle:
        text = handle.read()
    return Parser(path, text, submodules).module()


# Cell roles

def pin_direction(netlist, submodules, instance, pin):
    cell = netlist.cells[instance]
    if STANDARD_CELL.search(cell):
        return "output" if pin in STANDARD_OUTPUTS else "input"
    if MEMORY_CELL.match(cell):
        return "output" if pin.split("[")[0] == "rd_out" else "input"
    if cell in submodules:
        return submodules[cell].direction[pin.split("[")[0]]
    return None


def buffering(netlist, instance):
    cell = netlist.cells[instance]
    if not (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)):
        return None
    if set(netlist.pins[instance]) != {"A", "Y"}:
        return None
    return 1 if INVERTER_CELL.match(cell) else 0


def is_scan_flop(netlist, instance):
    cell = netlist.cells[instance]
    return SCAN_FLOP_CELL.match(cell) and set(netlist.pins[instance]) == SCAN_FLOP_PINS


# Backward trace of a select pin

def driver_step(netlist, submodules, net):
    """A final (cause, cells, inversions) at this net, or the buffer's inversion and input net."""
    if "'b" in net:
        return (f"tied_{net[-1]}", 0, 0), None
    drivers = []
    # A cell of unknown pin directions on the net could be a second driver, so it fails the trace
    for instance, pin in netlist.connections.get(net, []):
        direction = pin_direction(netlist, submodules, instance, pin)
        if direction is None:
            return (f"unknown_cell_{instance}", 0, 0), None
        if direction == "output":
            drivers.append((instance, pin))
    port = net in netlist.inputs
    if port and not drivers:
        return ((None, 0, 0) if net == SCAN_ENABLE else (f"from_port_{net}", 0, 0)), None
    if not drivers:
        return (f"undriven_{net}", 0, 0), None
    if port or len(drivers) > 1:
        return (f"{len(drivers) + port}_drivers_{net}", 0, 0), None
    instance, pin = drivers[0]
    inversion = buffering(netlist, instance)
    if inversion is None or pin != "Y":
        return (f"from_{instance}/{pin}", 0, 0), None
    return None, (inversion, netlist.pins[instance]["A"])


def select_source(netlist, submodules, start, memo):
    """(cause or None, cells passed, inversions) from a net back to the scan_en port."""
    path, path_inversions = [], []
    net = start
    while net not in memo:
        if net in path:
            memo[net] = ("loop", 0, 0)
            break
        outcome, step = driver_step(netlist, submodules, net)
        if outcome is not None:
            memo[net] = outcome
            break
        path.append(net)
        inversion, net = step
        path_inversions.append(inversion)

    # Fill the memo back along the path so each buffer tree is walked once
    cause, cells, inversions = memo[net]
    for net, inversion in zip(reversed(path), reversed(path_inversions)):
        if cause is None:
            cells += 1
            inversions += inversion
        memo[net] = (cause, cells, inversions)
    return memo[start]


def check_select(netlist, submodules, instance, pin, memo):
    net = netlist.pins[instance].get(pin)
    if net is None:
        return f"{instance}/{pin}:open"
    cause, _, inversions = select_source(netlist, submodules, net, memo)
    if cause is not None:
        return f"{instance}/{pin}:{cause}"
    if inversions % 2:
        return f"{instance}/{pin}:inverted_{SCAN_ENABLE}"
    return None


# Forward trace of a scan input

def scan_input_reach(netlist, submodules, start, memo):
    """Scan flops, bank scan inputs and causes reached from a scan input port."""
    flops, bank_pins, causes = [], [], []
    if start in netlist.outputs:
        causes.append(f"{start}:output_port")
    pending = [(start, None)]
    seen = set()
    while pending:
        net, driver = pending.pop()
        if net in seen:
            causes.append(f"{net}:loop")
            continue
        seen.add(net)
        if driver is not None and (net in netlist.inputs or net in netlist.outputs):
            causes.append(f"{net}:port")
        for instance, pin in netlist.connections.get(net, []):
            if (instance, pin) == driver:
                continue
            cell = netlist.cells[instance]
            if pin == "A" and buffering(netlist, instance) is not None:
                pending.append((netlist.pins[instance]["Y"], (instance, "Y")))
            elif pin == "SI" and is_scan_flop(netlist, instance):
                flops.append(instance)
            # A bank's own scan_in ports are proven in the bank netlist
            elif cell in submodules and pin.split("[")[0] == SCAN_INPUT:
                bank_pins.append(f"{instance}/{pin}")
            else:
                causes.append(f"{instance}/{pin}:{cell.split('_ASAP7')[0]}")

    for flop in flops:
        cause = check_select(netlist, submodules, flop, "SE", memo)
        if cause:
            causes.append(cause)
    return flops, bank_pins, causes


def bit_index(bit):
    index = re.search(r"\[(\d+)\]$", bit)
    return int(index.group(1)) if index else 0


def prove_scan_inputs(netlist, submodules, memo):
    level = netlist.module
    limit = "SI only, SE from scan_en" if not submodules else "SI or bank scan_in, SE from scan_en"
    if netlist.direction.get(SCAN_INPUT) != "input":
        result("FAIL", f"{SCAN_INPUT}:{level}", "port:missing", limit)
        return
    for port in sorted(netlist.port_bits(SCAN_INPUT), key=bit_index):
        item = f"{port}:{level}"
        flops, bank_pins, causes = scan_input_reach(netlist, submodules, port, memo)
        # An unloaded scan input proves nothing, so it fails like a bad one
        if not flops and not bank_pins and not causes:
            causes.append("no_loads")
        if causes:
            extra = f"(+{len(causes) - 1})" if len(causes) > 1 else ""
            result("FAIL", item, causes[0] + extra, limit)
            continue
        figure = f"{len(flops)}_SI_pins"
        if bank_pins:
            figure += f"+{len(bank_pins)}_bank"
        result("PASS", item, figure, limit)


def prove_bank_selects(top, submodules, memo):
    limit = "scan_en, even inversions"
    banks = sorted(name for name, cell in top.cells.items() if cell == BANK)
    if not banks:
        result("FAIL", f"{SCAN_ENABLE}:{top.module}", f"no_{BANK}", limit)
        return
    for bank in banks:
        item = f"{SCAN_ENABLE}:{bank}"
        net = top.pins[bank].get(SCAN_ENABLE)
        if net is None:
            result("FAIL", item, f"{bank}/{SCAN_ENABLE}:open", limit)
            continue
        cause, cells, inversions = select_source(top, submodules, net, memo)
        if cause is None and inversions % 2:
            cause = f"inverted_{SCAN_ENABLE}"
        if cause:
            result("FAIL", item, cause, limit)
        else:
            result("PASS", item, f"{cells}_cells_{inversions}_inv", limit)


def load(path, module, submodules):
    item = f"read:{module}"
    try:
        netlist = read(path, submodules)
    except OSError:
        result("FAIL", item, f"{os.path.basename(path)}:missing", "readable")
        return None
    except Unparsed as error:
        result("FAIL", item, "unparsed", str(error))
        return None
    if netlist.module != module:
        result("FAIL", item, f"module:{netlist.module}", module)
        return None
    result("PASS", item, f"{len(netlist.cells)}_cells", "structural Verilog")
    return netlist


def prove(args):
    bank = load(args.bank, BANK, {})
    if bank is not None:
        prove_scan_inputs(bank, {}, {})

    # The top's bank pins take their directions and widths from the bank netlist
    if bank is None:
        result("FAIL", f"read:{TOP}", "not_read", f"needs {BANK}")
        return
    top = load(args.top, TOP, {BANK: bank})
    if top is not None:
        memo = {}
        prove_bank_selects(top, {BANK: bank}, memo)
        prove_scan_inputs(top, {BANK: bank}, memo)


def main():
    parser = argparse.ArgumentParser(description="Prove the scan inputs of the banks idle outside shift.")
    parser.add_argument("--bank", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        prove(args)
    except Exception as error:
        result("FAIL", "run", type(error).__name__, str(error))
        raise
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
