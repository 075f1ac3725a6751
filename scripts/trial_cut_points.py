#!/usr/bin/env python3
# ------------------------------------------------------------------
# trial_cut_points.py  Cut points of the zero-weight request trial
# ------------------------------------------------------------------
"""Find the layout nets and sink pins that the zero-weight request trial
cuts, by random simulation against the equivalence reference, and propose
spare gates for it."""

import argparse
import copy
import hashlib
import os
import re
import sys
import time

# ==================================================================
# Settings
# ==================================================================

REPOSITORY     = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYOUT_NETLIST = os.path.join(REPOSITORY, "build", "eco", "eco.v")
PDK_ROOT       = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIBERTY   = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")
SRAM_LIBERTY   = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_sram_macros/lib/{}_TT_1p8V_25C.lib")

LANES            = 4
LANE_PREFIX      = "u_integrate.g_lane[{}].u_lane."
INTEGRATE_PREFIX = "u_integrate."

# Matched on the first run, confirmed on the others
PATTERNS = 2048
SEEDS    = tuple(range(1, 9))

# A biased variable is the AND of this many random words: 1 in 16
BIAS_WORDS = 4

# A layout register is named after the reference register bit it holds,
# with the synthesis kind appended: "a.b[3]$_DFFE_PN0P_" holds "a.b[3]".
REGISTER_KIND = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")

# Spare cluster kinds: cell, inputs, output
SPARE_KINDS = {
    "INV":   ("sky130_fd_sc_hd__inv_1",   ("A",),               "Y"),
    "NAND2": ("sky130_fd_sc_hd__nand2_1", ("A", "B"),           "Y"),
    "NOR2":  ("sky130_fd_sc_hd__nor2_1",  ("A", "B"),           "Y"),
    "NAND4": ("sky130_fd_sc_hd__nand4_1", ("A", "B", "C", "D"), "Y"),
    "AOI21": ("sky130_fd_sc_hd__a21oi_1", ("A1", "A2", "B1"),   "Y"),
    "OAI21": ("sky130_fd_sc_hd__o21ai_1", ("A1", "A2", "B1"),   "Y"),
    "MUX2":  ("sky130_fd_sc_hd__mux2_1",  ("A0", "A1", "S"),    "X"),
    "XOR2":  ("sky130_fd_sc_hd__xor2_1",  ("A", "B"),           "X"),
}
TIE_KIND = ("TIE", "sky130_fd_sc_hd__conb_1")
CLUSTERS_AT_MOST = 2

# Fewest patterns that change a lane's requests
CHANGED_PATTERNS_AT_LEAST = 32


class CheckError(Exception):
    pass


# ==================================================================
# Liberty
# ==================================================================

LIBERTY_TOKEN = re.compile(r'\s*(?:/\*.*?\*/\s*|\\\n\s*)*("(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+)', re.S)
LIBERTY_BRACE = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)
KEPT_GROUPS = {"cell", "pin", "bus", "ff", "latch", "statetable", "test_cell"}


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class LibertyReader:
    def __init__(self, text, source):
        self.text = text
        self.source = source
        self.position = 0

    def token(self):
        match = LIBERTY_TOKEN.match(self.text, self.position)
        if not match:
            raise CheckError(f"{self.source}: unreadable Liberty at offset {self.position}")
        self.position = match.end()
        token = match.group(1)
        return token[1:-1] if token.startswith('"') else token

    def skip_body(self):
        depth = 1
        for match in LIBERTY_BRACE.finditer(self.text, self.position):
            if match.group(0) == "{":
                depth += 1
            elif match.group(0) == "}":
                depth -= 1
                if depth == 0:
                    self.position = match.end()
                    return
        raise CheckError(f"{self.source}: unbalanced group")

    def group(self):
        kind = self.token()
        if self.token() != "(":
            raise CheckError(f"{self.source}: group {kind} without arguments")
        group = Group(kind, self.arguments())
        if self.token() != "{":
            raise CheckError(f"{self.source}: group {kind} without body")
        self.body(group)
        return group

    def arguments(self):
        values = []
        while True:
            token = self.token()
            if token == ")":
                return [value for value in values if value != ","]
            values.append(token)

    def body(self, group):
        while True:
            name = self.token()
            if name == "}":
                return
            separator = self.token()
            if separator == ":":
                value = []
                while True:
                    token = self.token()
                    if token == ";":
                        break
                    value.append(token)
                group.attributes[name] = " ".join(value)
            elif separator == "(":
                arguments = self.arguments()
                after = self.token()
                if after == "{":
                    if name in KEPT_GROUPS:
                        child = Group(name, arguments)
                        self.body(child)
                        group.groups.append(child)
                    else:
                        self.skip_body()
                elif after != ";":
                    raise CheckError(f"{self.source}: attribute {name} not ended by ';'")
            else:
                raise CheckError(f"{self.source}: unparsed statement at {name} {separator}")


def read_liberty_cells(path, names):
    with open(path) as handle:
        text = handle.read()
    wanted = set(names)
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{', text):
        if match.group(1) in wanted:
            reader = LibertyReader(text, path)
            reader.position = match.start()
            cells[match.group(1)] = reader.group()
    return cells


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'&|^*+()])")


def compile_function(expression, known_pins, where):
    """A Python expression over values[i] (input i) and mask (all ones)."""
    tokens = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = FUNCTION_TOKEN.match(expression, position)
        if not match:
            raise CheckError(f"{where}: unparsed function {expression!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(expression) and expression[position].isspace():
            position += 1
    inputs = []
    state = {"at": 0}

    def peek():
        return tokens[state["at"]] if state["at"] < len(tokens) else None

    def take():
        state["at"] += 1
        return tokens[state["at"] - 1]

    def either():
        left = both()
        while peek() in ("|", "+"):
            take()
            left = f"({left} | {both()})"
        return left

    def both():
        left = differ()
        while True:
            if peek() in ("&", "*"):
                take()
            elif peek() is None or peek() in ("|", "+", ")", "^"):
                return left
            left = f"({left} & {differ()})"

    def differ():
        left = unary()
        while peek() == "^":
            take()
            left = f"({left} ^ {unary()})"
        return left

    def unary():
        if peek() == "!":
            take()
            return f"(mask ^ {unary()})"
        value = primary()
        while peek() == "'":
            take()
            value = f"(mask ^ {value})"
        return value

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            value = either()
            if take() != ")":
                raise CheckError(f"{where}: unbalanced function {expression!r}")
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "mask"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"{where}: unparsed function {expression!r}")
        if token not in known_pins:
            raise CheckError(f"{where}: function names unknown pin {token}")
        if token not in inputs:
            inputs.append(token)
        return f"values[{inputs.index(token)}]"

    source = either()
    if state["at"] != len(tokens):
        raise CheckError(f"{where}: unparsed tail of function {expression!r}")
    return inputs, source


class CellKind:
    """What the simulation needs from one Liberty cell."""

    def __init__(self, name, group):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.register = None
        self.state_outputs = {}
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        pins = group.children("pin") + group.children("bus")
        for pin in pins:
            direction = pin.attributes.get("direction", "")
            if direction == "input":
                self.inputs.append(pin.arguments[0])
            elif direction == "output":
                self.outputs.append(pin.arguments[0])
        states = {}
        for sequential in group.children("ff") + group.children("latch"):
            states[sequential.arguments[0]] = False
            if len(sequential.arguments) > 1:
                states[sequential.arguments[1]] = True
            self.register = {
                "clock": pin_of(sequential.attributes.get("clocked_on", ""), name),
                "clear": pin_of(sequential.attributes.get("clear", ""), name),
                "preset": pin_of(sequential.attributes.get("preset", ""), name),
            }
        if self.register is not None and "D" not in self.inputs:
            raise CheckError(f"{name}: register without a D pin")
        for pin in pins:
            output = pin.arguments[0]
            function = pin.attributes.get("function")
            if pin.attributes.get("direction") != "output" or function is None or self.clock_gate:
                continue
            if function.strip() in states:
                self.state_outputs[output] = states[function.strip()]
                continue
            if self.register is not None:
                raise CheckError(f"{name}: output {output} mixes logic with state")
            inputs, source = compile_function(function, set(self.inputs), f"{name}/{output}")
            self.functions[output] = (inputs, eval(f"lambda values, mask: {source}"))


def pin_of(expression, cell):
    names = re.findall(r"[A-Za-z_]\w*", expression)
    if len(names) > 1:
        raise CheckError(f"{cell}: register control {expression!r} names more than one pin")
    if not names:
        return None
    return (names[0], expression.strip().startswith("!"))


# ==================================================================
# Verilog
# ==================================================================

VERILOG_TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_$][\w$]*|\d+|\S")
EMPTY_INSTANCE = re.compile(r"\s*[A-Za-z_]\w*\s+\S+\s*\(\s*\)\s*$")
CONSTANT_BITS = {"0": "<0>", "1": "<1>", "x": "<x>", "z": "<x>", "?": "<x>"}


class Cell:
    def __init__(self, kind, name, parameters, pins):
        self.kind = kind
        self.name = name
        self.parameters = parameters
        self.pins = pins


