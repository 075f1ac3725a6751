#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views_pins.py  Pin order view against the abstract of the views
# ------------------------------------------------------------------
"""Check a hand-off pin order file against the abstract LEF beside it.

Every signal pin of the LEF must stand in the pin file, and every pin
of the file in the LEF, on the file's edge and layer, with its centre
at the file's position (within 0.005 um) and on the die edge that the
LEF's SIZE gives. Prints one line per failure and a verdict line.

    python3 scripts/check_views_pins.py --lef views/compact/neuro_tile.lef \\
        --pins views/compact/neuro_tile_pins.txt
"""

import argparse
import re
import sys

TOLERANCE = 0.005


def read_pins(path):
    pins = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 5:
            raise ValueError(f"{path}:{number}: '{line.strip()}' is not pin, edge, layer, order and position")
        name, edge, layer, _, position = fields
        if name in pins:
            raise ValueError(f"{path}:{number}: {name} is listed twice")
        pins[name] = (edge, layer, float(position))
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
        if not shape:
            raise ValueError(f"{path}: pin {name} has no rectangle")
        layer = shape.group(1)
        x0, y0, x1, y1 = (float(value) for value in shape.groups()[1:])
        pins[name] = (layer, x0, y0, x1, y1)
    if not pins:
        raise ValueError(f"{path}: no signal pins")
    return width, height, pins


def place(width, height, rect):
    x0, y0, x1, y1 = rect
    if x0 <= TOLERANCE:
        return "west", (y0 + y1) / 2
    if x1 >= width - TOLERANCE:
        return "east", (y0 + y1) / 2
    if y1 >= height - TOLERANCE:
        return "north", (x0 + x1) / 2
    if y0 <= TOLERANCE:
        return "south", (x0 + x1) / 2
    return "inside", (x0 + x1) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    args = parser.parse_args()
    try:
        listed = read_pins(args.pins)
        width, height, shapes = read_lef(args.lef)
    except (OSError, ValueError) as error:
        print(f"check_views_pins: FAIL, {error}")
        return 1

    failures = []
    for name in sorted(set(shapes) - set(listed)):
        failures.append(f"{name}: in the LEF, not in the pin file")
    for name in sorted(set(listed) - set(shapes)):
        failures.append(f"{name}: in the pin file, not in the LEF")
    for name in sorted(set(listed) & set(shapes)):
        edge, layer, position = listed[name]
        shape_layer, *rect = shapes[name]
        shape_edge, shape_position = place(width, height, rect)
        if (edge, layer) != (shape_edge, shape_layer) or abs(position - shape_position) > TOLERANCE:
            failures.append(f"{name}: file {edge} {layer} {position:.3f}, LEF {shape_edge} {shape_layer} {shape_position:.3f}")
    for failure in failures:
        print(f"FAIL  {failure}")
    verdict = "PASS" if not failures else "FAIL"
    print(f"check_views_pins: {verdict}, {len(listed)} pins in {args.pins}, {len(shapes)} signal pins in {args.lef} "
          f"({width:.2f} x {height:.2f} um), {len(failures)} mismatches")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
