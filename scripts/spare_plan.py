#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_plan.py  Spare cell clusters: plan and reach check
# ------------------------------------------------------------------
"""Plan the spare cell clusters of the tile from the base's routed DEF, or
check the spares of a finished layout, by wire length to every logic cell."""

import argparse
import bisect
import glob
import heapq
import math
import os
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"
NOT_LOGIC = re.compile(r"(fill|decap|tap\w*|\w*diode|lpflow_decapkapwr)_\d+$")
FILL = re.compile(r"fill_\d+$")
SPARE_NAME = re.compile(r"spare_(c\d+)_(\w+)$")

EDGE_COLUMNS = ["layer", "direction", "x_um", "y_um", "capacity", "demand"]
ROUTE_LAYERS = ("met1", "met2", "met3", "met4", "met5")
GCELL_UM = 6.9
FULL_SHARE = 0.95

# Kinds of one cluster by class, as flow/spares.tcl places them
SPARE_KINDS = {
    "inv":   ("inv_1", "inv_4"),
    "nand2": ("nand2_1", "nand2_2"),
    "nor2":  ("nor2_1", "nor2_2"),
    "nand4": ("nand4_1", "nand4_2"),
    "a21oi": ("a21oi_1", "a21oi_2"),
    "o21ai": ("o21ai_1", "o21ai_2"),
    "mux2":  ("mux2_1", "mux2_2"),
    "xor2":  ("xor2_1", "xor2_2"),
}
DIODE_CELL = "diode_2"
TIE_CELL = "conb_1"
TIE_PADDING = 2

# 2% of the base's 42,746 instances (taps and fill not counted)
SPARE_BUDGET = 854

WEST_COLUMN = ("u_integrate.axon_map_ram.u_macro", "u_integrate.synapse_ram0.u_macro",
               "u_integrate.synapse_ram1.u_macro")
ACCUMULATORS = tuple(f"u_integrate.accum_ram{index}.u_macro" for index in range(4))
SYNAPSE_NORTH = "u_integrate.synapse_ram0.u_macro"
SYNAPSE_SOUTH = "u_integrate.synapse_ram1.u_macro"

# The lane channel runs over the core's height, past both of its edges
BEYOND_CORE = 10 ** 9
CHANNEL_PREFIXES = ("u_integrate.u_scatter.", "u_integrate.g_lane")

# The plan reaches one gcell short of the limit, as legalizing may move
# a cluster's mean into the next gcell
PLAN_MARGIN_UM = GCELL_UM

# One candidate per 2 by 2 gcells keeps the reach tables near 100 MB
CANDIDATE_BLOCK = 2

# Shifts of the diamond lattice starts, in reach radii
LATTICE_SHIFTS = ((0, 0), (0.5, 0), (1, 0), (1.5, 0), (0, 0.5), (0.5, 0.5), (1, 0.5), (1.5, 0.5))


# ==================================================================
# Inputs
# ==================================================================

class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.fill_count = 0
        self.unplaced = []


def read_def(path):
    layout = Layout(path)
    declared = None
    counted = 0
    statement = []
    in_components = False
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if in_components:
                if fields[0] == "END":
                    if fields[1:2] != ["COMPONENTS"] or statement:
                        raise ValueError(f"{path}:{number}: COMPONENTS ends inside a statement")
                    finished = True
                    break
                statement.extend(fields)
                if statement[-1] == ";":
                    read_component(layout, statement, path, number)
                    counted += 1
                    statement = []
                continue
            keyword = fields[0]
            if keyword == "UNITS":
                layout.units = read_number(fields, 3, path, number)
            elif keyword == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) < 4:
                    raise ValueError(f"{path}:{number}: unparsed DIEAREA")
                xs, ys = points[0::2], points[1::2]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                layout.rows.append(read_row(fields, path, number))
            elif keyword == "COMPONENTS":
                declared = read_number(fields, 1, path, number)
                in_components = True
    if layout.units is None or layout.die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    if not layout.rows:
        raise ValueError(f"{path}: no ROW statements")
    if not finished:
        raise ValueError(f"{path}: no complete COMPONENTS section")
    if counted != declared:
        raise ValueError(f"{path}: COMPONENTS declares {declared}, holds {counted}")
    if layout.unplaced:
        raise ValueError(f"{path}: {len(layout.unplaced)} components without a place, first {layout.unplaced[0]}")
    return layout


def read_number(fields, position, path, number):
    try:
        return int(fields[position])
    except (IndexError, ValueError):
        raise ValueError(f"{path}:{number}: unparsed {fields[0]} statement") from None


def read_row(fields, path, number):
    # ROW name site x y orient DO count BY lines STEP step_x step_y ;
    try:
        if fields[6] != "DO" or fields[8] != "BY" or fields[10] != "STEP":
            raise ValueError
        x, y, count, lines = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[9])
        step_x, step_y = int(fields[11]), int(fields[12])
    except (IndexError, ValueError):
        raise ValueError(f"{path}:{number}: unparsed ROW") from None
    if lines != 1 or step_y != 0:
        raise ValueError(f"{path}:{number}: only horizontal rows one site high are read")
    return (x, y, count, step_x)


def read_component(layout, tokens, path, number):
    if tokens[0] != "-" or len(tokens) < 4:
        raise ValueError(f"{path}:{number}: unparsed component {' '.join(tokens[:4])}")
    name, master = tokens[1], tokens[2]
    if master.startswith(CELL_PREFIX) and FILL.match(master, len(CELL_PREFIX)):
        layout.fill_count += 1
        return
    for status in ("PLACED", "FIXED", "COVER"):
        if status in tokens:
            at = tokens.index(status)
            try:
                if tokens[at + 1] != "(" or tokens[at + 4] != ")":
                    raise ValueError
                x, y, orient = int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5]
            except (IndexError, ValueError):
                raise ValueError(f"{path}:{number}: unparsed place of {name}") from None
            layout.components.append((name, master, x, y, orient))
            return
    layout.unplaced.append(name)


