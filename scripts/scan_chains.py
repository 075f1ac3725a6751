#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_chains.py  Trace the scan chains of a netlist
# ------------------------------------------------------------------

import argparse
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"

# Cells that pass a scan bit or a clock through unchanged or inverted
BUFFER_CELL = re.compile(r"(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s?)_\d+$")
INVERTER_CELL = re.compile(r"(inv|bufinv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE_CELL = re.compile(r"(sdlclkp|dlclkp)_\d+$")
SCAN_FLOP_CELL = re.compile(r"(sdf|sedf)\w*_\d+$")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "Z", "dout0", "dout1"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|\S")


# ==================================================================
# Netlist
# ==================================================================

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.spans = {}
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        self.parent = {}
        self.read()

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def read(self):
        text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), self.text)
        text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
        start = 0
        for end in (match.start() for match in re.finditer(";", text)):
            self.statement(text[start:end], start, end + 1)
            start = end + 1
        for inst, pins in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.find(net)
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def statement(self, body, start, end):
        tokens = [name(token) for token in TOKEN.findall(body)]
        if tokens and tokens[0] == "endmodule":
            raise SystemExit("more than one module: the trace needs a flat netlist")
        if not tokens or tokens[0] in ("module", "wire", "reg", "tri", "supply0", "supply1"):
            return
        if tokens[0] in ("input", "output", "inout"):
            self.port(tokens)
            return
        if tokens[0] == "assign":
            if len(tokens) == 4 and tokens[2] == "=":
                self.parent[self.find(tokens[1])] = self.find(tokens[3])
            else:
                raise SystemExit(f"unparsed assignment: {' '.join(tokens)}")
            return
        if len(tokens) < 3 or tokens[2] != "(":
            raise SystemExit(f"unparsed statement: {' '.join(tokens[:8])}")
        cell, inst = tokens[0], tokens[1]
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == "." and position + 2 < len(tokens) and tokens[position + 2] == "(":
                pin = tokens[position + 1]
                position += 3
                depth = 1
                inner = []
                while depth:
                    token = tokens[position]
                    depth += (token == "(") - (token == ")")
                    if depth:
                        inner.append(token)
                    position += 1
                pins[pin] = inner[0] if len(inner) == 1 else None
            else:
                position += 1
        self.instances[inst] = dict(pins, __cell__=cell)
        self.spans[inst] = (start, end)

    def port(self, tokens):
        width = 1
        names = tokens[1:]
        if len(names) > 4 and names[0] == "[":
            width = int(names[1]) - int(names[3]) + 1
            names = names[5:]
        for item in names:
            if item != ",":
                self.ports[item] = (tokens[0], width)

    def cell(self, inst):
        return self.instances[inst]["__cell__"].removeprefix(CELL_PREFIX)


def name(token):
    if token.startswith("\\"):
        return token[1:]
    return token


# ==================================================================
# Clock roots
# ==================================================================