class Netlist:
    """One flat module; every connection is a list of bit names, LSB first."""

    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.cells = {}
        self.assign_count = 0
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        modules = 0
        self.unconnected = 0
        for statement in text.split(";"):
            if EMPTY_INSTANCE.match(statement):
                self.unconnected += 1
                continue
            tokens = [token[1:] if token.startswith("\\") else token
                      for token in VERILOG_TOKEN.findall(statement)]
            if not tokens:
                continue
            if tokens[0] == "endmodule":
                tokens = tokens[1:]
                if not tokens:
                    continue
            if tokens[0] == "module":
                modules += 1
                if modules > 1:
                    raise CheckError(f"{path}: more than one module, a flat netlist is needed")
                continue
            self.statement(tokens)

    def statement(self, tokens):
        head = tokens[0]
        if head in ("input", "output", "inout", "wire", "reg"):
            at = 1
            bounds = None
            if tokens[at] == "[":
                bounds = (int(tokens[at + 1]), int(tokens[at + 3]))
                at += 5
            for name in tokens[at:]:
                if name == ",":
                    continue
                if bounds is not None:
                    self.ranges[name] = bounds
                if head == "input":
                    self.inputs.extend(self.whole(name))
                elif head == "output":
                    self.outputs.extend(self.whole(name))
                elif head == "inout":
                    raise CheckError(f"{self.path}: inout port {name}")
            return
        if head == "assign":
            equals = tokens.index("=")
            left, end = self.expression(tokens, 1)
            right, end = self.expression(tokens, equals + 1)
            if end != len(tokens):
                raise CheckError(f"{self.path}: unparsed assignment {' '.join(tokens[:12])}")
            if len(left) != len(right):
                right = (right + ["<0>"] * len(left))[:len(left)]
            self.assign_count += 1
            name = f"<assign {self.assign_count}>"
            self.cells[name] = Cell("$assign", name, {}, {"A": right, "Y": left})
            return
        at = 1
        parameters = {}
        if tokens[at] == "#":
            at, parameters = self.connections(tokens, at + 1)
        name = tokens[at]
        at, pins = self.connections(tokens, at + 1)
        if at != len(tokens):
            raise CheckError(f"{self.path}: unparsed instance {name}")
        if name in self.cells:
            raise CheckError(f"{self.path}: instance {name} twice")
        self.cells[name] = Cell(head, name, parameters, pins)

    def connections(self, tokens, at):
        if tokens[at] != "(":
            raise CheckError(f"{self.path}: expected '(' in {' '.join(tokens[:6])}")
        at += 1
        pins = {}
        while tokens[at] != ")":
            if tokens[at] == ",":
                at += 1
                continue
            if tokens[at] != "." or tokens[at + 2] != "(":
                raise CheckError(f"{self.path}: positional connection in {' '.join(tokens[:6])}")
            pin = tokens[at + 1]
            if tokens[at + 3] == ")":
                pins[pin] = []
                at += 4
                continue
            bits, at = self.expression(tokens, at + 3)
            if tokens[at] != ")":
                raise CheckError(f"{self.path}: unparsed connection .{pin} in {' '.join(tokens[:6])}")
            pins[pin] = bits
            at += 1
        return at + 1, pins

    def whole(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]

    def expression(self, tokens, at):
        token = tokens[at]
        if token == "{":
            if re.fullmatch(r"\d+", tokens[at + 1]) and tokens[at + 2] == "{":
                count = int(tokens[at + 1])
                inner, at = self.expression(tokens, at + 2)
                if tokens[at] != "}":
                    raise CheckError(f"{self.path}: unparsed replication")
                return inner * count, at + 1
            parts = []
            at += 1
            while True:
                bits, at = self.expression(tokens, at)
                parts.append(bits)
                if tokens[at] == "}":
                    at += 1
                    break
                if tokens[at] != ",":
                    raise CheckError(f"{self.path}: unparsed concatenation near {tokens[at]}")
                at += 1
            bits = []
            for part in reversed(parts):
                bits.extend(part)
            return bits, at
        if "'" in token:
            return constant_bits(token, self.path), at + 1
        if re.fullmatch(r"\d+", token):
            return constant_bits(f"32'd{token}", self.path), at + 1
        name = token
        at += 1
        if at < len(tokens) and tokens[at] == "[":
            if tokens[at + 2] == "]":
                return [f"{name}[{int(tokens[at + 1])}]"], at + 3
            if tokens[at + 2] == ":" and tokens[at + 4] == "]":
                high, low = int(tokens[at + 1]), int(tokens[at + 3])
                step = 1 if high >= low else -1
                return [f"{name}[{index}]" for index in range(low, high + step, step)], at + 5
            raise CheckError(f"{self.path}: unparsed select of {name}")
        return self.whole(name), at


def constant_bits(token, where):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise CheckError(f"{where}: unknown bits in decimal constant {token}")
        digits, base = format(int(digits), "b"), "b"
    per_digit = {"b": 1, "o": 3, "h": 4}[base]
    bits = []
    for digit in reversed(digits):
        if digit in "xz?":
            bits.extend([CONSTANT_BITS[digit]] * per_digit)
        else:
            number = int(digit, 16)
            bits.extend(CONSTANT_BITS[str((number >> shift) & 1)] for shift in range(per_digit))
    width = int(size) if size else len(bits)
    pad = bits[-1] if bits and bits[-1] == "<x>" else "<0>"
    return (bits + [pad] * width)[:width]


def parameter(cell, name, default=None):
    bits = cell.parameters.get(name)
    if bits is None:
        if default is None:
            raise CheckError(f"cell {cell.name} ({cell.kind}) has no parameter {name}")
        return default
    value = 0
    for index, bit in enumerate(bits):
        if bit == "<1>":
            value |= 1 << index
        elif bit != "<0>":
            raise CheckError(f"cell {cell.name}: parameter {name} has unknown bits")
    return value


# ==================================================================
# Models
# ==================================================================

class Model:
    """Free variables, compare points and ordered logic of one netlist.

    Free variables are register outputs, inputs, clock gate outputs and
    macro outputs; compare points are register, clock gate and macro
    inputs and the outputs. Both carry keys shared by the two netlists.
    """

    def __init__(self, netlist, kinds, macros):
        self.netlist = netlist
        self.free = {}
        self.points = {}
        self.own_points = {}
        self.drivers = {}
        self.sinks = {}
        self.physical_sinks = {}
        self.logic = {}
        self.cell_kinds = {}
        self.point_of = {}
        for bit in netlist.inputs:
            self.add_free(bit, f"input:{bit}", False, ("<input>", bit))
        for bit in netlist.outputs:
            self.add_point(f"output:{bit}", [bit], False, ("<output>", bit))
        for cell in netlist.cells.values():
            self.add_cell(cell, kinds, macros)
        self.order = self.levelize()
        self.position = {name: index for index, name in enumerate(self.order)}

    def add_free(self, bit, key, inverted, driver):
        if bit in self.free or bit in self.drivers:
            raise CheckError(f"{self.netlist.path}: net {bit} has more than one driver")
        self.free[bit] = (key, inverted)
        self.drivers[bit] = driver

    def add_sink(self, bit, sink):
        self.sinks.setdefault(bit, []).append(sink)

    def add_point(self, key, bits, inverted, sink, own=False):
        if len(bits) != 1:
            raise CheckError(f"{self.netlist.path}: compare point {key} has {len(bits)} bits")
        table = self.own_points if own else self.points
        if key in table:
            raise CheckError(f"{self.netlist.path}: compare point {key} twice")
        table[key] = (bits[0], inverted)
        self.add_sink(bits[0], sink)
        self.point_of[sink + (bits[0],)] = key

    def add_cell(self, cell, kinds, macros):
        raise NotImplementedError

    def add_register_cell(self, cell, kind, key):
        """A Liberty register: state pins free, data and controls compared."""
        for output in kind.outputs:
            for bit in cell.pins.get(output, []):
                if output not in kind.state_outputs:
                    raise CheckError(f"{cell.name}: register output {output} without state")
                self.add_free(bit, key, kind.state_outputs[output], (cell.name, output))
        # Clocks compared as rising edges, clear and preset as active low
        roles = {"D": ("D", False)}
        for role in ("clock", "clear", "preset"):
            if kind.register[role] is not None:
                pin, negated = kind.register[role]
                roles[pin] = (role, negated if role == "clock" else not negated)
        for pin in kind.inputs:
            bits = cell.pins.get(pin, [])
            if not bits:
                raise CheckError(f"{cell.name}: register pin {pin} unconnected")
            if pin in roles:
                role, inverted = roles[pin]
                self.add_point(f"{key}/{role}", bits, inverted, (cell.name, pin))
            else:
                self.add_point(f"{key}/{pin}", bits, False, (cell.name, pin), own=True)

    def add_boxed_cell(self, cell, key, outputs, inputs):
        """A clock gate or macro: outputs free by pin and bit, inputs compared."""
        for pin in outputs:
            bits = cell.pins.get(pin, [])
            for index, bit in enumerate(bits):
                suffix = f"/{pin}" if len(bits) == 1 else f"/{pin}[{index}]"
                self.add_free(bit, key + suffix, False, (cell.name, pin))
        for pin in inputs:
            bits = cell.pins.get(pin, [])
            for index, bit in enumerate(bits):
                suffix = f"/{pin}" if len(bits) == 1 else f"/{pin}[{index}]"
                self.add_point(key + suffix, [bit], False, (cell.name, pin))
        unknown = set(cell.pins) - set(outputs) - set(inputs)
        if unknown:
            raise CheckError(f"{cell.name}: pins {sorted(unknown)} not in the Liberty of {cell.kind}")

    def add_logic(self, cell, inputs, outputs):
        self.logic[cell.name] = (inputs, outputs)
        for pin, bits in inputs.items():
            for bit in bits:
                self.add_sink(bit, (cell.name, pin))
        for pin, bits in outputs.items():
            for bit in bits:
                if bit.startswith("<"):
                    raise CheckError(f"{cell.name}: output {pin} drives a constant")
                if bit in self.drivers:
                    raise CheckError(f"{self.netlist.path}: net {bit} has more than one driver")
                self.drivers[bit] = (cell.name, pin)

    def levelize(self):
        """Logic cells in evaluation order; a loop or an undriven input fails."""
        waiting = {}
        ready = []
        readers = {}
        for name, (inputs, outputs) in self.logic.items():
            sources = set()
            for bits in inputs.values():
                for bit in bits:
                    if bit.startswith("<") or bit in self.free:
                        continue
                    driver = self.drivers.get(bit)
                    if driver is None:
                        raise CheckError(f"{self.netlist.path}: net {bit} read by {name} has no driver")
                    if driver[0] != name:
                        sources.add(driver[0])
                    else:
                        raise CheckError(f"{self.netlist.path}: cell {name} reads its own output")
            waiting[name] = len(sources)
            for source in sources:
                readers.setdefault(source, []).append(name)
            if not sources:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for reader in readers.get(name, ()):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(self.logic):
            stuck = sorted(name for name, count in waiting.items() if count > 0)[:5]
            raise CheckError(f"{self.netlist.path}: combinational loop through {stuck}")
        for (key, bits) in list(self.points.items()) + list(self.own_points.items()):
            bit = bits[0]
            if not bit.startswith("<") and bit not in self.free and bit not in self.drivers:
                raise CheckError(f"{self.netlist.path}: compare point {key} on undriven net {bit}")
        return order

    def free_keys(self):
        return {key for key, _ in self.free.values()}

    def sink_points(self, nets):
        """Compare points in the structural fanout of each sink of the nets."""
        cone = set()
        frontier = list(nets)
        while frontier:
            net = frontier.pop()
            for cell, _ in self.sinks.get(net, ()):
                if cell in self.logic and cell not in cone:
                    cone.add(cell)
                    for bits in self.logic[cell][1].values():
                        frontier.extend(bits)
        reach = {}
        for cell in sorted(cone, key=self.position.get, reverse=True):
            for bits in self.logic[cell][1].values():
                for bit in bits:
                    reach[bit] = self.net_points(bit, reach)
        return {net: {sink: self.pin_points(sink, net, reach) for sink in self.sinks.get(net, ())}
                for net in nets}

    def net_points(self, net, reach):
        points = set()
        for sink in self.sinks.get(net, ()):
            points |= self.pin_points(sink, net, reach)
        return points

    def pin_points(self, sink, net, reach):
        key = self.point_of.get(sink + (net,))
        if key is not None:
            return {key}
        points = set()
        if sink[0] in self.logic:
            for bits in self.logic[sink[0]][1].values():
                for bit in bits:
                    points |= reach[bit]
        return points

    def fanin(self, net):
        """Free variable keys behind a net."""
        keys, seen, frontier = set(), set(), [net]
        while frontier:
            bit = frontier.pop()
            if bit in seen or bit.startswith("<"):
                continue
            seen.add(bit)
            if bit in self.free:
                keys.add(self.free[bit][0])
                continue
            frontier.extend(self.inputs_of(self.drivers[bit][0], bit))
        return keys

    def inputs_of(self, cell, bit):
        return [source for bits in self.logic[cell][0].values() for source in bits]

    def depths(self):
        depth = {bit: 0 for bit in self.free}
        for name in self.order:
            inputs, outputs = self.logic[name]
            level = 1 + max([depth.get(bit, 0) for bits in inputs.values() for bit in bits] or [0])
            for bits in outputs.values():
                for bit in bits:
                    depth[bit] = level
        return depth


