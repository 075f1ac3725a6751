#!/usr/bin/env python3
# ------------------------------------------------------------------
# def_layer_changes.py  Routing layers changed between two DEFs
# ------------------------------------------------------------------
"""Report which routing and cut layers differ between two routed DEFs.

Every net's wires, vias and patches are read per layer, the vias through
the VIAS section of the DEF and the VIA definitions of the LEF files.
"""

import argparse
import collections
import re
import sys


# Via definitions
def lef_vias(paths):
    vias = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2:
                    name = words[1]
                    vias[name] = []
                elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                    name = None
                elif name and words[0] == "LAYER" and len(words) >= 2:
                    layer = words[1].rstrip(";")
                    if layer not in vias[name]:
                        vias[name].append(layer)
    return vias


def section(text, name, path):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    end = re.search(r"^END %s\b" % name, text, re.M)
    if not start or not end or end.start() < start.end():
        raise ValueError(f"{path}: no {name} section")
    return text[start.end():end.start()]


def def_vias(text, path):
    vias = {}
    try:
        body = section(text, "VIAS", path)
    except ValueError:
        return vias
    for chunk in body.split(";"):
        match = re.search(r"-\s+(\S+)", chunk)
        if not match:
            continue
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", chunk)
        if layers:
            vias[match.group(1)] = list(layers.groups())
        else:
            vias[match.group(1)] = sorted(set(re.findall(r"\+\s*RECT\s+(\S+)", chunk)))
    return vias


# Net shapes by layer
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def net_shapes(chunk, vias, path, name):
    shapes = collections.defaultdict(set)
    routing = re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\b|\bNEW\b", chunk)
    for statement in routing[1:]:
        statement = statement.split("+ USE")[0].split("+ SOURCE")[0].strip()
        if not statement:
            continue
        words = statement.split()
        layer = words[0]
        rest = statement[len(layer):]
        rect = re.search(r"RECT\s*\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)", rest)
        points = POINT.findall(rest.split("RECT")[0])
        if not points:
            raise ValueError(f"{path}: net {name}: cannot read '{statement[:80]}'")
        absolute = []
        last_x = last_y = None
        for x, y, _ in points:
            x = last_x if x == "*" else x
            y = last_y if y == "*" else y
            absolute.append((x, y))
            last_x, last_y = x, y
        if rect:
            shapes[layer].add(("rect", absolute[0], rect.groups()))
            continue
        tail = POINT.sub(" ", rest).split()
        tail = [word for word in tail if not re.fullmatch(r"-?\d+", word) and word not in ("MASK", "TAPER", "TAPERRULE")]
        via = next((word for word in tail if word in vias), None)
        if len(absolute) >= 2:
            shapes[layer].add(("wire", tuple(absolute)))
        if via:
            for via_layer in vias[via]:
                shapes[via_layer].add(("via", via, absolute[-1]))
        elif len(absolute) == 1:
            unknown = [word for word in tail if word not in ("*",)]
            if unknown:
                raise ValueError(f"{path}: net {name}: unknown via {unknown[0]}")
            shapes[layer].add(("point", absolute[0]))
    return shapes


def read_def(path, lef_via_table):
    with open(path) as handle:
        text = handle.read()
    vias = dict(lef_via_table)
    vias.update(def_vias(text, path))
    nets = {}
    for chunk in section(text, "NETS", path).split(";"):
        match = re.search(r"^\s*-\s+(\S+)", chunk, re.M)
        if match:
            nets[match.group(1)] = net_shapes(chunk, vias, path, match.group(1))
    components = {}
    for chunk in section(text, "COMPONENTS", path).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", chunk, re.S)
        if match:
            components[match.group(1)] = (match.group(2), " ".join(match.group(3).split()))
    special = " ".join(section(text, "SPECIALNETS", path).split())
    if not nets or not components:
        raise ValueError(f"{path}: no nets or no components")
    return nets, components, special


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--layout", required=True, help="DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with VIA definitions")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        vias = lef_vias(args.lef)
        start_nets, start_cells, start_special = read_def(args.start, vias)
        nets, cells, special = read_def(args.layout, vias)
    except (OSError, ValueError) as error:
        print(f"def_layer_changes: FAIL, {error}")
        return 1

    added = collections.Counter()
    removed = collections.Counter()
    touched = collections.defaultdict(set)
    for name in sorted(set(start_nets) | set(nets)):
        before = start_nets.get(name, {})
        after = nets.get(name, {})
        for layer in set(before) | set(after):
            new = after.get(layer, set()) - before.get(layer, set())
            old = before.get(layer, set()) - after.get(layer, set())
            if new or old:
                added[layer] += len(new)
                removed[layer] += len(old)
                touched[layer].add(name)

    moved = sorted(name for name in set(start_cells) & set(cells) if start_cells[name] != cells[name])
    only_start = sorted(set(start_cells) - set(cells))
    only_layout = sorted(set(cells) - set(start_cells))
    order = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
    layers = sorted(touched, key=lambda layer: order.index(layer) if layer in order else len(order))

    lines = [
        f"# Generated by scripts/def_layer_changes.py from {args.start} and {args.layout}, do not edit",
        f"nets: {len(start_nets)} before, {len(nets)} after, {len(set(nets) - set(start_nets))} new, "
        f"{len(set(start_nets) - set(nets))} gone",
        f"components: {len(start_cells)} before, {len(cells)} after, {len(moved)} changed in master, place or "
        f"orientation, {len(only_start)} gone, {len(only_layout)} new",
        f"special nets: {'unchanged' if special == start_special else 'changed'}",
        "layer  nets  shapes added  shapes removed",
    ]
    for layer in layers:
        lines.append(f"{layer:<6} {len(touched[layer]):5d} {added[layer]:13d} {removed[layer]:15d}")
    for layer in layers:
        names = sorted(touched[layer])
        shown = ", ".join(names[:12]) + (f" and {len(names) - 12} more" if len(names) > 12 else "")
        lines.append(f"  {layer}: {shown}")
    for name in moved[:20] + only_start[:20] + only_layout[:20]:
        lines.append(f"  component {name}")
    lines.append("def_layer_changes: layers changed: " + (" ".join(layers) if layers else "none"))
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