def read_sizes(paths):
    """SIZE of each MACRO in the LEF files, in um."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    sizes[macro] = (float(fields[1]), float(fields[3].rstrip(";")))
                    macro = None
    if not sizes:
        raise ValueError(f"no MACRO sizes in {', '.join(paths)}")
    return sizes


def read_fill(path, floor):
    """Route fill of each gcell: demand over capacity summed over met1..met5."""
    totals = {}
    header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != EDGE_COLUMNS:
                    raise ValueError(f"{path}:{number}: header {fields}, not {EDGE_COLUMNS}")
                header = fields
                continue
            if len(fields) != len(EDGE_COLUMNS):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, not {len(EDGE_COLUMNS)}")
            if fields[0] not in ROUTE_LAYERS:
                raise ValueError(f"{path}:{number}: layer {fields[0]}, not one of {' '.join(ROUTE_LAYERS)}")
            try:
                x = round(float(fields[2]) * floor.units) - floor.origin[0]
                y = round(float(fields[3]) * floor.units) - floor.origin[1]
                capacity, demand = float(fields[4]), float(fields[5])
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed numbers") from None
            column, row = round(x / floor.gcell), round(y / floor.gcell)
            # Corners printed to 1 nm
            if abs(column * floor.gcell - x) > 1 or abs(row * floor.gcell - y) > 1:
                raise ValueError(f"{path}:{number}: corner off the {GCELL_UM} um gcell grid")
            if not (0 <= column < floor.columns and 0 <= row < floor.rows):
                raise ValueError(f"{path}:{number}: gcell outside the die")
            bit = floor.grid.bit(column, row)
            capacity_sum, demand_sum = totals.get(bit, (0.0, 0.0))
            totals[bit] = (capacity_sum + capacity, demand_sum + demand)
    if not totals:
        raise ValueError(f"{path}: no edges")
    return totals


def is_full(capacity, demand):
    # A gcell without capacity counts as full
    return capacity <= 0 or demand / capacity > FULL_SHARE


# ==================================================================
# Gcell grid
# ==================================================================

class Grid:
    """Gcells as the bits of one integer, row by row, each row followed by
    a guard bit that keeps a step from wrapping to the next row."""

    def __init__(self, columns, rows, cells=None, open_cells=None):
        self.columns = columns
        self.rows = rows
        self.stride = columns + 1
        if cells is None:
            row_bits = (1 << columns) - 1
            cells = 0
            for row in range(rows):
                cells |= row_bits << (row * self.stride)
        self.cells = cells
        self.open = cells if open_cells is None else open_cells

    def bit(self, column, row):
        return row * self.stride + column

    def place(self, bit):
        return bit % self.stride, bit // self.stride

    def window(self, first_row, last_row, first_column, last_column):
        """Part of the grid as a grid of its own."""
        part = Grid(last_column - first_column, last_row - first_row, 0, 0)
        part.cells = self.cut(self.cells, part, first_row, first_column)
        part.open = self.cut(self.open, part, first_row, first_column)
        return part

    def cut(self, mask, part, first_row, first_column):
        """A mask of this grid in the bits of a window."""
        keep = (1 << part.columns) - 1
        # Rows of the window first, so that each line shifts a short integer
        mask = (mask >> (first_row * self.stride)) & ((1 << (part.rows * self.stride)) - 1)
        result = 0
        for row in range(part.rows):
            line = (mask >> (row * self.stride + first_column)) & keep
            result |= line << (row * part.stride)
        return result

    def paste(self, mask, part, first_row, first_column):
        """A mask of a window in the bits of this grid."""
        keep = (1 << part.columns) - 1
        result = 0
        for row in range(part.rows):
            line = (mask >> (row * part.stride)) & keep
            result |= line << ((first_row + row) * self.stride + first_column)
        return result

    def spread(self, sources, steps=None):
        """Gcells first reached at each step, on a Manhattan path through
        open gcells. A blocked gcell can be reached but not left, unless it
        is a source."""
        reached = front = sources & self.cells
        leaving = self.open | sources
        stride = self.stride
        step = 0
        while front:
            yield step, front
            if step == steps:
                return
            moving = front & leaving
            grown = (moving << 1) | (moving >> 1) | (moving << stride) | (moving >> stride)
            front = grown & self.cells & ~reached
            reached |= front
            step += 1

    def distances(self, sources, targets):
        """Steps from the nearest source to each target gcell reached."""
        found = {}
        for step, front in self.spread(sources):
            hits = front & targets
            if hits:
                for bit in bit_positions(hits):
                    found[bit] = step
        return found


def bit_positions(mask):
    text = bin(mask)[:1:-1]
    positions = []
    at = text.find("1")
    while at >= 0:
        positions.append(at)
        at = text.find("1", at + 1)
    return positions


class Floor:
    """Die, gcells, macros and cells of a DEF in database units."""

    def __init__(self, layout, cell_sizes, macro_sizes):
        self.layout = layout
        self.units = layout.units
        self.gcell = round(GCELL_UM * layout.units)
        self.origin = layout.die[:2]
        self.columns = -(-(layout.die[2] - layout.die[0]) // self.gcell)
        self.rows = -(-(layout.die[3] - layout.die[1]) // self.gcell)
        self.macros = {}
        self.logic = []
        self.spares = []
        self.others = []
        for name, master, x, y, orient in layout.components:
            swap = orient in ("E", "W", "FE", "FW")
            if master in macro_sizes:
                width, height = self.size_in_units(macro_sizes[master], swap)
                self.macros[name] = (x, y, x + width, y + height)
                continue
            if master not in cell_sizes:
                raise ValueError(f"{layout.path}: no LEF size for master {master} of {name}")
            width, height = self.size_in_units(cell_sizes[master], swap)
            cell = (name, x, y, x + width, y + height)
            if name.startswith("spare_"):
                self.spares.append(cell)
            elif NOT_LOGIC.match(master, len(CELL_PREFIX)):
                self.others.append(cell)
            else:
                self.logic.append(cell)
        self.grid = Grid(self.columns, self.rows)
        blocked = 0
        for x0, y0, x1, y1 in self.macros.values():
            # Blocked: the gcell's centre lies inside the outline
            inside = [index for index in range(self.columns) if 2 * x0 < self.twice_centre(index, 0) < 2 * x1]
            if not inside:
                continue
            row_bits = ((1 << (inside[-1] - inside[0] + 1)) - 1) << inside[0]
            for row in range(self.rows):
                if 2 * y0 < self.twice_centre(row, 1) < 2 * y1:
                    blocked |= row_bits << (row * self.grid.stride)
        self.grid.open = self.grid.cells & ~blocked

    def size_in_units(self, size, swap):
        width, height = round(size[0] * self.units), round(size[1] * self.units)
        return (height, width) if swap else (width, height)

    def twice_centre(self, index, axis):
        """Twice the coordinate of a gcell centre."""
        return 2 * self.origin[axis] + (2 * index + 1) * self.gcell

    def gcell_of(self, x, y):
        column = (x - self.origin[0]) // self.gcell
        row = (y - self.origin[1]) // self.gcell
        if not (0 <= column < self.columns and 0 <= row < self.rows):
            raise ValueError(f"point ({x / self.units:.2f}, {y / self.units:.2f}) um lies outside the die")
        return self.grid.bit(column, row)

    def um(self, value):
        return value / self.units

    def macro(self, name):
        if name not in self.macros:
            raise ValueError(f"{self.layout.path}: no macro {name}")
        return self.macros[name]

    def channel(self):
        """Lane and scatter channel, east of the west SRAM column and west
        of the accumulator SRAMs over the core's height, and the read
        channel between the two synapse SRAMs, where the lanes' entry
        logic is placed."""
        west = max(self.macro(name)[2] for name in WEST_COLUMN)
        east = min(self.macro(name)[0] for name in ACCUMULATORS)
        if west >= east:
            raise ValueError("the west SRAM column reaches past the accumulator SRAMs")
        lower = self.macro(SYNAPSE_SOUTH)
        upper = self.macro(SYNAPSE_NORTH)
        if lower[3] >= upper[1]:
            raise ValueError("the synapse SRAMs leave no channel between them")
        return [(west, -BEYOND_CORE, east, BEYOND_CORE), (min(lower[0], upper[0]), lower[3], west, upper[1])]


def centre(cell):
    _, x0, y0, x1, y1 = cell
    return (x0 + x1) // 2, (y0 + y1) // 2


# ==================================================================
# Distance to the nearest cluster
# ==================================================================

def cell_distances(floor, points, cells):
    """Wire length in um from each cell to its nearest cluster point,
    between gcell centres; None where no path reaches the cell."""
    sources = 0
    for x, y in points:
        sources |= 1 << floor.gcell_of(x, y)
    bits = [floor.gcell_of(*centre(cell)) for cell in cells]
    targets = 0
    for bit in set(bits):
        targets |= 1 << bit
    steps = floor.grid.distances(sources, targets)
    return [steps[bit] * GCELL_UM if bit in steps else None for bit in bits]


def rank(values, share):
    """Nearest-rank percentile of sorted values."""
    return values[max(0, math.ceil(share * len(values)) - 1)]


def distance_lines(distances, limits, label="each logic cell"):
    reached = sorted(value for value in distances if value is not None)
    unreached = len(distances) - len(reached)
    over = sum(value > limit for value, limit in zip(distances, limits) if value is not None) + unreached
    limit_text = "/".join(f"{limit:g}" for limit in sorted(set(limits)))
    lines = [f"distance of {label} to its nearest cluster, {len(distances)} cells "
             f"(wire length: shortest Manhattan path between gcell centres around the macros):"]
    if reached:
        lines += [
            f"  max     {reached[-1]:7.1f} um",
            f"  p99     {rank(reached, 0.99):7.1f} um",
            f"  median  {rank(reached, 0.50):7.1f} um",
        ]
    lines.append(f"  over its limit ({limit_text} um): {over} cells ({unreached} with no path at all)")
    return lines, over, (reached[-1] if reached else None)


def all_distance_lines(floor, channel, distances, args):
    limits = cell_limits(floor, channel, args)
    lines, over, longest = distance_lines(distances, limits)
    inside = [index for index, limit in enumerate(limits) if limit == args.channel_limit]
    channel_text, _, channel_longest = distance_lines([distances[index] for index in inside],
                                                      [limits[index] for index in inside],
                                                      f"each logic cell in the channels, limit {args.channel_limit:g} um,")
    return lines + channel_text, over, longest, channel_longest


def in_channel(x, y, channel):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in channel)


def classify(x, y, channel):
    return "strong" if in_channel(x, y, channel) else "normal"


def channel_line(floor, channel):
    lane = [cell for cell in floor.logic if cell[0].startswith(CHANNEL_PREFIXES)]
    inside = sum(in_channel(*centre(cell), channel) for cell in lane)
    (x0, _, x1, _), (read_x0, read_y0, read_x1, read_y1) = channel
    return (f"lane and scatter channel: x {floor.um(x0):.2f}..{floor.um(x1):.2f} um over the core's height, and "
            f"the read channel between the synapse SRAMs, x {floor.um(read_x0):.2f}..{floor.um(read_x1):.2f} um, "
            f"y {floor.um(read_y0):.2f}..{floor.um(read_y1):.2f} um; {inside} of {len(lane)} lane and scatter "
            f"logic cells (u_integrate.u_scatter.*, u_integrate.g_lane*) lie in them")


def cell_limits(floor, channel, args):
    """Limit of each logic cell: the channel's in the channels."""
    return [args.channel_limit if in_channel(*centre(cell), channel) else args.limit for cell in floor.logic]


