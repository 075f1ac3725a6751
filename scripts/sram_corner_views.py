#!/usr/bin/env python3
# ------------------------------------------------------------------
# sram_corner_views.py  Slow and fast SRAM views from the typical
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

# ==================================================================
# Settings
# ==================================================================

TYPICAL_CORNER = "tt_025C_1v80"
CELL_LIBRARY   = "sky130_fd_sc_hd__{}.lib"

CORNERS = {
    "slow": {"name": "ss_100C_1v60", "voltage": "1.60", "temperature": "100", "bound": "high"},
    "fast": {"name": "ff_n40C_1v95", "voltage": "1.95", "temperature": "-40", "bound": "low"},
}

# Measured arcs: cell, input pin, output pin
MEASURED_ARCS = [
    ("sky130_fd_sc_hd__dfxtp_1", "CLK", "Q"),
    ("sky130_fd_sc_hd__buf_4", "A", "X"),
    ("sky130_fd_sc_hd__nand2_1", "A", "Y"),
    ("sky130_fd_sc_hd__nand2_1", "B", "Y"),
    ("sky130_fd_sc_hd__inv_2", "A", "Y"),
]
DELAY_TABLES      = ("cell_rise", "cell_fall")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")

# Points of measurement: the input transitions and loads of the SRAM
# views' own delay tables, with the lowest transitions raised to the
# first index of the cell tables, since the tables are interpolated and
# never extrapolated. The ss library has a grid of its own, so the
# tables are read at these points and not at shared grid points.
MEASURE_TRANSITIONS = (0.01, 0.04)               # ns
MEASURE_LOADS       = (0.0017225, 0.00689, 0.02756)   # pF

DELAY_TYPES       = {"combinational", "rising_edge", "falling_edge"}
SETUP_TYPES       = {"setup_rising", "setup_falling"}
HOLD_TYPES        = {"hold_rising", "hold_falling"}
CLOCK_CHECK_TYPES = {"min_pulse_width", "minimum_period"}

# Groups and attributes that may appear in a cell or pin
CELL_GROUPS           = {"pg_pin", "leakage_power", "memory", "pin", "bus", "bundle",
                         "ff", "ff_bank", "latch", "latch_bank", "statetable"}
PIN_GROUPS            = {"timing", "internal_power", "memory_read", "memory_write", "pin"}
PIN_TIMING_ATTRIBUTES = {"min_period", "min_pulse_width_high", "min_pulse_width_low"}

NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


class LibertyError(Exception):
    pass


