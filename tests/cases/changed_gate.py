#!/usr/bin/env python3
"""Copies a netlist with one two-input AND gate turned into an OR gate."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--index", type=int, default=0, help="which AND2 instance, in file order")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

gates = list(re.finditer(r"^(\s*)AND2(x\d+_ASAP7_75t_\w+)(\s+)(\S+)", text, re.M))
if len(gates) <= args.index:
    sys.exit(f"{args.netlist}: only {len(gates)} AND2 instances")
gate = gates[args.index]
changed = text[:gate.start()] + f"{gate.group(1)}OR2{gate.group(2)}{gate.group(3)}{gate.group(4)}" + text[gate.end():]

with open(args.output, "w") as target:
    target.write(changed)
print(f"{gate.group(4)}: AND2{gate.group(2)} changed to OR2{gate.group(2)}")