# ==================================================================
# Free sites
# ==================================================================

class Sites:
    """Row sites as bytes, 1 where free."""

    def __init__(self, floor):
        rows = floor.layout.rows
        widths = {row[3] for row in rows}
        if len(widths) != 1:
            raise ValueError(f"rows of several site widths: {sorted(widths)}")
        self.width = widths.pop()
        heights = sorted({row[1] for row in rows})
        steps = {b - a for a, b in zip(heights, heights[1:])}
        self.height = min(steps) if steps else None
        if self.height is None or any(step % self.height for step in steps):
            raise ValueError("rows off a common row pitch")
        self.x0 = min(row[0] for row in rows)
        self.y0 = heights[0]
        if any((row[0] - self.x0) % self.width for row in rows):
            raise ValueError("rows off a common site grid")
        self.count = (heights[-1] - self.y0) // self.height + 1
        self.span = max((row[0] - self.x0) // self.width + row[2] for row in rows)
        self.area = bytearray(self.count * self.span)
        for x, y, count, _ in rows:
            start = ((y - self.y0) // self.height) * self.span + (x - self.x0) // self.width
            self.area[start:start + count] = b"\x01" * count
        self.row_area = self.area.count(1)

        # Site columns and rows of each gcell, by site centre
        self.bounds = []
        for column in range(floor.columns + 1):
            edge = 2 * (floor.origin[0] + column * floor.gcell) - 2 * self.x0 - self.width
            self.bounds.append(min(self.span, max(0, -(-edge // (2 * self.width)))))
        self.gcell_rows = [[] for _ in range(floor.rows)]
        for line in range(self.count):
            middle = self.y0 + line * self.height + self.height // 2
            self.gcell_rows[(middle - floor.origin[1]) // floor.gcell].append(line)

    def clear(self, sites, x0, y0, x1, y1):
        """Sites that overlap a rectangle."""
        first_column = max(0, (x0 - self.x0) // self.width)
        last_column = min(self.span, -(-(x1 - self.x0) // self.width))
        first_line = max(0, (y0 - self.y0) // self.height)
        last_line = min(self.count, -(-(y1 - self.y0) // self.height))
        if first_column >= last_column:
            return
        blank = bytes(last_column - first_column)
        for line in range(first_line, last_line):
            start = line * self.span
            sites[start + first_column:start + last_column] = blank

    def clear_gcell(self, sites, column, row):
        low, high = self.bounds[column], self.bounds[column + 1]
        blank = bytes(high - low)
        for line in self.gcell_rows[row]:
            sites[line * self.span + low:line * self.span + high] = blank

    def in_gcell(self, sites, column, row):
        low, high = self.bounds[column], self.bounds[column + 1]
        return sum(sites.count(1, line * self.span + low, line * self.span + high)
                   for line in self.gcell_rows[row])

    def has_run(self, sites, first_column, last_column, row, run):
        low, high = self.bounds[first_column], self.bounds[last_column + 1]
        pattern = b"\x01" * run
        return any(sites.find(pattern, line * self.span + low, line * self.span + high) >= 0
                   for line in self.gcell_rows[row])

    def anchor(self, sites, floor, column, row):
        """Free site of the gcell nearest its centre, lower-left corner."""
        best = None
        centre_x, centre_y = floor.twice_centre(column, 0), floor.twice_centre(row, 1)
        for line in self.gcell_rows[row]:
            middle_y = 2 * self.y0 + (2 * line + 1) * self.height
            for index in range(self.bounds[column], self.bounds[column + 1]):
                if sites[line * self.span + index]:
                    middle_x = 2 * self.x0 + (2 * index + 1) * self.width
                    key = (abs(middle_x - centre_x) + abs(middle_y - centre_y), line, index)
                    if best is None or key < best:
                        best = key
        if best is None:
            return None
        return self.x0 + best[2] * self.width, self.y0 + best[1] * self.height


def cluster_sites(cell_sizes, site_width, units):
    """Sites a cluster needs, and its widest cell, by class."""
    def sites_of(cell):
        master = CELL_PREFIX + cell
        if master not in cell_sizes:
            raise ValueError(f"no LEF size for {master}")
        return -(-round(cell_sizes[master][0] * units) // site_width)

    needs = {}
    for position, kind in enumerate(("normal", "strong")):
        widths = [sites_of(masters[position]) for masters in SPARE_KINDS.values()]
        ends = 2 * sites_of(DIODE_CELL) + sites_of(TIE_CELL) + TIE_PADDING
        needs[kind] = (sum(widths) + ends, max(widths))
    return needs


# ==================================================================
# Plan
# ==================================================================

class Candidate:
    def __init__(self, index, column, row, anchor, kind):
        self.index, self.column, self.row = index, column, row
        self.anchor, self.kind = anchor, kind
        self.offset, self.reach = 0, 0


def find_candidates(floor, sites, room, needs, channel):
    window = {}
    for row in range(floor.rows):
        if not sites.gcell_rows[row]:
            continue
        counts = [sites.in_gcell(room, column, row) for column in range(floor.columns)]
        for column in range(floor.columns):
            if counts[column]:
                window[(column, row)] = sum(counts[max(0, column - 1):column + 2])
    blocks = {}
    for (column, row), free in window.items():
        key = (row // CANDIDATE_BLOCK, column // CANDIDATE_BLOCK)
        blocks.setdefault(key, []).append((-free, row, column))
    candidates = []
    for key in sorted(blocks):
        for negative_free, row, column in sorted(blocks[key]):
            free = -negative_free
            if free < needs["normal"][0]:
                break
            anchor = sites.anchor(room, floor, column, row)
            kind = classify(anchor[0] + sites.width // 2, anchor[1] + sites.height // 2, channel)
            need, widest = needs[kind]
            if free < need or not sites.has_run(room, max(0, column - 1), min(floor.columns - 1, column + 1),
                                                  row, widest):
                continue
            candidates.append(Candidate(len(candidates), column, row, anchor, kind))
            break
    return candidates


def measure_reach(floor, candidates, demand, steps, channel_demand=0, channel_steps=None):
    """Logic gcells within the step limit of each candidate, and those of
    the channels within their own limit, as a mask of the rows around it
    shifted down by the candidate's offset in bits."""
    grid = floor.grid
    # Window columns start on multiples of 32 so that windows are shared
    width = 2 * steps + 1 + 32
    windows = {}
    for candidate in candidates:
        first_row = max(0, candidate.row - steps)
        last_row = min(grid.rows, candidate.row + steps + 1)
        first_column = max(0, (candidate.column - steps) // 32 * 32)
        key = (first_row, last_row, first_column)
        if key not in windows:
            part = grid.window(first_row, last_row, first_column, min(grid.columns, first_column + width))
            windows[key] = (part, grid.cut(demand & ~channel_demand, part, first_row, first_column),
                            grid.cut(channel_demand, part, first_row, first_column))
        part, part_demand, part_channel = windows[key]
        reach = near = 0
        start = 1 << part.bit(candidate.column - first_column, candidate.row - first_row)
        for step, front in part.spread(start, steps):
            reach |= front
            if channel_steps is not None and step <= channel_steps:
                near |= front
        candidate.offset = first_row * grid.stride
        candidate.reach = grid.paste((reach & part_demand) | (near & part_channel), part, 0, first_column)


def greedy_cover(candidates, target):
    """Greedy set cover, lazily updated: a candidate's gain only drops."""
    uncovered = target
    heap = [(-candidate.reach.bit_count(), candidate.index) for candidate in candidates]
    heapq.heapify(heap)
    chosen = []
    while uncovered and heap:
        stale, index = heapq.heappop(heap)
        candidate = candidates[index]
        gain = ((uncovered >> candidate.offset) & candidate.reach).bit_count()
        if gain == 0:
            continue
        if gain == -stale:
            chosen.append(candidate)
            uncovered &= ~(candidate.reach << candidate.offset)
        else:
            heapq.heappush(heap, (-gain, index))
    return chosen


class Search:
    """Sets of clusters over the candidates that reach every target gcell,
    and the moves that make a set smaller."""

    def __init__(self, grid, candidates, target, steps):
        self.grid = grid
        self.candidates = candidates
        self.target = target
        self.steps = steps
        rows = {}
        for candidate in sorted(candidates, key=lambda item: (item.row, item.column)):
            rows.setdefault(candidate.row, []).append(candidate)
        self.by_row = {row: ([item.column for item in items], items) for row, items in rows.items()}
        self.masks = {}
        self.chosen = []

    def mask(self, candidate):
        if candidate.index not in self.masks:
            self.masks[candidate.index] = candidate.reach << candidate.offset
        return self.masks[candidate.index]

    def recount(self):
        once = twice = thrice = 0
        for candidate in self.chosen:
            mask = self.mask(candidate)
            thrice |= twice & mask
            twice |= once & mask
            once |= mask
        self.covered = once & self.target
        self.once = once & ~twice & self.target
        self.twice = twice & ~thrice & self.target

    def only(self, candidate):
        """Target gcells that no other cluster reaches."""
        return self.once & self.mask(candidate)

    def near(self, need):
        """Candidates that reach every gcell of need. Only those within
        the step limit of its first and last gcell can."""
        low = self.grid.place((need & -need).bit_length() - 1)
        high = self.grid.place(need.bit_length() - 1)
        size = need.bit_count()
        parts = {}
        for row in range(max(0, high[1] - self.steps), min(self.grid.rows, low[1] + self.steps + 1)):
            if row not in self.by_row:
                continue
            low_slack = self.steps - abs(row - low[1])
            high_slack = self.steps - abs(row - high[1])
            first = max(low[0] - low_slack, high[0] - high_slack)
            last = min(low[0] + low_slack, high[0] + high_slack)
            if first > last:
                continue
            columns, row_candidates = self.by_row[row]
            for position in range(bisect.bisect_left(columns, first), bisect.bisect_right(columns, last)):
                candidate = row_candidates[position]
                if candidate.offset not in parts:
                    parts[candidate.offset] = need >> candidate.offset
                if (parts[candidate.offset] & candidate.reach).bit_count() == size:
                    yield candidate

    def neighbours(self, candidate):
        reach = 2 * self.steps + 2
        return sorted((other for other in self.chosen if other is not candidate
                       and abs(other.column - candidate.column) + abs(other.row - candidate.row) <= reach),
                      key=lambda other: (abs(other.column - candidate.column) + abs(other.row - candidate.row),
                                         other.row, other.column))

    def replace(self, old, new):
        self.chosen[self.chosen.index(old)] = new
        self.recount()

    def drop(self):
        """Drop clusters that reach nothing alone, the smallest reach first."""
        while True:
            idle = [item for item in self.chosen if not self.only(item)]
            if not idle:
                return
            idle.sort(key=lambda item: ((self.mask(item) & self.target).bit_count(), item.row, item.column))
            self.chosen.remove(idle[0])
            self.recount()

    def merge(self):
        """Replace two clusters by one that reaches all they alone reach."""
        merged = True
        while merged:
            merged = False
            for first in sorted(self.chosen, key=lambda item: (item.row, item.column)):
                for second in self.neighbours(first):
                    first_mask, second_mask = self.mask(first), self.mask(second)
                    need = (self.once & (first_mask | second_mask)) | (self.twice & first_mask & second_mask)
                    replacement = next(self.near(need), None) if need else None
                    if replacement:
                        self.chosen.remove(second)
                        self.replace(first, replacement)
                        merged = True
                        break
                if merged:
                    break

    def absorb(self):
        """Take a cluster out and move its neighbours, each within what it
        alone reaches, over the gcells it leaves; undo if some stay open."""
        for victim in sorted(self.chosen, key=lambda item: (self.only(item).bit_count(), item.row, item.column)):
            if victim not in self.chosen:
                continue
            saved = list(self.chosen)
            self.chosen.remove(victim)
            self.recount()
            open_gcells = self.target & ~self.covered
            neighbours = self.neighbours(victim)
            for _ in range(2):
                for position, neighbour in enumerate(neighbours):
                    if not open_gcells:
                        break
                    best, best_gain = neighbour, (self.mask(neighbour) & open_gcells).bit_count()
                    need = self.only(neighbour)
                    if need:
                        for candidate in self.near(need):
                            gain = (self.mask(candidate) & open_gcells).bit_count()
                            if gain > best_gain:
                                best, best_gain = candidate, gain
                    if best is not neighbour:
                        self.replace(neighbour, best)
                        neighbours[position] = best
                        open_gcells &= ~self.mask(best)
            if open_gcells:
                self.chosen = saved
                self.recount()

    def shift(self):
        """Move each cluster, within what it alone reaches, to overlap the
        gcells that only one other cluster reaches."""
        for _ in range(10):
            moved = False
            for item in sorted(self.chosen, key=lambda item: (item.row, item.column)):
                mask = self.mask(item)
                single = (self.once & ~mask) | (self.twice & mask)

                def score(candidate):
                    other = self.mask(candidate)
                    return (other & single).bit_count(), (other & self.target).bit_count()

                best, best_score = item, score(item)
                need = self.only(item)
                if need:
                    for candidate in self.near(need):
                        if score(candidate) > best_score:
                            best, best_score = candidate, score(candidate)
                if best is not item:
                    self.replace(item, best)
                    moved = True
            if not moved:
                return

    def polish(self, chosen):
        self.chosen = list(chosen)
        self.recount()
        self.drop()
        for _ in range(10):
            count = len(self.chosen)
            for move in (self.merge, self.absorb, self.shift):
                move()
                self.drop()
            if len(self.chosen) == count:
                break
        if self.target & ~self.covered:
            raise ValueError("the cluster search lost a gcell")
        return list(self.chosen)

    def lattice(self, offset_column, offset_row):
        """Candidates nearest the centres of diamonds of the reach radius
        that tile the core, shifted by an offset, plus a greedy cover of
        what they leave."""
        steps = self.steps
        seeds = []
        for first in range(-self.grid.rows // steps - 1, (self.grid.columns + self.grid.rows) // steps + 2):
            for second in range(-self.grid.rows // steps - 1, self.grid.columns // steps + 2):
                column = offset_column + steps * (first + second)
                row = offset_row + steps * (first - second)
                if 0 <= column < self.grid.columns and 0 <= row < self.grid.rows:
                    seed = self.nearest(column, row, steps // 5)
                    if seed is not None and seed not in seeds:
                        seeds.append(seed)
        covered = 0
        for seed in seeds:
            covered |= self.mask(seed)
        return seeds + greedy_cover(self.candidates, self.target & ~covered)

    def packing(self):
        """Target gcells pairwise more than twice the reach apart, picked
        greedily in two orders: no cluster reaches two of them."""
        largest = 0
        for order in ((1, 0), (0, 1)):
            open_gcells = self.target
            picked = 0
            gcells = sorted(bit_positions(self.target),
                            key=lambda bit: [self.grid.place(bit)[axis] for axis in order])
            for bit in gcells:
                if not (open_gcells >> bit) & 1:
                    continue
                picked += 1
                for _, front in self.grid.spread(1 << bit, 2 * self.steps):
                    open_gcells &= ~front
            largest = max(largest, picked)
        return largest

    def nearest(self, column, row, radius):
        best = None
        for line in range(max(0, row - radius), min(self.grid.rows, row + radius + 1)):
            for candidate in self.by_row.get(line, ((), ()))[1]:
                distance = abs(candidate.column - column) + abs(line - row)
                if distance <= radius and (best is None or (distance, line, candidate.column) < best[0]):
                    best = ((distance, line, candidate.column), candidate)
        return best[1] if best else None


def plan(args):
    cell_sizes, macro_sizes = read_kit(args)
    layout = read_def(args.def_file)
    floor = Floor(layout, cell_sizes, macro_sizes)
    if not floor.macros or not floor.logic:
        raise ValueError(f"{args.def_file}: no macros or no logic cells")
    channel = floor.channel()
    fill = read_fill(args.edges, floor)
    sites = Sites(floor)
    steps = int((args.limit - PLAN_MARGIN_UM) / GCELL_UM + 1e-9)
    if steps < 1:
        raise ValueError(f"a limit of {args.limit:g} um is under two gcells")

    # Free area: rows less grown macros less full gcells
    free = bytearray(sites.area)
    halo = round(args.halo * floor.units)
    for x0, y0, x1, y1 in floor.macros.values():
        sites.clear(free, x0 - halo, y0 - halo, x1 + halo, y1 + halo)
    beyond_halos = bytearray(free)
    missing, full_count, full_free = [], 0, 0
    for row in range(floor.rows):
        for column in range(floor.columns):
            bit = floor.grid.bit(column, row)
            if bit not in fill:
                if sites.in_gcell(sites.area, column, row):
                    missing.append((column, row))
            elif is_full(*fill[bit]):
                full_count += 1
                if sites.in_gcell(free, column, row):
                    full_free += 1
                    sites.clear_gcell(free, column, row)
    if missing:
        column, row = missing[0]
        raise ValueError(f"{args.edges}: no edges for {len(missing)} gcells of the rows, first at "
                         f"({column * GCELL_UM:.3f}, {row * GCELL_UM:.3f}) um")

    # Room: free sites that no cell but fill holds
    room = bytearray(free)
    for _, x0, y0, x1, y1 in floor.others + floor.logic + floor.spares:
        sites.clear(room, x0, y0, x1, y1)
    needs = cluster_sites(cell_sizes, sites.width, floor.units)
    candidates = find_candidates(floor, sites, room, needs, channel)
    if not candidates:
        raise ValueError("no gcell has room for a cluster")

    demand = channel_demand = 0
    for cell in floor.logic:
        demand |= 1 << floor.gcell_of(*centre(cell))
        if in_channel(*centre(cell), channel):
            channel_demand |= 1 << floor.gcell_of(*centre(cell))
    channel_steps = int((args.channel_limit - PLAN_MARGIN_UM) / GCELL_UM + 1e-9)
    if channel_steps < 1 or channel_steps > steps:
        raise ValueError(f"a channel limit of {args.channel_limit:g} um is under two gcells or over the limit")
    measure_reach(floor, candidates, demand, steps, channel_demand, channel_steps)
    reachable = 0
    for candidate in candidates:
        reachable |= candidate.reach << candidate.offset
    target = demand & reachable

    # Polish each start, keep the smallest
    search = Search(floor.grid, candidates, target, steps)
    start_lines = []
    chosen = None
    for label, offset in [("greedy cover", None)] + [(f"diamond lattice shifted by {column:g}, {row:g} reach",
                                                       (column, row)) for column, row in LATTICE_SHIFTS]:
        if offset is None:
            start = greedy_cover(candidates, target)
        else:
            start = search.lattice(round(offset[0] * steps), round(offset[1] * steps))
        result = search.polish(start)
        start_lines.append(f"  {label}: {len(start)} clusters, {len(result)} after the moves")
        if chosen is None or len(result) < len(chosen):
            chosen = result
    chosen.sort(key=lambda item: (item.anchor[1], item.anchor[0]))

    area_um2 = sites.width * sites.height / floor.units ** 2
    lines = [
        f"inputs: {args.def_file}, {args.edges}",
        f"kit: {', '.join(args.lef_files)}",
        f"grid: {GCELL_UM} um gcells, {floor.columns} by {floor.rows}; {len(floor.macros)} macros, "
        f"{len(floor.logic)} logic cells (not macro, tap, fill, decap or diode), {layout.fill_count} fill cells",
        f"free area: the rows less each macro outline grown by {args.halo:g} um, less each gcell that "
        f"global route fills above {FULL_SHARE:.0%} (fill: demand summed over met1..met5 over capacity "
        f"summed over met1..met5; no capacity counts as full)",
        f"  {free_area_mm2(free, area_um2):.4f} mm2: {free_area_mm2(sites.area, area_um2):.4f} mm2 of rows, "
        f"less {free_area_mm2(sites.area, area_um2) - free_area_mm2(beyond_halos, area_um2):.4f} mm2 in grown macros, "
        f"less {free_area_mm2(beyond_halos, area_um2) - free_area_mm2(free, area_um2):.4f} mm2 in full gcells",
        f"  {full_count} gcells above {FULL_SHARE:.0%}, {full_free} of them with rows outside the grown macros",
        f"room for a cluster: free sites (fill counts as free) in the rows of its gcell and the gcells "
        f"left and right: {needs['normal'][0]} normal, {needs['strong'][0]} strong, with a run of "
        f"{needs['normal'][1]} or {needs['strong'][1]} sites for the widest cell",
        f"candidates: {len(candidates)}, the roomiest gcell of each {CANDIDATE_BLOCK} by {CANDIDATE_BLOCK}",
        f"reach of a cluster in the search: {steps} gcells ({steps * GCELL_UM:.1f} um), one gcell short of "
        f"the {args.limit:g} um limit for the move of legalizing, and {channel_steps} gcells "
        f"({channel_steps * GCELL_UM:.1f} um) of the {args.channel_limit:g} um limit for cells in the channels",
        f"lower bound at this reach: {search.packing()} clusters (logic gcells pairwise more than twice "
        f"the reach apart by path)",
        f"logic gcells out of reach of every candidate: {(demand & ~reachable).bit_count()}",
        "starts, each followed by moves that merge two clusters into one, move neighbours over a "
        "cluster's gcells to take it out, and shift clusters to overlap, dropping any that reach nothing alone:",
    ] + start_lines + [
        channel_line(floor, channel),
    ]
    return floor, sites, channel, chosen, lines


def free_area_mm2(sites, site_um2):
    return sites.count(1) * site_um2 / 1e6


def plan_mode(args):
    floor, sites, channel, chosen, lines = plan(args)
    kinds = [candidate.kind for candidate in chosen]
    logic = len(SPARE_KINDS)
    cells = logic + 2 + 1
    if len(chosen) * cells > args.budget:
        cells = logic + 1 + 1
    total = len(chosen) * cells
    failures = []
    if total > args.budget:
        failures.append(f"{len(chosen)} clusters of {cells} cells are {total} cells, over {args.budget}")
    lines += [
        f"clusters by class: {kinds.count('strong')} strong, {kinds.count('normal')} normal",
        f"cells per cluster: {logic} logic, {cells - logic - 1} {'diodes' if cells - logic - 1 > 1 else 'diode'}, "
        f"1 tie: {cells}",
        f"spare cells: {total} of {args.budget}",
    ]
    points = [(x + sites.width // 2, y + sites.height // 2) for x, y in (item.anchor for item in chosen)]
    distances = cell_distances(floor, points, floor.logic)
    distance_text, over, longest, channel_longest = all_distance_lines(floor, channel, distances, args)
    lines += distance_text
    if over:
        failures.append(f"{over} logic cells over the limit ({args.limit:g} um, {args.channel_limit:g} um in the "
                        f"channels) from a cluster")

    table = [
        f"# Generated by scripts/spare_plan.py from {args.def_file}, do not edit",
        "# x_um y_um: lower-left corner of the free site nearest the cluster's gcell centre",
        "\t".join(("cluster", "x_um", "y_um", "class", "cells")),
    ]
    for index, candidate in enumerate(chosen):
        x, y = candidate.anchor
        table.append("\t".join((f"c{index:02d}", f"{floor.um(x):.2f}", f"{floor.um(y):.2f}", candidate.kind,
                                str(cells))))
    # A failed plan is not left for the ECO stage to take
    if failures:
        if os.path.exists(args.plan):
            os.remove(args.plan)
        lines.append(f"plan: not written, {args.plan} removed if it was there")
    else:
        write_lines(args.plan, table)
        lines.append(f"plan: {args.plan}")
    if failures:
        verdict = f"spare_plan: FAIL, {'; '.join(failures)}"
    else:
        verdict = (f"spare_plan: PASS, {len(chosen)} clusters ({kinds.count('strong')} strong) of {cells} "
                   f"cells, {total} of {args.budget} spare cells, farthest logic cell {longest:.1f} um, "
                   f"{channel_longest:.1f} um in the channels")
    return finish(args, lines, verdict, bool(failures))


# ==================================================================
# Check
# ==================================================================

def check_mode(args):
    cell_sizes, macro_sizes = read_kit(args)
    floor = Floor(read_def(args.def_file), cell_sizes, macro_sizes)
    if not floor.logic:
        raise ValueError(f"{args.def_file}: no logic cells")
    channel = floor.channel()
    clusters = {}
    for cell in floor.spares:
        match = SPARE_NAME.match(cell[0])
        if not match:
            raise ValueError(f"{args.def_file}: spare {cell[0]} is not named spare_cNN_<kind>")
        clusters.setdefault(match.group(1), []).append(cell)
    lines = [
        f"inputs: {args.def_file}",
        f"kit: {', '.join(args.lef_files)}",
        f"grid: {GCELL_UM} um gcells, {floor.columns} by {floor.rows}; {len(floor.macros)} macros, "
        f"{len(floor.logic)} logic cells (not macro, tap, fill, decap, diode or spare)",
        channel_line(floor, channel),
    ]
    if not clusters:
        return finish(args, lines, f"spare_plan: FAIL, {args.def_file} holds no spare_* cells", True)

    points, kinds = [], []
    lines.append("clusters: position is the mean of its cells' centres")
    for name in sorted(clusters, key=lambda item: int(item[1:])):
        members = clusters[name]
        x = sum(centre(cell)[0] for cell in members) // len(members)
        y = sum(centre(cell)[1] for cell in members) // len(members)
        kind = classify(x, y, channel)
        points.append((x, y))
        kinds.append(kind)
        lines.append(f"  {name}  {floor.um(x):9.2f} {floor.um(y):9.2f}  {kind:6s}  {len(members)} cells")
    total = len(floor.spares)
    lines += [
        f"clusters by class: {kinds.count('strong')} strong, {kinds.count('normal')} normal",
        f"spare cells: {total} of {args.budget}",
    ]
    distances = cell_distances(floor, points, floor.logic)
    distance_text, over, longest, channel_longest = all_distance_lines(floor, channel, distances, args)
    lines += distance_text

    failures = []
    if over:
        failures.append(f"{over} logic cells over the limit ({args.limit:g} um, {args.channel_limit:g} um in the "
                        f"channels) from a cluster")
    if total > args.budget:
        failures.append(f"{total} spare cells, over {args.budget}")
    if failures:
        verdict = f"spare_plan: FAIL, {'; '.join(failures)}"
    else:
        verdict = (f"spare_plan: PASS, {len(clusters)} clusters, {total} of {args.budget} spare cells, "
                   f"farthest logic cell {longest:.1f} um, {channel_longest:.1f} um in the channels")
    return finish(args, lines, verdict, bool(failures))


# ==================================================================
# Reports and kit
# ==================================================================

def write_lines(path, lines):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def finish(args, lines, verdict, failed):
    header = f"# Generated by scripts/spare_plan.py from {args.def_file}, do not edit"
    write_lines(args.report, [header] + lines + [verdict])
    print("\n".join(lines + [verdict]))
    return 1 if failed else 0


def read_kit(args):
    cell_lef = args.cell_lef or kit_path("sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")
    macro_lefs = args.macro_lef or sorted(glob.glob(kit_path("sky130_sram_macros/lef/*.lef")))
    if not macro_lefs:
        raise ValueError("no SRAM LEF files")
    args.lef_files = [cell_lef] + macro_lefs
    return read_sizes([cell_lef]), read_sizes(macro_lefs)


def kit_path(tail):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise ValueError("PDK_ROOT is not set and no LEF was given")
    return os.path.join(root, "sky130A", "libs.ref", tail)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0].replace("\n", " "))
    modes = parser.add_subparsers(dest="mode", required=True)
    plan_parser = modes.add_parser("plan", help="place the clusters on the base's routed DEF")
    plan_parser.add_argument("--edges", required=True, help="core edge table of scripts/congestion_edges.tcl")
    plan_parser.add_argument("--plan", required=True, help="cluster table to write")
    plan_parser.add_argument("--halo", type=float, default=6.0,
                             help="macro halo in um (macro_halo of flow/config.tcl)")
    check_parser = modes.add_parser("check", help="check the spares of a finished layout's DEF")
    for mode_parser in (plan_parser, check_parser):
        mode_parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
        mode_parser.add_argument("--report", required=True, help="report to write")
        mode_parser.add_argument("--limit", type=float, default=300.0, help="wire length limit in um")
        mode_parser.add_argument("--channel-limit", type=float, default=150.0,
                                 help="wire length limit in um for cells in the lane, scatter and read channels")
        mode_parser.add_argument("--budget", type=int, default=SPARE_BUDGET, help="most spare cells")
        mode_parser.add_argument("--cell-lef", help="standard cell LEF (default: from PDK_ROOT)")
        mode_parser.add_argument("--macro-lef", action="append", help="SRAM LEF, repeatable (default: PDK_ROOT's)")
    args = parser.parse_args()

    try:
        return plan_mode(args) if args.mode == "plan" else check_mode(args)
    except (OSError, ValueError) as error:
        verdict = f"spare_plan: FAIL, {error}"
        try:
            if args.mode == "plan" and os.path.exists(args.plan):
                os.remove(args.plan)
            write_lines(args.report, [f"# Generated by scripts/spare_plan.py from {args.def_file}, do not edit",
                                      verdict])
        except OSError as second:
            print(f"spare_plan: cannot write {args.report}: {second}")
        print(verdict)
        return 1


if __name__ == "__main__":
    sys.exit(main())