class LayoutModel(Model):
    """The layout netlist, evaluated by the Liberty functions."""

    def add_cell(self, cell, kinds, macros):
        kind = kinds.get(cell.kind)
        if kind is None:
            if cell.kind not in macros:
                raise CheckError(f"{self.netlist.path}: cell {cell.kind} in neither Liberty")
            outputs, inputs = macros[cell.kind]
            self.add_boxed_cell(cell, f"macro:{cell.name}", outputs, inputs)
            return
        self.cell_kinds[cell.name] = kind
        if kind.clock_gate:
            self.add_boxed_cell(cell, f"clock_gate:{cell.name}", kind.outputs, kind.inputs)
        elif kind.register is not None:
            if not REGISTER_KIND.search(cell.name):
                raise CheckError(f"register {cell.name} does not carry a register kind suffix")
            self.add_register_cell(cell, kind, "register:" + REGISTER_KIND.sub("", cell.name))
        elif kind.functions:
            if set(kind.functions) != set(kind.outputs):
                raise CheckError(f"{cell.kind}: outputs without functions")
            unknown = set(cell.pins) - set(kind.inputs) - set(kind.outputs)
            if unknown:
                raise CheckError(f"{cell.name}: pins {sorted(unknown)} not in the Liberty of {cell.kind}")
            inputs = {pin: cell.pins.get(pin, []) for pin in kind.inputs}
            for pin, bits in inputs.items():
                if len(bits) != 1:
                    raise CheckError(f"{cell.name}: input {pin} has {len(bits)} bits")
            outputs = {pin: cell.pins[pin] for pin in kind.outputs if cell.pins.get(pin)}
            self.add_logic(cell, inputs, outputs)
        else:
            for pin, bits in cell.pins.items():
                for bit in bits:
                    self.physical_sinks.setdefault(bit, []).append((cell.name, pin))

    def evaluate(self, free_values, mask):
        values = {"<0>": 0, "<1>": mask}
        for bit, (key, inverted) in self.free.items():
            if key not in free_values:
                raise CheckError(f"layout free variable {key} has no value")
            values[bit] = free_values[key] ^ (mask if inverted else 0)
        for name in self.order:
            inputs, outputs = self.logic[name]
            kind = self.cell_kinds[name]
            for pin, bits in outputs.items():
                pins, function = kind.functions[pin]
                values[bits[0]] = function([values[inputs[input_pin][0]] for input_pin in pins], mask)
        return values


class ReferenceModel(Model):
    """The equivalence reference, evaluated with unknown bits as (value, unknown) pairs."""

    def add_cell(self, cell, kinds, macros):
        if cell.kind.startswith("$"):
            if cell.kind in ("$dff", "$adff"):
                self.add_generic_register(cell)
                return
            if cell.kind not in GENERIC_CELLS:
                raise CheckError(f"{self.netlist.path}: generic cell {cell.kind} not modelled")
            for name in cell.parameters:
                if name.endswith("_SIGNED") and parameter(cell, name):
                    raise CheckError(f"{cell.name}: signed {cell.kind} not modelled")
            inputs = {pin: bits for pin, bits in cell.pins.items() if pin != "Y"}
            self.add_logic(cell, inputs, {"Y": cell.pins["Y"]})
            self.cell_kinds[cell.name] = cell
            return
        kind = kinds.get(cell.kind)
        if kind is not None and kind.clock_gate:
            self.add_boxed_cell(cell, f"clock_gate:{cell.name}", kind.outputs, kind.inputs)
        elif kind is None and cell.kind in macros:
            outputs, inputs = macros[cell.kind]
            self.add_boxed_cell(cell, f"macro:{cell.name}", outputs, inputs)
        else:
            raise CheckError(f"{self.netlist.path}: cell {cell.kind} not modelled in the reference")

    def inputs_of(self, cell, bit):
        """Input bits that one output bit reads; bitwise vector cells read one lane each."""
        kind = self.cell_kinds[cell].kind
        inputs, outputs = self.logic[cell]
        if kind not in BITWISE_CELLS:
            return super().inputs_of(cell, bit)
        index = outputs["Y"].index(bit)
        width = len(outputs["Y"])
        sources = []
        for pin, bits in inputs.items():
            if pin == "S":
                sources.extend(bits)
            elif kind == "$pmux" and pin == "B":
                sources.extend(bits[index::width])
            elif index < len(bits):
                sources.append(bits[index])
        return sources

    def add_generic_register(self, cell):
        width = parameter(cell, "WIDTH")
        clock_inverted = parameter(cell, "CLK_POLARITY") == 0
        pins = cell.pins
        if len(pins["Q"]) != width or len(pins["D"]) != width:
            raise CheckError(f"{cell.name}: register width differs from its pins")
        if cell.kind == "$adff":
            reset_inverted = parameter(cell, "ARST_POLARITY") == 1
            reset_values = cell.parameters["ARST_VALUE"]
        for index, bit in enumerate(pins["Q"]):
            if bit.startswith("<"):
                raise CheckError(f"{cell.name}: register output bit {index} is a constant")
            key = f"register:{bit}"
            self.add_free(bit, key, False, (cell.name, "Q"))
            self.add_point(f"{key}/D", [pins["D"][index]], False, (cell.name, "D"))
            self.add_point(f"{key}/clock", pins["CLK"], clock_inverted, (cell.name, "CLK"))
            if cell.kind == "$adff":
                role = {"<0>": "clear", "<1>": "preset"}.get(reset_values[index])
                if role is None:
                    raise CheckError(f"{cell.name}: unknown reset value")
                self.add_point(f"{key}/{role}", pins["ARST"], reset_inverted, (cell.name, "ARST"))

    def evaluate(self, free_values, mask):
        values = {"<0>": (0, 0), "<1>": (mask, 0), "<x>": (0, mask)}
        for bit, (key, inverted) in self.free.items():
            if key not in free_values:
                raise CheckError(f"reference free variable {key} has no value")
            values[bit] = (free_values[key] ^ (mask if inverted else 0), 0)
        for name in self.order:
            cell = self.cell_kinds[name]
            inputs, outputs = self.logic[name]
            operands = {pin: [values[bit] for bit in bits] for pin, bits in inputs.items()}
            result = GENERIC_CELLS[cell.kind](cell, operands, len(outputs["Y"]), mask)
            for bit, value in zip(outputs["Y"], result):
                values[bit] = value
        return values


# ==================================================================
# Generic cells
# ==================================================================
# Each value is a pair (value, unknown): value bits are 0 where unknown.
# Arithmetic takes an unknown operand bit as unknown for the whole result.

def extend(bits, width):
    return (bits + [(0, 0)] * width)[:width]


def unknown_of(*operands):
    unknown = 0
    for bits in operands:
        for _, bit_unknown in bits:
            unknown |= bit_unknown
    return unknown


def known(values, unknown, mask):
    keep = mask ^ unknown
    return [(value & keep, unknown) for value in values]


def plain(bits, width, mask, inverted=False):
    flip = mask if inverted else 0
    return [value ^ flip for value, _ in extend(bits, width)]


def pair_not(operand, mask):
    return (mask ^ (operand[0] | operand[1]), operand[1])