def clock_root(netlist, net, memo):
    path = []
    while net not in memo:
        path.append(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            memo[net] = net if net in netlist.ports else None
            break
        inst, _ = driver
        cell = netlist.cell(inst)
        pins = netlist.instances[inst]
        if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
            net = pins.get("A")
        elif CLOCK_GATE_CELL.match(cell):
            net = pins.get("CLK")
        else:
            memo[net] = None
            break
        if net is None:
            break
    root = memo.get(net)
    for item in path:
        memo[item] = root
    return root


# ==================================================================
# Chains
# ==================================================================

# Scan inputs and the scan output that a net reaches through buffers
# and inverters, each with the inversion of its path
def next_stage(netlist, net, port_name):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port_name:
            found.append(("port", port_name, inverted))
        for inst, pin in netlist.loads.get(net, []):
            cell = netlist.cell(inst)
            pins = netlist.instances[inst]
            if SCAN_FLOP_CELL.match(cell) and pin == "SCD":
                found.append(("flop", inst, inverted))
            elif BUFFER_CELL.match(cell) and pin == "A" and pins.get("X"):
                stack.append((pins["X"], inverted))
            elif INVERTER_CELL.match(cell) and pin == "A" and pins.get("Y"):
                stack.append((pins["Y"], inverted ^ 1))
    return found


def trace_chain(netlist, index):
    scan_in = netlist.find(f"scan_in[{index}]")
    scan_out = netlist.find(f"scan_out[{index}]")
    flops = []
    inverted = 0
    net = scan_in
    visited = set()
    while True:
        found = next_stage(netlist, net, scan_out)
        if len(found) != 1:
            what = "no scan input" if not found else f"{len(found)} scan inputs"
            return flops, inverted, f"{what} after {len(flops)} flops (net {net})"
        kind, target, step_inverted = found[0]
        inverted ^= step_inverted
        if kind == "port":
            return flops, inverted, None
        if target in visited:
            return flops, inverted, f"loop at {target}"
        visited.add(target)
        flops.append(target)
        pins = netlist.instances[target]
        if pins.get("Q"):
            net = pins["Q"]
        elif pins.get("Q_N"):
            net = pins["Q_N"]
            inverted ^= 1
        else:
            return flops, inverted, f"{target} drives nothing"


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit() and fields[2].isdigit():
                lengths[int(fields[0])] = int(fields[2])
    if not lengths:
        raise SystemExit(f"{path}: no chain lines")
    return lengths


# ==================================================================
# Main
# ==================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--clocks", default="clk clk clk clk clk clk clk ring_clk",
                        help="clock of each chain, from chain 0")
    parser.add_argument("--report", help="chain report of the stitching stage")
    parser.add_argument("--plusargs", help="expected lengths and inversions for the testbench")
    parser.add_argument("--cut", metavar="CHAIN:FLOP",
                        help="write a copy with the scan input of that flop left open")
    parser.add_argument("--output", help="netlist copy for --cut")
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    clocks = options.clocks.split()
    failures = []

    # Scan flops by clock
    memo = {}
    by_clock = {}
    for inst in netlist.instances:
        if SCAN_FLOP_CELL.match(netlist.cell(inst)):
            root = clock_root(netlist, netlist.instances[inst].get("CLK"), memo)
            by_clock.setdefault(root, set()).add(inst)
    for root in by_clock:
        if root not in clocks:
            failures.append(f"{len(by_clock[root])} scan flops on clock {root} have no chain")

    # Chains
    report = read_report(options.report) if options.report else {}
    chains = []
    print(f"{'chain':<6} {'clock':<10} {'flops':>6} {'report':>7} {'inverted':>9}  result")
    for index, clock in enumerate(clocks):
        flops, inverted, problem = trace_chain(netlist, index)
        wrong_clock = [inst for inst in flops if inst not in by_clock.get(clock, set())]
        if wrong_clock:
            problem = problem or f"{len(wrong_clock)} flops not on {clock}, first {wrong_clock[0]}"
        expected = report.get(index)
        if options.report and expected is None:
            problem = problem or "not in the report"
        elif expected is not None and expected != len(flops):
            problem = problem or f"report has {expected}"
        if problem:
            failures.append(f"chain {index}: {problem}")
        print(f"{index:<6} {clock:<10} {len(flops):>6} {expected if expected is not None else '-':>7} "
              f"{inverted:>9}  {problem or 'closed'}")
        chains.append((flops, inverted, problem, expected))

    # Every scan flop in exactly one chain
    for clock in sorted(set(clocks)):
        stitched = sum(len(flops) for (flops, _, _, _), chain_clock in zip(chains, clocks)
                       if chain_clock == clock)
        total = len(by_clock.get(clock, ()))
        print(f"{clock:<10} scan flops {total:>6}, in chains {stitched:>6}")
        if stitched != total:
            failures.append(f"{clock}: {total} scan flops, {stitched} in chains")

    # Expected lengths for the simulation. An open chain gets its
    # report length, so that the run still shows where it breaks.
    if options.plusargs:
        with open(options.plusargs, "w") as handle:
            for index, (flops, inverted, problem, expected) in enumerate(chains):
                length = expected if problem and expected else len(flops)
                handle.write(f"+chain_length_{index}={length}\n+chain_inverted_{index}={inverted}\n")

    # Copy with one scan connection cut
    if options.cut:
        chain, position = (int(field) for field in options.cut.split(":"))
        if position >= len(chains[chain][0]):
            raise SystemExit(f"chain {chain} has no flop {position} to cut")
        inst = chains[chain][0][position]
        start, end = netlist.spans[inst]
        statement = re.sub(r"\.SCD\s*\([^()]*\)", ".SCD()", netlist.text[start:end], count=1)
        if statement == netlist.text[start:end]:
            raise SystemExit(f"no scan input connection in the statement of {inst}")
        with open(options.output, "w") as handle:
            handle.write(netlist.text[:start] + statement + netlist.text[end:])
        print(f"cut: scan input of {inst} (chain {chain}, flop {position}) left open in {options.output}")
        return 0

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
