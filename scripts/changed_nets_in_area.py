#!/usr/bin/env python3
"""List the nets whose routing differs between two DEFs and reaches an area.

Each net of the NETS section is compared as text. For a net that differs,
its routed segments and vias (absolute points after ROUTED or NEW) are
read from both DEFs, and those that lie in the area are printed by layer.
"""

import argparse
import re
import sys


def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no NETS section")
    nets = {}
    for chunk in text[start:end].split(";")[:-1]:
        match = re.search(r"^\s*-\s+(\S+)", chunk, re.M)
        if match:
            nets[match.group(1)] = chunk.strip()
    if not nets:
        raise ValueError(f"{path}: no nets")
    return nets


def shapes(chunk):
    """Layer and points of each routed statement, with * resolved."""
    result = []
    for statement in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+([^\n]*)", chunk):
        layer, rest = statement
        points, last = [], None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest):
            px = last[0] if x == "*" else int(x)
            py = last[1] if y == "*" else int(y)
            last = (px, py)
            points.append(last)
        if points:
            result.append((layer, points))
    return result


def table_area(path):
    """Outline of the gcells of an edge table: lower left corners plus one gcell."""
    xs, ys = set(), set()
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "layer" or len(fields) != 6:
                continue
            xs.add(float(fields[2]))
            ys.add(float(fields[3]))
    if len(xs) < 2 or len(ys) < 2:
        raise ValueError(f"{path}: fewer than two gcells in a direction")
    xs, ys = sorted(xs), sorted(ys)
    return [xs[0], ys[0], xs[-1] + (xs[1] - xs[0]), ys[-1] + (ys[1] - ys[0])]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--layout", required=True)
    area = parser.add_mutually_exclusive_group(required=True)
    area.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="area in um")
    area.add_argument("--table", help="edge table of congestion_edges.tcl, whose gcells make the area")
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()
    try:
        base, layout = read_nets(args.base), read_nets(args.layout)
    except (OSError, ValueError) as error:
        print(f"changed_nets_in_area: FAIL, {error}")
        return 1
    if args.table:
        try:
            args.area = table_area(args.table)
        except (OSError, ValueError) as error:
            print(f"changed_nets_in_area: FAIL, {error}")
            return 1
    print("area: ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*args.area))
    x0, y0, x1, y1 = (round(value * args.dbu) for value in args.area)
    changed = sorted(name for name in set(base) | set(layout) if base.get(name) != layout.get(name))
    print(f"changed nets: {len(changed)}")
    reaching = 0
    for name in changed:
        lines = []
        for side, nets in (("base", base), ("layout", layout)):
            for layer, points in shapes(nets.get(name, "")):
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                if max(xs) >= x0 and min(xs) <= x1 and max(ys) >= y0 and min(ys) <= y1:
                    text = " ".join(f"({p[0] / args.dbu:.3f}, {p[1] / args.dbu:.3f})" for p in points)
                    lines.append(f"  {side} {layer} {text}")
        if lines:
            reaching += 1
            print(f"net {name} reaches the area:")
            print("\n".join(lines))
    print(f"changed_nets_in_area: {reaching} of {len(changed)} changed nets reach the area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
