#!/usr/bin/env python3
"""Share of SLVT cells among the logic cells of a DEF, against the specification's limit."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
args = parser.parse_args()

counts = {}
in_components = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        fields = line.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        master = fields[2]
        if master.startswith("fakeram") or PHYSICAL.match(master):
            continue
        flavour = master.rsplit("_", 1)[-1]
        counts[flavour] = counts.get(flavour, 0) + 1

if not in_components or not counts:
    print(f"vt share: no cells read from {args.def_file}")
    sys.exit(2)

total = sum(counts.values())
slvt = counts.get("SL", 0)
share = 100.0 * slvt / total
for flavour in sorted(counts):
    print(f"  {flavour:4s} {counts[flavour]:7d}")
print(f"vt share: {slvt} SLVT of {total} logic cells, {share:.1f}% (limit {args.limit:.1f}%)")
if share > args.limit:
    print("vt share: FAIL")
    sys.exit(1)
print("vt share: PASS")
