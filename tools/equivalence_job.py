#!/usr/bin/env python3
# ------------------------------------------------------------------
# equivalence_job.py  Prepares an eqcheck job folder
# ------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys

# Findings of gatesyn ref that leave values open in the reference
OPEN_VALUE_FINDINGS = ("x", "undriven", "full_case", "parallel_case", "z")


def read_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--template", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    return parser.parse_args()


def demote_ports(text, ports):
    """Turn output ports of the top into plain wires."""
    header = re.search(r"module\s+neuro_tile\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit("equivalence_job: no module neuro_tile in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("equivalence_job: the netlist has no port " + " ".join(missing))
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            sys.exit("equivalence_job: no single output declaration of " + port)
    return text


def open_findings(path):
    kinds = set()
    with open(path) as findings:
        for line in findings:
            words = line.split()
            if words and words[0] in OPEN_VALUE_FINDINGS:
                kinds.add(words[0])
    return sorted(kinds)


def main():
    arguments = read_arguments()
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "inputs")
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(inputs)

    # Reference and its box list
    shutil.copyfile(arguments.reference, os.path.join(inputs, "reference.v"))
    shutil.copyfile(arguments.reference + ".boxes", os.path.join(inputs, "reference.v.boxes"))

    # Netlist copy without the ports that the reference lacks
    with open(arguments.netlist) as source:
        netlist = demote_ports(source.read(), arguments.remove_port)
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(netlist)

    shutil.copytree(arguments.stages, os.path.join(inputs, "stages"))

    liberty = []
    for path in arguments.liberty:
        name = os.path.basename(path)
        shutil.copyfile(path, os.path.join(inputs, name))
        liberty.append("'inputs/" + name + "'")

    # An x of the reference is a free value that the netlist must follow,
    # never a don't-care, so the proof is as strict as the simulation
    kinds = open_findings(arguments.findings)
    golden_x = "free"
    if kinds:
        print("equivalence_job: reference findings " + " ".join(kinds) + ", proved with golden_x free")

    with open(arguments.template) as template:
        job = template.read()
    values = {
        "@LIBERTY@": ", ".join(liberty),
        "@GOLDEN_X@": golden_x,
        "@BUDGET@": str(arguments.budget),
        "@THREADS@": str(arguments.threads),
    }
    for key, value in values.items():
        job = job.replace(key, value)
    with open(os.path.join(work, "job.yaml"), "w") as output:
        output.write(job)


if __name__ == "__main__":
    main()