def pair_and(left, right, mask):
    zero = (mask ^ (left[0] | left[1])) | (mask ^ (right[0] | right[1]))
    return (left[0] & right[0], (left[1] | right[1]) & (mask ^ zero))


def pair_or(left, right, mask):
    one = left[0] | right[0]
    return (one, (left[1] | right[1]) & (mask ^ one))


def pair_xor(left, right, mask):
    unknown = left[1] | right[1]
    return ((left[0] ^ right[0]) & (mask ^ unknown), unknown)


def pair_mux(select, low_choice, high_choice, mask):
    low = mask ^ (select[0] | select[1])
    high = select[0]
    doubt = select[1]
    value = (low & low_choice[0]) | (high & high_choice[0]) | (doubt & low_choice[0] & high_choice[0])
    unknown = ((low & low_choice[1]) | (high & high_choice[1])
               | (doubt & (low_choice[1] | high_choice[1] | (low_choice[0] ^ high_choice[0]))))
    return (value, unknown)


def bitwise(operation):
    def evaluate(cell, operands, width, mask):
        pairs = zip(extend(operands["A"], width), extend(operands["B"], width))
        return [operation(left, right, mask) for left, right in pairs]
    return evaluate


def generic_xnor(cell, operands, width, mask):
    return [pair_not(bit, mask) for bit in bitwise(pair_xor)(cell, operands, width, mask)]


def generic_not(cell, operands, width, mask):
    return [pair_not(bit, mask) for bit in extend(operands["A"], width)]


def generic_assign(cell, operands, width, mask):
    return extend(operands["A"], width)


def reduce_bits(bits, operation, empty, mask):
    result = empty
    for bit in bits:
        result = operation(result, bit, mask)
    return result


def single(bit, width):
    return extend([bit], width)


def any_bit(bits, mask):
    return reduce_bits(bits, pair_or, (0, 0), mask)


def generic_reduce_or(cell, operands, width, mask):
    return single(any_bit(operands["A"], mask), width)


def generic_reduce_and(cell, operands, width, mask):
    return single(reduce_bits(operands["A"], pair_and, (mask, 0), mask), width)


def generic_reduce_xor(cell, operands, width, mask):
    return single(reduce_bits(operands["A"], pair_xor, (0, 0), mask), width)


def generic_logic_not(cell, operands, width, mask):
    return single(pair_not(any_bit(operands["A"], mask), mask), width)


def generic_logic_and(cell, operands, width, mask):
    return single(pair_and(any_bit(operands["A"], mask), any_bit(operands["B"], mask), mask), width)


def generic_logic_or(cell, operands, width, mask):
    return single(pair_or(any_bit(operands["A"], mask), any_bit(operands["B"], mask), mask), width)


def generic_mux(cell, operands, width, mask):
    select = operands["S"][0]
    pairs = zip(extend(operands["A"], width), extend(operands["B"], width))
    return [pair_mux(select, low_choice, high_choice, mask) for low_choice, high_choice in pairs]


def generic_pmux(cell, operands, width, mask):
    """B case i where select i is set; A where none is; unknown where two are."""
    selects = operands["S"]
    choices = operands["B"]
    default = extend(operands["A"], width)
    seen, twice, doubt = 0, 0, 0
    for value, unknown in selects:
        twice |= seen & value
        seen |= value
        doubt |= unknown
    none = mask ^ (seen | doubt)
    result = []
    for index in range(width):
        value = none & default[index][0]
        unknown = twice | doubt | (none & default[index][1])
        for case, (select, _) in enumerate(selects):
            choice = choices[case * width + index]
            value |= select & choice[0]
            unknown |= select & choice[1]
        result.append((value & (mask ^ unknown), unknown))
    return result


def add_values(left, right, carry):
    total = []
    for left_bit, right_bit in zip(left, right):
        total.append(left_bit ^ right_bit ^ carry)
        carry = (left_bit & right_bit) | (carry & (left_bit ^ right_bit))
    return total


def generic_add(cell, operands, width, mask):
    total = add_values(plain(operands["A"], width, mask), plain(operands["B"], width, mask), 0)
    return known(total, unknown_of(operands["A"], operands["B"]), mask)


def generic_sub(cell, operands, width, mask):
    total = add_values(plain(operands["A"], width, mask), plain(operands["B"], width, mask, inverted=True), mask)
    return known(total, unknown_of(operands["A"], operands["B"]), mask)


def less_than(left, right, mask):
    """Unsigned left < right: the borrow out of left - right."""
    borrow = 0
    for left_bit, right_bit in zip(left, right):
        borrow = ((mask ^ left_bit) & right_bit) | ((mask ^ (left_bit ^ right_bit)) & borrow)
    return borrow


def values_equal(left, right, mask):
    same = mask
    for left_bit, right_bit in zip(left, right):
        same &= mask ^ (left_bit ^ right_bit)
    return same


def compare(operation):
    def evaluate(cell, operands, width, mask):
        size = max(len(operands["A"]), len(operands["B"]))
        result = operation(plain(operands["A"], size, mask), plain(operands["B"], size, mask), mask)
        return extend(known([result], unknown_of(operands["A"], operands["B"]), mask), width)
    return evaluate


GENERIC_COMPARE = {
    "$eq": lambda left, right, mask: values_equal(left, right, mask),
    "$ne": lambda left, right, mask: mask ^ values_equal(left, right, mask),
    "$lt": lambda left, right, mask: less_than(left, right, mask),
    "$gt": lambda left, right, mask: less_than(right, left, mask),
    "$le": lambda left, right, mask: mask ^ less_than(right, left, mask),
    "$ge": lambda left, right, mask: mask ^ less_than(left, right, mask),
}


def shift(left):
    def evaluate(cell, operands, width, mask):
        values = plain(operands["A"], max(width, len(operands["A"])), mask)
        size = len(values)
        for stage, (amount_bit, _) in enumerate(operands["B"]):
            step = 1 << stage
            shifted = []
            for index in range(size):
                source = index - step if left else index + step
                moved = values[source] if 0 <= source < size else 0
                shifted.append((amount_bit & moved) | ((mask ^ amount_bit) & values[index]))
            values = shifted
        return known(values[:width], unknown_of(operands["A"], operands["B"]), mask)
    return evaluate


GENERIC_CELLS = {
    "$assign": generic_assign,
    "$not": generic_not,
    "$and": bitwise(pair_and),
    "$or": bitwise(pair_or),
    "$xor": bitwise(pair_xor),
    "$xnor": generic_xnor,
    "$reduce_or": generic_reduce_or,
    "$reduce_bool": generic_reduce_or,
    "$reduce_and": generic_reduce_and,
    "$reduce_xor": generic_reduce_xor,
    "$logic_not": generic_logic_not,
    "$logic_and": generic_logic_and,
    "$logic_or": generic_logic_or,
    "$mux": generic_mux,
    "$pmux": generic_pmux,
    "$add": generic_add,
    "$sub": generic_sub,
    "$shl": shift(True),
    "$shr": shift(False),
}
GENERIC_CELLS.update({kind: compare(operation) for kind, operation in GENERIC_COMPARE.items()})
BITWISE_CELLS = {"$assign", "$not", "$and", "$or", "$xor", "$xnor", "$mux", "$pmux"}


# ==================================================================
# Simulation
# ==================================================================

