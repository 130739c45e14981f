#!/usr/bin/env python3
"""Copies a netlist with the gate that drives bank 0's write enable changed to its complement."""

import argparse
import gzip
import re
import sys

# Cell families with the same pins and the complementary function, so that the changed gate
# differs from the original whenever its output changes at all
SWAPS = {
    "AND2": "NAND2", "NAND2": "AND2",
    "OR2": "NOR2", "NOR2": "OR2",
    "AND3": "NAND3", "NAND3": "AND3",
    "OR3": "NOR3", "NOR3": "OR3",
    "AO21": "AOI21", "AOI21": "AO21",
    "OA21": "OAI21", "OAI21": "OA21",
    "AO22": "AOI22", "AOI22": "AO22",
    "OA22": "OAI22", "OAI22": "OA22",
}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--macro", default="fakeram_256x128")
parser.add_argument("--pin", default="we_in")
parser.add_argument("--lib", nargs="*", default=[], help="Liberty files: the swap takes a cell that they define")
args = parser.parse_args()

# Cells that the libraries define; without them the swap keeps the drive strength as it is
defined = set()
for path in args.lib:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        defined.update(re.findall(r"^\s*cell\s*\(\s*\"?([\w.]+)", handle.read(), re.M))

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
if defined and new_cell not in defined:
    # the same threshold, with a drive strength that the libraries have
    suffix = re.search(r"_ASAP7_75t_\w+$", cell)
    candidates = sorted(name for name in defined
                        if re.match(SWAPS[family] + r"x[\dp]+" + (re.escape(suffix.group(0)) if suffix else "") + "$", name))
    if not candidates:
        sys.exit(f"{args.netlist}: no cell of family {SWAPS[family]} to swap {cell} for")
    new_cell = candidates[0]

start = driver.start(1)
changed = text[:start] + new_cell + text[start + len(cell):]
with open(args.output, "w") as target:
    target.write(changed)
print(f"{driver.group(2)}: {cell} changed to {new_cell}, driving {args.pin} of the first {args.macro}")