# ==================================================================
# Liberty reader
# ==================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+|\\[ \t]*\r?\n|/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>(?:[^\s(){}:;,"\[\]\\]|\[[^\]]*\])+)
""", re.S | re.X)


class Token:
    def __init__(self, kind, text, start, end):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end


class Node:
    def __init__(self, kind, name, start):
        self.kind = kind          # group, simple or complex
        self.name = name
        self.start = start
        self.end = start
        self.args = []
        self.value = []
        self.children = []

    def groups(self, name=None):
        return [c for c in self.children if c.kind == "group" and (name is None or c.name == name)]

    def complexes(self, name):
        return [c for c in self.children if c.kind == "complex" and c.name == name]

    def simple(self, name):
        found = [c for c in self.children if c.kind == "simple" and c.name == name]
        return found[-1] if found else None

    def simple_text(self, name, default=None):
        node = self.simple(name)
        if node is None:
            return default
        return unquote(" ".join(t.text for t in node.value))

    def arg_text(self):
        return ", ".join(unquote(t.text) for t in self.args)


def unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


class Parser:
    def __init__(self, text, source):
        self.text = text
        self.source = source
        self.position = 0
        self.lookahead = None

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def fail(self, position, message):
        raise LibertyError(f"{self.source}:{self.line(position)}: {message}")

    def peek(self):
        if self.lookahead is None:
            self.lookahead = self.scan()
        return self.lookahead

    def next(self):
        token = self.peek()
        self.lookahead = None
        return token

    def scan(self):
        while self.position < len(self.text):
            match = TOKEN.match(self.text, self.position)
            if not match:
                self.fail(self.position, f"unreadable text {self.text[self.position:self.position + 20]!r}")
            self.position = match.end()
            if match.lastgroup != "space":
                return Token(match.lastgroup, match.group(), match.start(), match.end())
        return Token("end", "", len(self.text), len(self.text))

    def statement(self):
        name = self.next()
        if name.kind != "word":
            self.fail(name.start, f"expected a name, found '{name.text or 'end of file'}'")
        after = self.next()

        # simple attribute
        if after.text == ":":
            node = Node("simple", name.text, name.start)
            while True:
                token = self.peek()
                if token.text == ";":
                    node.end = self.next().end
                    break
                if token.kind == "end" or token.text == "}":
                    break
                if node.value and "\n" in self.text[node.end:token.start]:
                    break
                node.value.append(self.next())
                node.end = token.end
            if not node.value:
                self.fail(name.start, f"attribute {name.text} has no value")
            return node

        # group or complex attribute
        if after.text != "(":
            self.fail(after.start, f"expected ':' or '(' after {name.text}")
        node = Node("complex", name.text, name.start)
        while True:
            token = self.next()
            if token.text == ")":
                break
            if token.kind == "end" or token.text in "(){};:":
                self.fail(token.start, f"unexpected '{token.text or 'end of file'}' in {name.text}(...)")
            if token.text != ",":
                node.args.append(token)
        node.end = token.end
        if self.peek().text == "{":
            node.kind = "group"
            self.next()
            while self.peek().text != "}":
                if self.peek().kind == "end":
                    self.fail(name.start, f"group {name.text} is not closed")
                node.children.append(self.statement())
            node.end = self.next().end
        elif self.peek().text == ";":
            node.end = self.next().end
        return node


def parse_group_at(text, source, position, name):
    parser = Parser(text, source)
    parser.position = position
    node = parser.statement()
    if node.kind != "group" or node.name != name:
        parser.fail(position, f"expected a {name} group")
    return node, parser


def parse_library(text, source):
    parser = Parser(text, source)
    library = parser.statement()
    if library.kind != "group" or library.name != "library":
        parser.fail(library.start, "the file does not start with a library group")
    if parser.peek().kind != "end":
        parser.fail(parser.peek().start, "text after the library group")
    return library, parser


def numbers(tokens, parser):
    values = []
    for token in tokens:
        for item in unquote(token.text).split(","):
            if item.strip():
                try:
                    values.append(float(item))
                except ValueError:
                    parser.fail(token.start, f"not a number: {item.strip()!r}")
    return values


# ==================================================================
# Ratio measurement
# ==================================================================

def read_cell(text, source, cell):
    match = re.search(r'\bcell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{', text)
    if not match:
        raise LibertyError(f"{source}: no cell {cell}")
    return parse_group_at(text, source, match.start(), "cell")


def find_arc(cell_node, parser, cell, input_pin, output_pin):
    pins = [p for p in cell_node.groups("pin") if p.arg_text() == output_pin]
    if len(pins) != 1:
        parser.fail(cell_node.start, f"{cell} has no single pin {output_pin}")
    arcs = [t for t in pins[0].groups("timing") if t.simple_text("related_pin") == input_pin]
    if len(arcs) != 1:
        parser.fail(pins[0].start, f"{cell} has {len(arcs)} timing arcs {input_pin} to {output_pin}, expected 1")
    return arcs[0]


def read_table(arc, parser, cell, label, table_name):
    tables = arc.groups(table_name)
    if len(tables) != 1:
        parser.fail(arc.start, f"{cell} {label} has no single {table_name} table")
    table = tables[0]
    parts = {}
    for name in ("index_1", "index_2", "values"):
        found = table.complexes(name)
        if len(found) != 1:
            parser.fail(table.start, f"{cell} {label} {table_name} has no {name}")
        parts[name] = found[0]
    index_1 = numbers(parts["index_1"].args, parser)
    index_2 = numbers(parts["index_2"].args, parser)
    rows = [numbers([token], parser) for token in parts["values"].args]
    if len(rows) != len(index_1) or any(len(row) != len(index_2) for row in rows):
        parser.fail(table.start, f"{cell} {label} {table_name} does not match its index sizes")
    return index_1, index_2, rows


def bracket(index, value, what):
    # Lower position of the index interval that holds the value
    if not index[0] <= value <= index[-1]:
        raise LibertyError(f"{what}: {value:g} lies outside the table index {index[0]:g} to {index[-1]:g}")
    for position in range(len(index) - 1):
        if value <= index[position + 1]:
            return position
    return len(index) - 2


def interpolate(table, transition, load, what):
    index_1, index_2, rows = table
    i = bracket(index_1, transition, what)
    j = bracket(index_2, load, what)
    x = (transition - index_1[i]) / (index_1[i + 1] - index_1[i])
    y = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * y
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * y
    return low + (high - low) * x


def measure_ratios(cells_dir):
    corners = [TYPICAL_CORNER] + [c["name"] for c in CORNERS.values()]
    libraries = {}
    for corner in corners:
        path = os.path.join(cells_dir, CELL_LIBRARY.format(corner))
        with open(path) as handle:
            text = handle.read()
        check_cell_library(text, path, corner)
        libraries[corner] = (text, path)

    samples = []
    for cell, input_pin, output_pin in MEASURED_ARCS:
        label = f"{input_pin}->{output_pin}"
        arcs = {}
        parsers = {}
        for corner in corners:
            text, path = libraries[corner]
            cell_node, parser = read_cell(text, path, cell)
            arcs[corner] = find_arc(cell_node, parser, cell, input_pin, output_pin)
            parsers[corner] = parser
        for table_name in DELAY_TABLES + TRANSITION_TABLES:
            kind = "delay" if table_name in DELAY_TABLES else "transition"
            tables = {c: read_table(arcs[c], parsers[c], cell, label, table_name) for c in corners}
            for transition in MEASURE_TRANSITIONS:
                for load in MEASURE_LOADS:
                    values = {c: interpolate(tables[c], transition, load, f"{c} {cell} {label} {table_name}")
                              for c in corners}
                    typical = values[TYPICAL_CORNER]
                    if typical <= 0:
                        raise LibertyError(f"{cell} {label} {table_name}: typical value {typical} at "
                                           f"{transition} ns, {load} pF gives no ratio")
                    for view, corner in CORNERS.items():
                        value = values[corner["name"]]
                        samples.append({"view": view, "kind": kind, "cell": cell, "arc": label,
                                        "table": table_name, "transition": transition, "load": load,
                                        "typical": typical, "value": value, "ratio": value / typical})
    return samples


def check_cell_library(text, path, corner):
    match = re.search(r'operating_conditions\s*\(\s*"?([\w.]+)"?\s*\)\s*\{([^}]*)\}', text)
    if not match or match.group(1) != corner:
        raise LibertyError(f"{path}: no operating_conditions {corner}")
    if not re.search(r'time_unit\s*:\s*"1ns"', text) or \
            not re.search(r'capacitive_load_unit\s*\(\s*1(\.0*)?\s*,\s*"?pf"?\s*\)', text, re.I):
        raise LibertyError(f"{path}: time unit is not 1ns or load unit is not 1pF")
    expected = [c for c in CORNERS.values() if c["name"] == corner]
    if expected:
        voltage = re.search(r"\bvoltage\s*:\s*([-\d.]+)", match.group(2))
        temperature = re.search(r"\btemperature\s*:\s*([-\d.]+)", match.group(2))
        if not voltage or not temperature or \
                float(voltage.group(1)) != float(expected[0]["voltage"]) or \
                float(temperature.group(1)) != float(expected[0]["temperature"]):
            raise LibertyError(f"{path}: operating conditions differ from {expected[0]['voltage']} V, "
                               f"{expected[0]['temperature']} C")


def spread(samples, view, kind):
    chosen = [s for s in samples if s["view"] == view and s["kind"] == kind]
    low = min(chosen, key=lambda s: s["ratio"])
    high = max(chosen, key=lambda s: s["ratio"])
    return low, high, len(chosen)


def applied_ratios(samples, view):
    ratios = {}
    for kind in ("delay", "transition"):
        low, high, _ = spread(samples, view, kind)
        ratios[kind] = high["ratio"] if CORNERS[view]["bound"] == "high" else low["ratio"]
    if view == "slow" and min(ratios.values()) < 1 or view == "fast" and max(ratios.values()) > 1:
        raise LibertyError(f"{view} ratios {ratios} lie on the wrong side of 1")
    return ratios


def where(sample):
    return (f"{sample['cell']} {sample['arc']} {sample['table']} "
            f"at {sample['transition']:g} ns, {sample['load']:g} pF")


# ==================================================================
# View derivation
# ==================================================================

class ViewEditor:
    def __init__(self, text, parser, view, ratios):
        self.text = text
        self.parser = parser
        self.view = view
        self.corner = CORNERS[view]
        self.ratios = ratios
        self.edits = []
        self.counts = {"delay": 0, "transition": 0, "constraint changed": 0, "constraint kept": 0}

    def fail(self, node, message):
        self.parser.fail(node.start, message)

    def replace(self, token, text):
        if token.text.startswith('"'):
            text = f'"{text}"'
        self.edits.append((token.start, token.end, text))

    def rescale(self, table, scale):
        values = table.complexes("values")
        if len(values) != 1:
            self.fail(table, f"{table.name} table has no single values(...)")
        changed = False
        for token in values[0].args:
            def number(match):
                old = float(match.group())
                new = scale(old)
                return match.group() if new == old else f"{new:.6g}"
            new_text = NUMBER.sub(number, token.text)
            if new_text != token.text:
                self.edits.append((token.start, token.end, new_text))
                changed = True
        return changed

    # library header
    def header(self, library, cell_name):
        if len(library.args) != 1:
            self.fail(library, "the library group has no single name")
        self.replace(library.args[0], f"{cell_name}_{self.corner['name']}_lib")

        conditions = library.groups("operating_conditions")
        if len(conditions) != 1:
            self.fail(library, f"expected one operating_conditions group, found {len(conditions)}")
        condition = conditions[0]
        if len(condition.args) != 1:
            self.fail(condition, "operating_conditions has no single name")
        self.replace(condition.args[0], self.corner["name"])
        for name in ("voltage", "temperature"):
            attribute = condition.simple(name)
            if attribute is None:
                self.fail(condition, f"operating_conditions has no {name}")
            self.replace_value(attribute, self.corner[name])

        default = library.simple("default_operating_conditions")
        if default is None:
            self.edits.append((condition.end, condition.end,
                               f"\n    default_operating_conditions : {self.corner['name']} ;"))
        else:
            self.replace_value(default, self.corner["name"])

        for name, field in (("nom_voltage", "voltage"), ("nom_temperature", "temperature")):
            attribute = library.simple(name)
            if attribute is None:
                self.fail(library, f"library has no {name}")
            self.replace_value(attribute, self.corner[field])

        supplies = set()
        for cell in library.groups("cell"):
            for pg_pin in cell.groups("pg_pin"):
                if pg_pin.simple_text("pg_type") == "primary_power":
                    supplies.add(pg_pin.simple_text("voltage_name"))
        if not supplies:
            self.fail(library, "no pg_pin of pg_type primary_power names the supply")
        for voltage_map in library.complexes("voltage_map"):
            if len(voltage_map.args) != 2:
                self.fail(voltage_map, "voltage_map needs a name and a voltage")
            supply, voltage = voltage_map.args
            if unquote(supply.text) in supplies:
                self.replace(voltage, self.corner["voltage"])
            elif float(unquote(voltage.text)) != 0:
                self.fail(voltage_map, f"voltage_map {supply.text} is neither the primary supply nor ground")
        if not any(unquote(v.args[0].text) in supplies for v in library.complexes("voltage_map")):
            self.fail(library, f"no voltage_map for the supply {', '.join(sorted(supplies))}")

    def replace_value(self, attribute, text):
        first, last = attribute.value[0], attribute.value[-1]
        if first.text.startswith('"'):
            text = f'"{text}"'
        self.edits.append((first.start, last.end, text))

    # cells, pins and timing arcs
    def cell(self, cell):
        for group in cell.groups():
            if group.name not in CELL_GROUPS:
                self.fail(group, f"cell group {group.name} is not known, so its timing cannot be scaled")
            if group.name in ("pin", "bus", "bundle"):
                self.pin(group, None, False)

    def pin(self, pin, direction, clock):
        direction = pin.simple_text("direction", direction)
        clock = pin.simple_text("clock", "true" if clock else "false").lower() == "true"
        label = f"{pin.name} {pin.arg_text()}"
        for attribute in PIN_TIMING_ATTRIBUTES:
            if pin.simple(attribute) is not None:
                self.fail(pin, f"{label}: attribute {attribute} is not scaled by this script")

        checks = set()
        arcs = 0
        for group in pin.groups():
            if group.name not in PIN_GROUPS:
                self.fail(group, f"{label}: group {group.name} is not known, so it cannot be scaled")
            if group.name == "pin":
                arcs += self.pin(group, direction, clock)
            elif group.name == "timing":
                timing_type = self.timing(group, label)
                checks.add(timing_type)
                arcs += timing_type in DELAY_TYPES

        leaf = not pin.groups("pin")
        if clock and leaf and not CLOCK_CHECK_TYPES <= checks:
            missing = " and ".join(sorted(CLOCK_CHECK_TYPES - checks))
            self.fail(pin, f"clock {label} has no {missing} check")
        if direction == "output" and not arcs:
            self.fail(pin, f"output {label} has no timing arc")
        return arcs

    def timing(self, timing, label):
        timing_type = timing.simple_text("timing_type", "combinational")
        related = timing.simple_text("related_pin", "?")
        context = f"{label}, arc from {related} ({timing_type})"
        tables = {}
        for group in timing.groups():
            if group.name in tables:
                self.fail(group, f"{context}: two {group.name} tables")
            tables[group.name] = group

        if timing_type in DELAY_TYPES:
            known = DELAY_TABLES + TRANSITION_TABLES
        elif timing_type in SETUP_TYPES | HOLD_TYPES | CLOCK_CHECK_TYPES:
            known = CONSTRAINT_TABLES
        else:
            self.fail(timing, f"{context}: timing_type {timing_type} is not known, so it cannot be scaled")
        for name, group in tables.items():
            if name not in known:
                self.fail(group, f"{context}: table {name} is not known for this timing_type, "
                                 f"so it cannot be scaled")
        missing = [name for name in known if name not in tables]
        if missing:
            self.fail(timing, f"{context}: no {' or '.join(missing)} table")

        delay = self.ratios["delay"]
        if timing_type in DELAY_TYPES:
            for name in DELAY_TABLES:
                self.rescale(tables[name], lambda v: v * delay)
                self.counts["delay"] += 1
            transition = self.ratios["transition"]
            for name in TRANSITION_TABLES:
                self.rescale(tables[name], lambda v: v * transition)
                self.counts["transition"] += 1
            return timing_type

        # Checks never get looser than the typical view
        if timing_type in HOLD_TYPES or self.view == "slow":
            scale = lambda v: max(v, v * delay)
        else:
            scale = lambda v: v
        for name in CONSTRAINT_TABLES:
            changed = self.rescale(tables[name], scale)
            self.counts["constraint changed" if changed else "constraint kept"] += 1
        return timing_type


def banner(view, ratios, source, cell_name, samples):
    corner = CORNERS[view]
    name = corner["name"]
    delay, transition = ratios["delay"], ratios["transition"]
    bound = "highest" if corner["bound"] == "high" else "lowest"
    count = len([s for s in samples if s["view"] == view and s["kind"] == "delay"])
    at = (", ".join(f"{t:g}" for t in MEASURE_TRANSITIONS) + " ns by "
          + ", ".join(f"{c:g}" for c in MEASURE_LOADS) + " pF")
    if view == "slow":
        checks = [f" * Setup, min_pulse_width, minimum_period and hold: max(v, v x {delay:.4f}).\n"]
    else:
        checks = [" * Setup, min_pulse_width and minimum_period: typical values.\n",
                  f" * Hold: max(v, v x {delay:.4f}), so a negative hold moves toward zero.\n"]
    return ("/*\n"
            f" * Estimated {name} view ({corner['voltage']} V, {corner['temperature']} C) of {cell_name}.\n"
            f" * Generated by sram_corner_views.py from {os.path.basename(source)}.\n"
            f" * Not characterized: the typical tables are scaled by the {name} to {TYPICAL_CORNER}\n"
            f" * ratios of sky130_fd_sc_hd cells ({bound} of {count} delay and {count} transition\n"
            f" * samples on dfxtp_1, buf_4, nand2_1 and inv_2, interpolated at\n"
            f" * {at}).\n"
            f" * Delay tables (cell_rise, cell_fall) x {delay:.4f}.\n"
            f" * Transition tables (rise_transition, fall_transition) x {transition:.4f}.\n"
            + "".join(checks) +
            " * Power tables (internal_power, leakage) are left at typical.\n"
            " */\n")


def derive_view(source, view, ratios, samples):
    with open(source) as handle:
        text = handle.read()
    library, parser = parse_library(text, source)
    cells = library.groups("cell")
    if len(cells) != 1:
        parser.fail(library.start, f"expected one cell, found {len(cells)}")
    cell_name = cells[0].arg_text()

    editor = ViewEditor(text, parser, view, ratios)
    editor.header(library, cell_name)
    editor.cell(cells[0])

    edits = sorted(editor.edits)
    for (start, end, _), (next_start, _, _) in zip(edits, edits[1:]):
        if next_start < end:
            raise LibertyError(f"{source}: overlapping edits at offset {start}")
    output = text
    for start, end, replacement in reversed(edits):
        output = output[:start] + replacement + output[end:]
    output = banner(view, ratios, source, cell_name, samples) + output

    # the result must read back
    parse_library(output, "derived view")
    return output, cell_name, editor.counts


# ==================================================================
# Report
# ==================================================================

def report_text(args, ratios, samples, counts):
    lines = [f"SRAM corner view: {args.corner} ({CORNERS[args.corner]['name']})",
             f"Typical view:     {args.typical}",
             f"Cell libraries:   {args.cells}",
             f"Output:           {args.out}",
             "",
             "Arcs measured: " + ", ".join(f"{c} {i}->{o}" for c, i, o in MEASURED_ARCS),
             "Tables: " + ", ".join(DELAY_TABLES + TRANSITION_TABLES) + ", interpolated at input transitions "
             + ", ".join(f"{t:g}" for t in MEASURE_TRANSITIONS) + " ns and loads "
             + ", ".join(f"{c:g}" for c in MEASURE_LOADS) + " pF",
             f"Libraries: {TYPICAL_CORNER} against " + " and ".join(c["name"] for c in CORNERS.values())]
    lines += ["", f"{'view':5} {'kind':10} {'cell':28} {'arc':8} {'table':16} {'ns':>7} {'pF':>7} "
                  f"{'typical':>9} {'corner':>9} {'ratio':>7}"]
    for s in samples:
        lines.append(f"{s['view']:5} {s['kind']:10} {s['cell']:28} {s['arc']:8} {s['table']:16} "
                     f"{s['transition']:7g} {s['load']:7g} {s['typical']:9.5f} {s['value']:9.5f} {s['ratio']:7.4f}")

    lines += ["", "Spread of the ratios"]
    for view in CORNERS:
        for kind in ("delay", "transition"):
            low, high, count = spread(samples, view, kind)
            name = f"{CORNERS[view]['name']}/{TYPICAL_CORNER} {kind}"
            lines.append(f"  {name:32} min {low['ratio']:.4f} ({where(low)})")
            lines.append(f"  {'':32} max {high['ratio']:.4f} ({where(high)}), {count} samples")

    delay, transition = ratios["delay"], ratios["transition"]
    lines += ["", f"Ratios applied ({CORNERS[args.corner]['bound']} end of the spread)",
              f"  delay tables       x {delay:.4f}   ({counts['delay']} tables)",
              f"  transition tables  x {transition:.4f}   ({counts['transition']} tables)"]
    if args.corner == "slow":
        lines.append(f"  setup, pulse width, period, hold  max(v, v x {delay:.4f})")
    else:
        lines.append("  setup, pulse width, period        typical")
        lines.append(f"  hold                              max(v, v x {delay:.4f})")
    lines.append(f"  constraint tables changed {counts['constraint changed']}, "
                 f"kept at typical {counts['constraint kept']}")
    lines.append("  power tables                      typical")
    return "\n".join(lines) + "\n"


# ==================================================================
# Main
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description="Derive a slow or fast Liberty view of an SRAM macro "
                                                 "from its typical view.")
    parser.add_argument("--typical", required=True, help="typical Liberty view of the macro")
    parser.add_argument("--cells", required=True, help="folder of the sky130_fd_sc_hd Liberty files")
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--out", required=True, help="derived Liberty view")
    parser.add_argument("--report", help="text report of the ratios")
    args = parser.parse_args()

    try:
        samples = measure_ratios(args.cells)
        ratios = applied_ratios(samples, args.corner)
        output, cell_name, counts = derive_view(args.typical, args.corner, ratios, samples)
        report = report_text(args, ratios, samples, counts)
        with open(args.out, "w") as handle:
            handle.write(output)
        if args.report:
            with open(args.report, "w") as handle:
                handle.write(report)
    except (LibertyError, OSError, ValueError) as error:
        print(f"sram_corner_views: error: {error}", file=sys.stderr)
        return 1

    print(f"sram_corner_views: {args.corner} view of {cell_name} ({CORNERS[args.corner]['name']}) "
          f"written to {args.out}: delay x {ratios['delay']:.4f}, transition x {ratios['transition']:.4f}, "
          f"{counts['delay'] + counts['transition']} tables scaled, "
          f"{counts['constraint changed']} checks tightened")
    return 0


if __name__ == "__main__":
    sys.exit(main())
