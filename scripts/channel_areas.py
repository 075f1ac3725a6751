#!/usr/bin/env python3
# ------------------------------------------------------------------
# channel_areas.py  Cell area and fill of each channel between macros
# ------------------------------------------------------------------
"""Cell area of each channel of a placed DEF, and the row area that it
needs at a placement density.

The macros are grouped into columns by their x extents. The channels
are the vertical strips between the columns and the core edges, and in
each column the gaps between stacked macros, the strips north and south
of the column and the strips beside a macro narrower than its column.
A standard cell counts in the channel that holds its centre; taps,
fill and decap cells are left out.

    python3 scripts/channel_areas.py --def build/pnr/4_scan.def \\
        --lef CELLS.lef SRAM.lef ... --density 0.25 [--report FILE]
"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"tapvpwrvgnd|__fill_|__decap_|__diode_")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            block = re.search(r"CLASS\s+BLOCK", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), bool(block))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = [(float(x) / units, float(y) / units) for x, y in re.findall(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)", text, re.M)]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    macros, cells = [], []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", components, re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", rest)
        if not place:
            continue
        if master not in sizes:
            sys.exit(f"channel_areas: no LEF size for {master}")
        width, height, block = sizes[master]
        x, y = float(place.group(1)) / units, float(place.group(2)) / units
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        if block:
            short = re.search(r"(\w+_ram\d?)", name.replace("\\", ""))
            macros.append((short.group(1) if short else name, x, y, x + width, y + height))
        elif not PHYSICAL.search(master):
            cells.append((x + width / 2, y + height / 2, width * height))
    return die, rows, macros, cells


def channels(core, macros):
    lx, ly, ux, uy = core
    columns = []
    for macro in sorted(macros, key=lambda m: m[1]):
        for column in columns:
            if macro[1] < column["ux"] and macro[3] > column["lx"]:
                column["macros"].append(macro)
                column["lx"] = min(column["lx"], macro[1])
                column["ux"] = max(column["ux"], macro[3])
                break
        else:
            columns.append({"lx": macro[1], "ux": macro[3], "macros": [macro]})
    regions = []
    edges = [lx] + [v for column in columns for v in (column["lx"], column["ux"])] + [ux]
    for column in columns:
        column["name"] = max(column["macros"], key=lambda m: m[4])[0] + " column"
    names = ["west edge | " + columns[0]["name"]] \
        + [f"{columns[k]['name']} | {columns[k + 1]['name']}" for k in range(len(columns) - 1)] \
        + [columns[-1]["name"] + " | east edge"]
    for k, name in enumerate(names):
        if edges[2 * k + 1] > edges[2 * k]:
            regions.append((name, edges[2 * k], ly, edges[2 * k + 1], uy))
    for column in columns:
        stack = sorted(column["macros"], key=lambda m: -m[4])
        top = uy
        above = "north edge"
        for macro in stack:
            if top > macro[4]:
                regions.append((f"{above} | {macro[0]}", column["lx"], macro[4], column["ux"], top))
            if macro[1] > column["lx"]:
                regions.append((f"beside {macro[0]}, west", column["lx"], macro[2], macro[1], macro[4]))
            if macro[3] < column["ux"]:
                regions.append((f"beside {macro[0]}, east", macro[3], macro[2], column["ux"], macro[4]))
            top = macro[2]
            above = macro[0]
        if top > ly:
            regions.append((f"{above} | south edge", column["lx"], ly, column["ux"], top))
    return regions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--density", type=float, required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, rows, macros, cells = read_def(args.def_file, sizes)
    if not macros or not cells or not rows:
        sys.exit(f"channel_areas: {args.def_file} has {len(macros)} macros, {len(cells)} cells and {len(rows)} rows")
    # The core is the die less the margins of the first row and site
    core = (min(x for x, _ in rows), min(y for _, y in rows),
            die[2] - min(x for x, _ in rows), die[3] - min(y for _, y in rows))
    regions = channels(core, macros)

    lines = [f"channel_areas: {args.def_file}, density {args.density:.2f}",
             f"{'channel':<46} {'x0':>7} {'y0':>7} {'x1':>7} {'y1':>7} {'area mm2':>9} {'cells mm2':>9} "
             f"{'fill':>6} {'at density':>10}"]
    counted = 0.0
    for name, x0, y0, x1, y1 in regions:
        area = sum(a for x, y, a in cells if x0 <= x < x1 and y0 <= y < y1)
        counted += area
        size = (x1 - x0) * (y1 - y0)
        lines.append(f"{name:<46} {x0:7.1f} {y0:7.1f} {x1:7.1f} {y1:7.1f} {size / 1e6:9.4f} {area / 1e6:9.4f} "
                     f"{100 * area / size:5.1f}% {area / args.density / 1e6:9.4f}")
    total = sum(a for _, _, a in cells)
    lines.append(f"{'all channels':<46} {'':>31} {'':>9} {counted / 1e6:9.4f}")
    lines.append(f"{'all cells':<46} {'':>31} {'':>9} {total / 1e6:9.4f}")
    if abs(counted - total) > 1e-3 * total:
        lines.append(f"channel_areas: FAIL, the channels hold {counted / 1e6:.4f} of {total / 1e6:.4f} mm2")
        print("\n".join(lines))
        sys.exit(1)
    print("\n".join(lines))
    if args.report:
        open(args.report, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
