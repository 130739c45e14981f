#!/usr/bin/env python3
"""Copies a netlist with the gate that drives bank 0's write enable changed to another function."""

import argparse
import re
import sys

# Cell families with the same pins and a different function
SWAPS = {
    "AND2": "OR2", "OR2": "AND2",
    "AND3": "OR3", "OR3": "AND3",
    "NAND2": "NOR2", "NOR2": "NAND2",
    "AO21": "OA21", "OA21": "AO21",
    "AO22": "OA22", "OA22": "AO22",
    "AOI21": "OAI21", "OAI21": "AOI21",
    "AOI22": "OAI22", "OAI22": "AOI22",
}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--macro", default="fakeram_256x128")
parser.add_argument("--pin", default="we_in")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

instances = list(re.finditer(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))


def pin_net(body, pin):
    found = re.search(r"\.%s\(\s*([^()\s]+)\s*\)" % pin, body)
    return found.group(1) if found else None


macro = next((item for item in instances if item.group(1) == args.macro), None)
if macro is None:
    sys.exit(f"{args.netlist}: no instance of {args.macro}")
net = pin_net(macro.group(3), args.pin)

# Driver of the net, through buffers
while True:
    driver = next((item for item in instances if pin_net(item.group(3), "Y") == net), None)
    if driver is None:
        sys.exit(f"{args.netlist}: nothing drives {net}")
    if not driver.group(1).startswith(("BUF", "HB")):
        break
    net = pin_net(driver.group(3), "A")

cell = driver.group(1)
family = re.match(r"[A-Z]+\d*", cell).group(0)
if family not in SWAPS:
    sys.exit(f"{args.netlist}: {driver.group(2)} is a {cell}, which has no swap")
new_cell = SWAPS[family] + cell[len(family):]

start = driver.start(1)
changed = text[:start] + new_cell + text[start + len(cell):]
with open(args.output, "w") as target:
    target.write(changed)
print(f"{driver.group(2)}: {cell} changed to {new_cell}, driving {args.pin} of the first {args.macro}")