def random_word(seed, key, bits):
    digest = hashlib.shake_256(f"{seed}:{key}".encode()).digest(bits // 8)
    return int.from_bytes(digest, "little")


def free_values(keys, seed, biased, patterns):
    """Uniform values; biased keys are rarely 1 in the upper half."""
    lower = (1 << (patterns // 2)) - 1
    values = {}
    for key in keys:
        value = random_word(seed, key, patterns)
        if key in biased:
            for word in range(1, BIAS_WORDS):
                value &= random_word(seed, f"{key}#{word}", patterns) | lower
        values[key] = value
    return values


def read_cell_kinds(netlists):
    names = {cell.kind for netlist in netlists for cell in netlist.cells.values()
             if not cell.kind.startswith("$")}
    names |= {cell for cell, _, _ in SPARE_KINDS.values()} | {TIE_KIND[1]}
    groups = read_liberty_cells(CELL_LIBERTY, sorted(names))
    kinds = {name: CellKind(name, group) for name, group in groups.items()}
    macros = {}
    for name in sorted(names - set(groups)):
        path = SRAM_LIBERTY.format(name)
        if not os.path.exists(path):
            raise CheckError(f"cell {name} is in no Liberty read ({path} missing)")
        group = read_liberty_cells(path, [name]).get(name)
        if group is None:
            raise CheckError(f"{path}: no cell {name}")
        outputs, inputs = [], []
        for pin in group.children("bus") + group.children("pin"):
            direction = pin.attributes.get("direction")
            if direction == "output":
                outputs.append(pin.arguments[0])
            elif direction == "input":
                inputs.append(pin.arguments[0])
            else:
                raise CheckError(f"{path}: pin {pin.arguments[0]} of {name} has direction {direction}")
        macros[name] = (outputs, inputs)
    return kinds, macros


# ==================================================================
# Matching
# ==================================================================

class Signatures:
    """Layout nets by value; a net and its complement share one key."""

    def __init__(self, values, mask):
        self.mask = mask
        self.nets = {}
        for net, value in values.items():
            if net.startswith("<"):
                continue
            key = value ^ mask if value & 1 else value
            self.nets.setdefault(key, []).append((net, value == key))

    def find(self, value):
        key = value ^ self.mask if value & 1 else value
        direct = value == key
        return [(net, "true" if net_direct == direct else "complement")
                for net, net_direct in self.nets.get(key, [])]


def lane_signals(lane):
    prefix = LANE_PREFIX.format(lane)
    word = INTEGRATE_PREFIX + "word[{}]"
    signals = [("entry_valid", prefix + "entry_valid")]
    signals += [(f"weight[{bit}]", f"{prefix}weight[{bit}]") for bit in range(5)]
    signals += [(f"dense_entry[{bit}]", f"{prefix}dense_entry[{bit}]") for bit in range(3, 8)]
    signals += [(f"sparse_entry[{bit}]", word.format(16 * lane + bit)) for bit in range(3, 7)]
    signals += [(f"dense_low[{bit}]", word.format(8 * lane + bit)) for bit in range(3, 8)]
    signals += [(f"dense_high[{bit}]", word.format(8 * lane + 32 + bit)) for bit in range(3, 8)]
    signals += [("mask_low", f"{INTEGRATE_PREFIX}word_mask[{lane}]"),
                ("mask_high", f"{INTEGRATE_PREFIX}word_mask[{lane + 4}]")]
    signals += [(f"compartment[{bit}]", f"{prefix}compartment[{bit}]") for bit in range(2)]
    signals += [(f"word_request[{bit}]", f"{prefix}word_request[{bit}]") for bit in range(4)]
    return signals


SHARED_SIGNALS = [(name, INTEGRATE_PREFIX + name) for name in ("word_valid", "word_dense", "word_phase")]


def match_signals(signals, runs, mask):
    """Layout nets equal to each reference bit or its complement in every run."""
    first = runs[0]
    matches = {}
    for label, bit in signals:
        if bit not in first["reference"]:
            raise CheckError(f"the reference has no net {bit}")
        value, unknown = first["reference"][bit]
        entry = {"label": label, "bit": bit, "nets": [], "note": ""}
        matches[label] = entry
        if unknown:
            entry["note"] = "unknown in some patterns"
            continue
        if value in (0, mask):
            entry["note"] = "constant in the patterns"
            continue
        for net, polarity in first["signatures"].find(value):
            confirmed = True
            for run in runs[1:]:
                reference_value, reference_unknown = run["reference"][bit]
                expected = reference_value ^ (mask if polarity == "complement" else 0)
                if reference_unknown or run["layout"][net] != expected:
                    confirmed = False
            if confirmed:
                entry["nets"].append((net, polarity))
            else:
                entry["note"] += f" {net} matched the first patterns only;"
    return matches


# ==================================================================
# Reference change
# ==================================================================

def patch_reference(netlist):
    """The reference with each lane's word_request gated by a nonzero weight."""
    patched = copy.copy(netlist)
    patched.cells = dict(netlist.cells)
    drivers = {}
    for cell in netlist.cells.values():
        for pin in ("Y", "Q"):
            for bit in cell.pins.get(pin, []):
                drivers[bit] = (cell.name, pin)
    for lane in range(LANES):
        prefix = LANE_PREFIX.format(lane)
        nonzero = f"{prefix}trial.weight_nonzero"
        weight = [f"{prefix}weight[{bit}]" for bit in range(5)]
        name = f"{prefix}trial.weight_nonzero_cell"
        patched.cells[name] = Cell("$reduce_or", name, {}, {"A": weight, "Y": [nonzero]})
        for bit in range(4):
            request = f"{prefix}word_request[{bit}]"
            ungated = f"{prefix}trial.word_request_ungated[{bit}]"
            if request not in drivers:
                raise CheckError(f"the reference has no driver for {request}")
            cell_name, pin = drivers[request]
            cell = copy.copy(patched.cells[cell_name])
            cell.pins = dict(cell.pins)
            cell.pins[pin] = [ungated if driven == request else driven for driven in cell.pins[pin]]
            patched.cells[cell_name] = cell
            name = f"{prefix}trial.word_request_cell[{bit}]"
            patched.cells[name] = Cell("$and", name, {}, {"A": [ungated], "B": [nonzero], "Y": [request]})
    return patched


# ==================================================================
# Cuts
# ==================================================================

def valid_tree(layout, valid_nets):
    """Buffer and inverter links between the nets equal to entry_valid."""
    polarity = dict(valid_nets)
    children = {net: {} for net in polarity}
    parent = {}
    for net in polarity:
        for sink in layout.sinks.get(net, ()):
            cell = sink[0]
            if cell not in layout.logic:
                continue
            inputs, outputs = layout.logic[cell]
            if len(inputs) == 1 and len(outputs) == 1:
                driven = next(iter(outputs.values()))[0]
                if driven in polarity:
                    children[net][sink] = driven
                    parent[driven] = net
    return polarity, children, parent


def classify_sinks(layout, polarity, children, request_points):
    """request, other or mixed for each sink that leaves the tree."""
    reach = layout.sink_points(list(polarity))
    classes = {}
    for net in polarity:
        for sink, points in reach[net].items():
            if sink in children[net]:
                continue
            inside = points & request_points
            if not inside:
                kind = "other"
            elif inside == points:
                kind = "request"
            else:
                kind = "mixed"
            classes[(net, sink)] = (kind, len(points), len(inside))
    return classes


def subtree(net, children):
    nets = [net]
    for child in children[net].values():
        nets.extend(subtree(child, children))
    return nets


def cut_pins(net, layout, children, classes):
    """Fewest sink pins under a net that carry the change; None if a sink mixes."""
    pins = []
    for sink in layout.sinks.get(net, ()):
        if sink in children[net]:
            child = children[net][sink]
            kinds = {classes[(below, leaf)][0] for below in subtree(child, children)
                     for leaf in layout.sinks.get(below, ()) if (below, leaf) in classes}
            if "mixed" in kinds:
                return None
            if "request" not in kinds:
                continue
            if "other" not in kinds:
                pins.append((net, sink))
                continue
            deeper = cut_pins(child, layout, children, classes)
            if deeper is None:
                return None
            pins.extend(deeper)
        else:
            kind = classes[(net, sink)][0]
            if kind == "mixed":
                return None
            if kind == "request":
                pins.append((net, sink))
    return pins


def cut_options(layout, polarity, children, parent, classes):
    """Each tree net under which every sink behind word_request lies, with its pins."""
    request_leaves = {key for key, value in classes.items() if value[0] != "other"}
    options = []
    for net in polarity:
        below = set(subtree(net, children))
        if any(leaf_net not in below for leaf_net, _ in request_leaves):
            continue
        pins = cut_pins(net, layout, children, classes)
        if pins is None:
            continue
        polarities = {polarity[pin_net] for pin_net, _ in pins}
        if len(polarities) != 1:
            continue
        downstream = set()
        for pin_net, sink in pins:
            if sink in children[pin_net]:
                downstream.update(subtree(children[pin_net][sink], children))
        readable = [name for name in polarity if name not in downstream]
        options.append({"net": net, "pins": pins, "polarity": polarities.pop(), "readable": readable})
    return options


def tree_level(net, parent):
    level = 0
    while net in parent:
        net = parent[net]
        level += 1
    return level


# ==================================================================
# Gates
# ==================================================================
# Truth tables over six inputs: entry_valid, then weight[0] .. weight[4].
# The change is read-once, so the search keeps only functions of the form
# any(weights), entry_valid & any(weights) and entry_valid, in either
# polarity, each input used once.

INPUTS = 6
FULL = (1 << (1 << INPUTS)) - 1
VARIABLE = [sum(1 << row for row in range(1 << INPUTS) if row >> index & 1) for index in range(INPUTS)]

SYMMETRIC = {"NAND2": [("A", "B")], "NOR2": [("A", "B")], "NAND4": [("A", "B", "C", "D")],
             "XOR2": [("A", "B")], "AOI21": [("A1", "A2")], "OAI21": [("A1", "A2")]}


def useful_functions():
    functions = {VARIABLE[0]: 1, FULL ^ VARIABLE[0]: 1}
    for subset in range(1, 32):
        any_weight = 0
        for bit in range(5):
            if subset >> bit & 1:
                any_weight |= VARIABLE[bit + 1]
        for value, support in ((any_weight, subset << 1), (VARIABLE[0] & any_weight, subset << 1 | 1)):
            functions[value] = support
            functions[FULL ^ value] = support
    return functions


class Circuit:
    """A read-once gate tree; a leaf is a source: a net, or an INV or MUX2 of sources.

    The depth is the output's logic level in the layout, its inputs' levels
    taken from the nets the leaves read.
    """

    def __init__(self, kind, children=(), source=None, support=0, arrival=0):
        self.kind = kind
        self.children = children
        self.source = source
        self.support = support
        if kind == "leaf":
            self.counts = source_counts(source)
            self.depth = arrival
        else:
            self.counts = {kind: 1} if kind != "tie" else {}
            for child in children:
                for name, count in child.counts.items():
                    self.counts[name] = self.counts.get(name, 0) + count
            self.depth = 1 + max(child.depth for child in children) if children else 0
        self.tie = kind == "tie" or any(child.tie for child in children)
        self.gates = sum(self.counts.values())

    def cost(self):
        clusters = max(list(self.counts.values()) + [1 if self.tie else 0])
        return (self.gates, clusters, self.depth)


def source_counts(source):
    counts = {}
    if source[0] != "net":
        counts[source[0]] = 1
        for part in source[1:]:
            for name, count in source_counts(part).items():
                counts[name] = counts.get(name, 0) + count
    return counts


def source_arrival(source, levels):
    if source[0] == "net":
        return levels.get(source[1], 0)
    return 1 + max(source_arrival(part, levels) for part in source[1:])


def search_gates(target, leaves, kinds, levels):
    """Fewest spare gates computing the target from the leaves, or None."""
    functions = useful_functions()
    best = {0: Circuit("tie", source="LO"), FULL: Circuit("tie", source="HI")}
    for value, source in leaves.items():
        best[value] = Circuit("leaf", source=source, support=functions[value],
                              arrival=source_arrival(source, levels))
    for _ in range(6):
        changed = False
        entries = sorted(best.items(), key=lambda item: item[0])
        for kind, (cell, pins, output) in SPARE_KINDS.items():
            order, function = kinds[cell].functions[output]
            for chosen in pin_choices(kind, pins, entries):
                value = function([chosen[pins.index(pin)][0] for pin in order], FULL)
                support = 0
                for _, circuit in chosen:
                    support |= circuit.support
                if functions.get(value) != support:
                    continue
                circuit = Circuit(kind, tuple(child for _, child in chosen), support=support)
                if value not in best or circuit.cost() < best[value].cost():
                    best[value] = circuit
                    changed = True
        if not changed:
            break
    return best.get(target)


def pin_choices(kind, pins, entries):
    """Entries for each pin, inputs disjoint, symmetric pins in order."""
    groups = {pin: group for group in SYMMETRIC.get(kind, []) for pin in group}
    chosen = []

    def choose(at, used):
        if at == len(pins):
            yield list(chosen)
            return
        pin = pins[at]
        group = groups.get(pin)
        start = 0
        if group and group.index(pin) > 0:
            start = chosen[at - 1][2]
        for index in range(start, len(entries)):
            value, circuit = entries[index]
            if circuit.support & used:
                continue
            chosen.append((value, circuit, index))
            yield from choose(at + 1, used | circuit.support)
            chosen.pop()

    for choice in choose(0, 0):
        yield [(value, circuit) for value, circuit, _ in choice]


# ==================================================================
# Proposal
# ==================================================================

COLUMNS = ["lane", "step", "cell_kind", "pin", "net"]


def weight_sources(entries, shared, pick):
    """A source for each weight bit and polarity: its net, else its bits."""
    sources = {}
    for bit in range(5):
        for polarity in ("true", "complement"):
            net = pick(entries[f"weight[{bit}]"], polarity)
            if net:
                sources[(bit, polarity)] = ("net", net)
        if any(key[0] == bit for key in sources):
            continue
        for polarity in ("true", "complement"):
            sparse = literal(entries[f"sparse_entry[{min(bit, 3) + 3}]"], polarity, pick)
            dense = literal(entries[f"dense_entry[{bit + 3}]"], polarity, pick)
            if dense is None:
                dense = multiplex(literal(entries[f"dense_low[{bit + 3}]"], polarity, pick),
                                  literal(entries[f"dense_high[{bit + 3}]"], polarity, pick),
                                  shared["word_phase"], pick)
            source = multiplex(sparse, dense, shared["word_dense"], pick)
            if source:
                sources[(bit, polarity)] = source
    return sources


def literal(entry, polarity, pick):
    """A net of the polarity, else the other one through an inverter."""
    net = pick(entry, polarity)
    if net:
        return ("net", net)
    other = pick(entry, "complement" if polarity == "true" else "true")
    return ("INV", ("net", other)) if other else None


def multiplex(low, high, select_entry, pick):
    """MUX2 of two sources; a complement select swaps them."""
    if low is None or high is None:
        return None
    select = pick(select_entry, "true")
    if select:
        return ("MUX2", low, high, ("net", select))
    select = pick(select_entry, "complement")
    if select:
        return ("MUX2", high, low, ("net", select))
    return None


def target_function(polarity):
    any_weight = 0
    for bit in range(5):
        any_weight |= VARIABLE[bit + 1]
    value = VARIABLE[0] & any_weight
    return value ^ FULL if polarity == "complement" else value


def circuit_steps(lane, circuit):
    """Numbered steps of a circuit, its output net last."""
    steps = []
    if circuit.tie:
        steps.append({"kind": TIE_KIND[0], "pins": {}})

    def add(kind, pins):
        output = f"trial_lane{lane}_step{len(steps) + 1}"
        pins = dict(pins)
        pins[SPARE_KINDS[kind][2]] = output
        steps.append({"kind": kind, "pins": pins})
        return output

    def build_source(source):
        if source[0] == "net":
            return source[1]
        nets = [build_source(part) for part in source[1:]]
        return add(source[0], dict(zip(SPARE_KINDS[source[0]][1], nets)))

    def build(node):
        if node.kind == "tie":
            net = f"trial_lane{lane}_{'high' if node.source == 'HI' else 'low'}"
            steps[0]["pins"][node.source] = net
            return net
        if node.kind == "leaf":
            return build_source(node.source)
        nets = [build(child) for child in node.children]
        return add(node.kind, dict(zip(SPARE_KINDS[node.kind][1], nets)))

    return steps, build(circuit)


def provenance(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return f"{os.path.basename(path)} (sha256 {digest.hexdigest()[:12]})"


def write_proposal(path, lanes, sources):
    with open(path, "w") as handle:
        handle.write(f"# Generated by scripts/trial_cut_points.py from {sources[0]} and {sources[1]}, "
                     f"do not edit\n")
        handle.write("# step rows: lane, step, spare kind, pin, net (a step's output net is new)\n")
        handle.write("# cut rows: lane, cut, the net a sink pin leaves, the sink pin; "
                     "the sink moves to the output of the lane's last step\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for lane in lanes:
            chosen = lane["chosen"]
            for number, step in enumerate(chosen["steps"], 1):
                for pin, net in step["pins"].items():
                    handle.write(f"{lane['index']}\t{number}\t{step['kind']}\t{pin}\t{net}\n")
            for net, (cell, pin) in chosen["option"]["pins"]:
                handle.write(f"{lane['index']}\tcut\t{net}\t{cell}/{pin}\n")


def read_proposal(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# Generated by scripts/trial_cut_points.py"):
        raise CheckError(f"{path}: not a proposal of this script")
    plans = {}
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == COLUMNS:
            continue
        if not fields[0].isdigit():
            raise CheckError(f"{path}:{number}: unparsed row {line!r}")
        plan = plans.setdefault(int(fields[0]), {"steps": {}, "cuts": []})
        if len(fields) == 4 and fields[1] == "cut":
            cell, _, pin = fields[3].rpartition("/")
            if not cell:
                raise CheckError(f"{path}:{number}: sink {fields[3]} without a pin")
            plan["cuts"].append((fields[2], cell, pin))
        elif len(fields) == 5 and fields[1].isdigit():
            step = plan["steps"].setdefault(int(fields[1]), {"kind": fields[2], "pins": {}})
            if step["kind"] != fields[2]:
                raise CheckError(f"{path}:{number}: step {fields[1]} has two kinds")
            step["pins"][fields[3]] = fields[4]
        else:
            raise CheckError(f"{path}:{number}: unparsed row {line!r}")
    return plans


def apply_proposal(netlist, plans):
    """A copy of the netlist with the steps added and the cut sinks moved."""
    patched = copy.copy(netlist)
    patched.cells = dict(netlist.cells)
    for lane, plan in sorted(plans.items()):
        output = None
        for number in sorted(plan["steps"]):
            step = plan["steps"][number]
            if step["kind"] == TIE_KIND[0]:
                cell_kind = TIE_KIND[1]
                if not step["pins"] or set(step["pins"]) - {"HI", "LO"}:
                    raise CheckError(f"lane {lane} step {number}: tie pins {sorted(step['pins'])}")
            elif step["kind"] in SPARE_KINDS:
                cell_kind, inputs, output_pin = SPARE_KINDS[step["kind"]]
                if set(step["pins"]) != set(inputs) | {output_pin}:
                    raise CheckError(f"lane {lane} step {number}: pins {sorted(step['pins'])} of {step['kind']}")
                output = step["pins"][output_pin]
            else:
                raise CheckError(f"lane {lane} step {number}: no spare kind {step['kind']}")
            name = f"trial_lane{lane}_step{number}"
            if name in patched.cells:
                raise CheckError(f"instance {name} exists already")
            pins = {pin: [net] for pin, net in step["pins"].items()}
            patched.cells[name] = Cell(cell_kind, name, {}, pins)
        if output is None:
            raise CheckError(f"lane {lane}: no gate step")
        for old, cell_name, pin in plan["cuts"]:
            cell = patched.cells.get(cell_name)
            if cell is None or cell.pins.get(pin) != [old]:
                raise CheckError(f"lane {lane}: {cell_name}/{pin} is not on net {old}")
            moved = copy.copy(cell)
            moved.pins = dict(cell.pins)
            moved.pins[pin] = [output]
            patched.cells[cell_name] = moved
    return patched


# ==================================================================
# Comparison
# ==================================================================

def point_value(model, values, key, mask, own=False):
    bit, inverted = (model.own_points if own else model.points)[key]
    value = values[bit]
    if not isinstance(value, tuple):
        value = (value, 0)
    if inverted:
        value = (mask ^ (value[0] | value[1]), value[1])
    return value


def differing(left, right, mask):
    """Patterns in which two (value, unknown) pairs differ where both are known."""
    return (left[0] ^ right[0]) & (mask ^ (left[1] | right[1]))


def compare_models(left, left_values, right, right_values, keys, mask, own=False):
    """Points that differ, each with the patterns it differs in."""
    result = []
    for key in sorted(keys):
        patterns = differing(point_value(left, left_values, key, mask, own),
                             point_value(right, right_values, key, mask, own), mask)
        if patterns:
            result.append((key, patterns))
    return result


def ones(patterns):
    return bin(patterns).count("1")


def first_mismatches(mismatches, count=3):
    return ", ".join(f"{key} in {ones(patterns)} patterns" for key, patterns in mismatches[:count])


def first_counts(counts, count=3):
    return ", ".join(f"{key} in {counts[key]} patterns" for key in sorted(counts)[:count])


def check_proposal(context, plans):
    """Mismatches of a proposal against the changed reference, and its request changes."""
    patched = LayoutModel(apply_proposal(context["layout_netlist"], plans), context["kinds"], context["macros"])
    layout, reference = context["layout"], context["patched_reference"]
    mask = context["mask"]
    shared = set(layout.points) & set(reference.points)
    layout_only = set(layout.points) - shared
    report = {"mismatches": {}, "patterns": 0, "own_changes": {}, "requests": {}, "changed_points": set(),
              "depths": patched.depths()}
    for run in context["runs"]:
        values = patched.evaluate(run["free"], mask)
        mismatches = compare_models(patched, values, reference, run["patched_reference"], shared, mask)
        own_changes = (compare_models(patched, values, layout, run["layout"], layout_only, mask)
                       + compare_models(patched, values, layout, run["layout"], layout.own_points, mask, own=True))
        union = 0
        for key, patterns in mismatches:
            union |= patterns
            report["mismatches"][key] = report["mismatches"].get(key, 0) + ones(patterns)
        for key, patterns in own_changes:
            report["own_changes"][key] = report["own_changes"].get(key, 0) + ones(patterns)
        report["patterns"] += ones(union)
        report["changed_points"] |= {key for key, _ in compare_models(patched, values, layout, run["layout"],
                                                                      shared, mask)}
        for lane in context["lanes"]:
            counts = report["requests"].setdefault(lane["index"], {"nets": 0, "wrong": 0, "changed": 0})
            wrong, changed = 0, 0
            for bit in range(4):
                entry = lane["matches"][f"word_request[{bit}]"]
                expected = run["patched_reference"][entry["bit"]]
                for net, polarity in entry["nets"]:
                    flip = mask if polarity == "complement" else 0
                    counts["nets"] += 1
                    wrong |= differing((values[net] ^ flip, 0), expected, mask)
                    changed |= values[net] ^ run["layout"][net]
            counts["wrong"] += ones(wrong)
            counts["changed"] += ones(changed)
    failures = []
    if report["mismatches"]:
        failures.append(f"{len(report['mismatches'])} compare points differ from the changed reference in "
                        f"{report['patterns']} patterns, first {first_counts(report['mismatches'])}")
    if report["own_changes"]:
        failures.append(f"{len(report['own_changes'])} layout-only points changed, "
                        f"first {first_counts(report['own_changes'])}")
    for index, counts in sorted(report["requests"].items()):
        if counts["nets"] == 0:
            failures.append(f"lane {index}: no layout net holds a word_request bit to check")
        if counts["wrong"]:
            failures.append(f"lane {index}: word_request nets wrong in {counts['wrong']} patterns")
        if counts["changed"] < CHANGED_PATTERNS_AT_LEAST:
            failures.append(f"lane {index}: word_request changed in {counts['changed']} patterns, "
                            f"fewer than {CHANGED_PATTERNS_AT_LEAST}")
    report["failures"] = failures
    return report


# ==================================================================
# Lanes
# ==================================================================

def analyse_lane(index, context, shared_matches):
    layout, depth = context["layout"], context["depth"]
    prefix = LANE_PREFIX.format(index)
    matches = match_signals(lane_signals(index), context["runs"], context["mask"])
    reach = context["reference"].sink_points([f"{prefix}word_request[{bit}]" for bit in range(4)])
    request_points = set()
    for sinks in reach.values():
        for points in sinks.values():
            request_points |= points
    valid = matches["entry_valid"]["nets"]
    if not valid:
        raise CheckError(f"lane {index}: no layout net equals entry_valid or its complement")
    polarity, children, parent = valid_tree(layout, valid)
    classes = classify_sinks(layout, polarity, children, request_points)
    lane = {"index": index, "matches": matches, "request_points": request_points, "polarity": polarity,
            "children": children, "parent": parent, "classes": classes}
    options = cut_options(layout, polarity, children, parent, classes)
    if not options:
        mixed = sorted(f"{net}: {sink[0]}/{sink[1]}" for (net, sink), value in classes.items()
                       if value[0] == "mixed")
        raise CheckError(f"lane {index}: no cut on the entry_valid nets; sinks that also feed other logic: {mixed}")

    def pick(entry, wanted):
        nets = [net for net, net_polarity in entry["nets"] if net_polarity == wanted]
        if not nets:
            return None
        return min(nets, key=lambda net: (depth.get(net, 0), len(layout.sinks.get(net, ())), net))

    sources = weight_sources(matches, shared_matches, pick)
    missing = [bit for bit in range(5) if not any(key[0] == bit for key in sources)]
    if missing:
        raise CheckError(f"lane {index}: neither nets nor bits found for weight bits {missing}")
    lane["sources"] = sources
    proposals = []
    for option in options:
        leaves = {}
        for wanted, value in (("true", VARIABLE[0]), ("complement", FULL ^ VARIABLE[0])):
            nets = [net for net in option["readable"] if polarity[net] == wanted]
            if nets:
                leaves[value] = ("net", min(nets, key=lambda net: (tree_level(net, parent), net)))
        for (bit, wanted), source in sources.items():
            leaves[VARIABLE[bit + 1] ^ (FULL if wanted == "complement" else 0)] = source
        circuit = search_gates(target_function(option["polarity"]), leaves, context["kinds"], depth)
        if circuit is None:
            continue
        steps, output = circuit_steps(index, circuit)
        proposals.append({"option": option, "circuit": circuit, "steps": steps, "output": output,
                          "cost": (len(option["pins"]),) + circuit.cost()})
    if not proposals:
        raise CheckError(f"lane {index}: no gate tree from the spare kinds")
    proposals.sort(key=lambda proposal: (proposal["cost"], proposal["option"]["net"]))
    lane["proposals"] = proposals
    lane["chosen"] = proposals[0]
    if proposals[0]["cost"][2] > CLUSTERS_AT_MOST:
        raise CheckError(f"lane {index}: the fewest gates need {proposals[0]['cost'][2]} clusters")
    return lane


# ==================================================================
# Report
# ==================================================================

def short(kind):
    return kind.replace("sky130_fd_sc_hd__", "")


def describe_net(layout, netlist, net):
    driver = layout.drivers.get(net)
    if driver is None:
        source = "no driver"
    elif driver[0].startswith("<"):
        source = "input port"
    else:
        source = f"{short(netlist.cells[driver[0]].kind)} {driver[0]}/{driver[1]}"
    sinks = []
    for cell, pin in layout.sinks.get(net, ()):
        kind = "port" if cell.startswith("<") else short(netlist.cells[cell].kind)
        sinks.append(f"{cell}/{pin} ({kind})")
    physical = [f"{cell}/{pin} ({short(netlist.cells[cell].kind)})"
                for cell, pin in layout.physical_sinks.get(net, ())]
    text = f"driver {source}; sinks {', '.join(sinks) if sinks else 'none'}"
    if physical:
        text += f"; pins without function {', '.join(physical)}"
    return text


def summarize(keys, limit=4):
    groups = {}
    for key in sorted(keys):
        name = key.split(":", 1)[1]
        groups.setdefault(re.sub(r"\[\d+\]", "[*]", name), []).append(name)
    ranked = sorted(groups.items(), key=lambda item: (-len(item[1]), item[0]))
    parts = [f"{pattern} ({len(names)})" for pattern, names in ranked]
    return ", ".join(parts[:limit]) + (f", {len(parts) - limit} more groups" if len(parts) > limit else "")


def lane_report(lane, context, lines):
    layout, netlist, depth = context["layout"], context["layout_netlist"], context["depth"]
    lines.append(f"Lane {lane['index']} ({LANE_PREFIX.format(lane['index'])[:-1]})")
    lines.append("  nets equal to reference signals (polarity, net, driver, sinks):")
    for entry in lane["matches"].values():
        if not entry["nets"]:
            lines.append(f"    {entry['label']:<16} no net{': ' + entry['note'] if entry['note'] else ''}")
        for net, polarity in entry["nets"]:
            lines.append(f"    {entry['label']:<16} {polarity:<10} {net}: {describe_net(layout, netlist, net)}")
    lines.append(f"  reference points behind word_request[3:0]: {len(lane['request_points'])}")
    lines.append("  entry_valid nets and the sinks that leave them:")
    polarity, children, parent = lane["polarity"], lane["children"], lane["parent"]
    for net in sorted(polarity, key=lambda name: (tree_level(name, parent), name)):
        lines.append(f"    {net} ({polarity[net]}, level {tree_level(net, parent)}, depth {depth.get(net, 0)})")
        for sink in layout.sinks.get(net, ()):
            if sink in children[net]:
                lines.append(f"      {sink[0]}/{sink[1]} passes to {children[net][sink]}")
            else:
                kind, total, inside = lane["classes"][(net, sink)]
                lines.append(f"      {sink[0]}/{sink[1]} {kind}: reaches {total} points, "
                             f"{inside} behind word_request")
    lines.append("  cut options (pins, gates, clusters, depth):")
    for proposal in lane["proposals"]:
        option = proposal["option"]
        mark = "*" if proposal is lane["chosen"] else " "
        counts = " ".join(f"{kind}x{count}" for kind, count in sorted(proposal["circuit"].counts.items()))
        tie = " TIE" if proposal["circuit"].tie else ""
        pins = ", ".join(f"{cell}/{pin}" for _, (cell, pin) in option["pins"])
        lines.append(f"   {mark} at {option['net']} ({option['polarity']}): {proposal['cost']} "
                     f"{counts}{tie}; moves {pins}")
    chosen = lane["chosen"]
    lines.append("  proposal:")
    for number, step in enumerate(chosen["steps"], 1):
        pins = " ".join(f"{pin}={net}" for pin, net in step["pins"].items())
        lines.append(f"    step {number} {step['kind']:<5} {pins}")
    for net, (cell, pin) in chosen["option"]["pins"]:
        lines.append(f"    cut {cell}/{pin}: leaves {net} ({polarity[net]} entry_valid) for {chosen['output']}")
    lines.append("  inputs read by the proposal:")
    labels = {}
    for entry in list(lane["matches"].values()) + list(context["shared"].values()):
        for net, net_polarity in entry["nets"]:
            labels.setdefault(net, f"{entry['label']} {net_polarity}")
    new_nets = {step["pins"][pin] for step in chosen["steps"] for pin in step["pins"]
                if step["kind"] == TIE_KIND[0] or pin == SPARE_KINDS[step["kind"]][2]}
    read = []
    for step in chosen["steps"]:
        for pin, net in step["pins"].items():
            if net not in new_nets and net not in read:
                read.append(net)
    for net in read:
        keys = layout.fanin(net)
        lines.append(f"    {net} ({labels.get(net, '?')}): depth {depth.get(net, 0)}, "
                     f"from {len(keys)} free variables: {summarize(keys)}")


def run(options, started):
    lines = []
    mask = (1 << options.patterns) - 1
    layout_netlist = Netlist(options.layout)
    reference_netlist = Netlist(options.reference)
    kinds, macros = read_cell_kinds([layout_netlist, reference_netlist])
    layout = LayoutModel(layout_netlist, kinds, macros)
    reference = ReferenceModel(reference_netlist, kinds, macros)
    patched_reference = ReferenceModel(patch_reference(reference_netlist), kinds, macros)
    inputs = (provenance(options.layout), provenance(options.reference))
    lines.append("Trial cut points: an entry of weight zero makes no bank queue request")
    lines.append(f"layout    {inputs[0]}: {len(layout_netlist.cells)} cells, {len(layout.logic)} logic, "
                 f"{layout_netlist.unconnected} without connections")
    lines.append(f"reference {inputs[1]}: {len(reference_netlist.cells)} cells and assignments")

    # Free variables and compare points
    layout_keys, reference_keys = layout.free_keys(), reference.free_keys()
    unmatched = sorted(layout_keys ^ reference_keys)
    if unmatched:
        raise CheckError(f"{len(unmatched)} free variables in one netlist only, first {unmatched[:5]}")
    registers = sorted(key for key in layout_keys if key.startswith("register:"))
    lines.append(f"registers: {len(registers)} matched; a layout register named <bit>$_<kind>_ "
                 f"holds the reference register bit <bit>")
    kinds_of_keys = {}
    for key in layout_keys:
        kind = key.split(":", 1)[0]
        kinds_of_keys[kind] = kinds_of_keys.get(kind, 0) + 1
    lines.append(f"free variables in both netlists: {len(layout_keys)} ("
                 + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds_of_keys.items())) + ")")
    only_reference = sorted(set(reference.points) - set(layout.points))
    if only_reference:
        raise CheckError(f"compare points missing in the layout: {only_reference[:5]}")
    shared = set(layout.points) & set(reference.points)
    only_layout = sorted(set(layout.points) - shared)
    lines.append(f"compare points: {len(shared)} in both; layout only: {', '.join(only_layout) or 'none'}; "
                 f"layout scan pins {len(layout.own_points)}")

    # Patterns: the weight bits' own sources are biased towards zero in the
    # upper half, so that zero weights are common enough to be seen. The
    # sources that entry_valid also reads (the word selects) stay uniform,
    # as biasing them would make valid entries rare.
    biased, valid = set(), set()
    for lane in range(LANES):
        prefix = LANE_PREFIX.format(lane)
        valid |= reference.fanin(f"{prefix}entry_valid")
        for bit in range(5):
            biased |= reference.fanin(f"{prefix}weight[{bit}]")
    biased -= valid
    runs = []
    for seed in SEEDS:
        free = free_values(sorted(layout_keys), seed, biased, options.patterns)
        run_values = {"seed": seed, "free": free, "layout": layout.evaluate(free, mask),
                      "reference": reference.evaluate(free, mask),
                      "patched_reference": patched_reference.evaluate(free, mask)}
        runs.append(run_values)
    runs[0]["signatures"] = Signatures(runs[0]["layout"], mask)
    lines.append(f"patterns: {len(SEEDS)} runs of {options.patterns} (seeds {', '.join(map(str, SEEDS))}); "
                 f"in the upper half the {len(biased)} free variables behind only the weights are 1 in "
                 f"{1 << BIAS_WORDS}")
    unknown = set()
    for run_values in runs:
        mismatches = compare_models(layout, run_values["layout"], reference, run_values["reference"], shared, mask)
        if mismatches:
            raise CheckError(f"seed {run_values['seed']}: layout differs from the reference at "
                             f"{len(mismatches)} points, first {first_mismatches(mismatches)}")
        unknown |= {key for key in shared if point_value(reference, run_values["reference"], key, mask)[1]}
    lines.append(f"baseline: the layout equals the reference at all {len(shared)} points in all {len(runs)} runs; "
                 f"points with unknown reference patterns: {len(unknown)}")
    changed = set()
    for run_values in runs:
        changed |= {key for key, _ in compare_models(reference, run_values["reference"], patched_reference,
                                                     run_values["patched_reference"], shared, mask)}
    lines.append(f"the changed reference differs at {len(changed)} points")

    # Lanes
    context = {"layout": layout, "layout_netlist": layout_netlist, "reference": reference,
               "patched_reference": patched_reference, "kinds": kinds, "macros": macros, "mask": mask,
               "runs": runs, "depth": layout.depths()}
    shared_matches = match_signals(SHARED_SIGNALS, runs, mask)
    context["shared"] = shared_matches
    lines.append("")
    lines.append("Shared signals (polarity, net, driver, sinks):")
    for entry in shared_matches.values():
        if not entry["nets"]:
            lines.append(f"  {entry['label']:<16} no net {entry['note']}")
        for net, polarity in entry["nets"]:
            description = describe_net(layout, layout_netlist, net)
            lines.append(f"  {entry['label']:<16} {polarity:<10} {net}: {description}")
    lanes = [analyse_lane(index, context, shared_matches) for index in range(LANES)]
    context["lanes"] = lanes
    for lane in lanes:
        lines.append("")
        lane_report(lane, context, lines)

    # Proposal
    os.makedirs(options.out, exist_ok=True)
    proposal_path = os.path.join(options.out, "trial_cut_points.tsv")
    write_proposal(proposal_path, lanes, inputs)
    totals = {}
    for lane in lanes:
        for step in lane["chosen"]["steps"]:
            totals[step["kind"]] = totals.get(step["kind"], 0) + 1
    lines.append("")
    lines.append(f"proposal {proposal_path}: "
                 + ", ".join(f"{kind} {count}" for kind, count in sorted(totals.items()))
                 + f"; cut pins {sum(len(lane['chosen']['option']['pins']) for lane in lanes)}")

    # Self-check, good and bad proposals
    failures = []
    plans = read_proposal(proposal_path)
    report = check_proposal(context, plans)
    lines.append("")
    lines.append("Self-check")
    if report["failures"]:
        failures += report["failures"]
        lines += [f"  FAIL {failure}" for failure in report["failures"]]
    else:
        lines.append(f"  PASS the proposal equals the changed reference at all {len(shared)} points in "
                     f"{len(runs)} runs; layout-only points unchanged")
    for lane in lanes:
        counts = report["requests"][lane["index"]]
        points = lane["request_points"] & report["changed_points"]
        before = max([context["depth"].get(layout.points[key][0], 0) for key in points] or [0])
        after = max([report["depths"].get(layout.points[key][0], 0) for key in points] or [0])
        chosen = lane["chosen"]
        cut_net = chosen["option"]["pins"][0][0]
        lines.append(f"  lane {lane['index']}: word_request changed in {counts['changed']} of "
                     f"{len(runs) * options.patterns} patterns, its {counts['nets'] // len(runs)} layout nets "
                     f"wrong in {counts['wrong']}; {len(points)} points changed")
        lines.append(f"    levels: {cut_net} {context['depth'].get(cut_net, 0)}, {chosen['output']} "
                     f"{report['depths'].get(chosen['output'], 0)}; deepest changed point "
                     f"{before} before, {after} after")
    behind = set()
    for lane in lanes:
        behind |= lane["request_points"]
    lines.append(f"  points changed by the proposal: {len(report['changed_points'])}; "
                 f"by the changed reference: {len(changed)}; behind any word_request: {len(behind)}")
    if report["changed_points"] != changed:
        failures.append("the proposal and the changed reference change different points")
        lines.append("  FAIL the proposal and the changed reference change different points")
    for label, bad in bad_proposals(plans, lanes):
        bad_report = check_proposal(context, bad)
        if bad_report["failures"]:
            lines.append(f"  bad proposal, {label}: fails as it should: {bad_report['failures'][0]}")
        else:
            failures.append(f"bad proposal, {label}, passes the check")
            lines.append(f"  FAIL bad proposal, {label}, passes the check")
    lines.append("")
    lines.append(f"run time {time.time() - started:.0f} s")
    lines.append("RESULT " + ("PASS" if not failures else "FAIL"))
    report_path = os.path.join(options.out, "trial_cut_points.txt")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"report {report_path}")
    return 0 if not failures else 1


def bad_proposals(plans, lanes):
    """The proposal with one cut sink left in place, and with a weight read from another lane."""
    first = lanes[0]
    left = copy.deepcopy(plans)
    old, cell, pin = left[first["index"]]["cuts"].pop(0)
    yield f"{cell}/{pin} left on {old}", left
    wrong = copy.deepcopy(plans)
    other = lanes[1]["sources"]
    for (bit, polarity), source in sorted(first["sources"].items(), reverse=True):
        if source[0] != "net" or (bit, polarity) not in other or other[(bit, polarity)][0] != "net":
            continue
        for step in wrong[first["index"]]["steps"].values():
            for step_pin, net in step["pins"].items():
                if net == source[1]:
                    step["pins"][step_pin] = other[(bit, polarity)][1]
                    yield (f"lane {first['index']} weight[{bit}] read from lane {lanes[1]['index']} "
                           f"({net} -> {other[(bit, polarity)][1]})"), wrong
                    return
    raise CheckError("no weight input to swap for the bad proposal")


# ==================================================================
# Main
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", default=LAYOUT_NETLIST, help="layout netlist (default: build/eco/eco.v)")
    parser.add_argument("--reference", required=True, help="equivalence reference netlist, neuro_tile.ref.v")
    parser.add_argument("--out", required=True, help="directory for the proposal and the report")
    parser.add_argument("--patterns", type=int, default=PATTERNS, help="patterns per run, a multiple of 16")
    options = parser.parse_args()
    if options.patterns % 16 or options.patterns <= 0:
        parser.error("--patterns must be a positive multiple of 16")
    started = time.time()
    try:
        return run(options, started)
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
