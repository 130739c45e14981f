#!/usr/bin/env python3
"""Input for the spares check: the final DEF with three spares of cluster spare_17 wired as a strobe
edge detector (flop0, nand2_0, inv) and the spare clock gate of its flops opened, written to standard
output. It passes with the used list spares_rewired.txt beside this script and fails without it."""

import json
import re
import sys

CLUSTER = "spare_17"
REGISTER = r"u_slot_tracker.strobe$_SDFF_PP0_"


def net_with(text, member):
    """Name of the one net whose connection list holds the given ( instance pin ) pair."""
    start = text.index("\nNETS ")
    found = [match for match in re.finditer(re.escape(member), text) if match.start() > start]
    if len(found) != 1:
        sys.exit(f"spares rewired: {len(found)} nets hold {member}")
    head = text.rindex("\n    - ", 0, found[0].start())
    return text[head:head + 500].split()[1]


def move(text, member, net):
    """Moves ( instance pin ) from its net to the head of another net."""
    if text.count(f" {member}") != 1:
        sys.exit(f"spares rewired: {member} is not on exactly one net")
    text = text.replace(f" {member}", "", 1)
    return add(text, member, net)


def add(text, member, net):
    start = text.index("\nNETS ")
    head = text.find(f"\n    - {net} ", start)
    if head < 0:
        sys.exit(f"spares rewired: no net {net}")
    end = head + len(f"\n    - {net}")
    return text[:end] + f" {member}" + text[end:]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spares_rewired.py FINAL_DEF MANIFEST > DEF")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    with open(sys.argv[2]) as handle:
        gates = [gate for gate in json.load(handle)["gates"] if CLUSTER in gate["clusters"]]
    if len(gates) != 1:
        sys.exit(f"spares rewired: {CLUSTER} is behind {len(gates)} spare clock gates")
    gate = gates[0]

    # The true strobe is the output of the inverter on the register's QN net
    inverted = net_with(text, f"( {REGISTER} QN )")
    head = text.index(f"\n    - {inverted} ", text.index("\nNETS "))
    loads = re.findall(r"\( (\S+) A \)", text[head:text.index("+", head)])
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    inverters = [inst for inst in loads if re.search(r"^    - " + re.escape(inst) + r" (INV|CKINV)", components, re.M)]
    if len(inverters) != 1:
        sys.exit(f"spares rewired: {len(inverters)} inverters on {inverted}")
    strobe = net_with(text, f"( {inverters[0]} Y )")
    delayed_n = net_with(text, f"( {CLUSTER}_flop0 QN )")

    # Delayed strobe on the spare flop, rise = strobe and not delayed
    text = move(text, f"( {CLUSTER}_flop0 D )", strobe)
    text = move(text, f"( {CLUSTER}_nand2_0 A )", strobe)
    text = move(text, f"( {CLUSTER}_nand2_0 B )", delayed_n)
    if text.count(f" ( {CLUSTER}_inv A )") != 1:
        sys.exit(f"spares rewired: {CLUSTER}_inv A is not on exactly one net")
    text = text.replace(f" ( {CLUSTER}_inv A )", "", 1)

    # The enable net moves from the gate's tie-low to its tie-high
    start = text.index("\nNETS ")
    if text.count(f"( {gate['tie_low']} L )", start) != 1:
        sys.exit(f"spares rewired: {gate['tie_low']} L is not on exactly one net")
    text = text[:start] + text[start:].replace(f"( {gate['tie_low']} L )", f"( {gate['tie_high']} H )", 1)

    count = re.search(r"^NETS (\d+) ;", text, re.M)
    text = text[:count.start(1)] + str(int(count.group(1)) + 1) + text[count.end(1):]
    end = text.index("\nEND NETS")
    text = (text[:end] + f"\n    - strobe_rise_n ( {CLUSTER}_nand2_0 Y ) ( {CLUSTER}_inv A ) + USE SIGNAL ;"
            + text[end:])

    sys.stdout.write(text)
    print(f"spares rewired: {CLUSTER}_flop0 D and {CLUSTER}_nand2_0 A on {strobe}, {CLUSTER}_nand2_0 B on "
          f"{delayed_n}, {CLUSTER}_inv A on strobe_rise_n, {gate['name']} enabled by {gate['tie_high']}",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
