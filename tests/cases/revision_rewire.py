#!/usr/bin/env python3
"""Bad inputs for the revision check, written from a final netlist or DEF.

fold BIT:  the selected tie of BIT loses its net and each of its loads is tied to the constant.
swap BIT:  the unselected tie of BIT drives the selected tie's net in its place.
apart BIT: in a DEF, the tie-low of BIT moves four sites away from the tie-high.
"""

import argparse
import re
import sys
from pathlib import Path

PIN = {"high": "H", "low": "L"}
NET = r"(\\\S+\s|[^\s(),]+)"


def tie_pattern(bit, polarity):
    name = re.escape(f"u_reg_file.u_revision.u_bit{bit}_{polarity}")
    return re.compile(r"\\?" + name + r"\s*\(\s*(\." + PIN[polarity] + r"\(\s*" + NET + r"?\s*\))?\s*\)\s*;")


def find_tie(text, bit, polarity):
    matches = list(tie_pattern(bit, polarity).finditer(text))
    if len(matches) != 1:
        sys.exit(f"revision rewire: {len(matches)} instances of the bit {bit} tie-{polarity}")
    return matches[0]


def tie_net(text, bit, polarity):
    net = find_tie(text, bit, polarity).group(2)
    return net.strip() if net else None


def selected_polarity(text, bit):
    """The tie whose net has a load."""
    connected = []
    for polarity in PIN:
        net = tie_net(text, bit, polarity)
        if net and len(re.findall(r"\(\s*" + re.escape(net) + r"\s*\)", text)) > 1:
            connected.append(polarity)
    if len(connected) != 1:
        sys.exit(f"revision rewire: bit {bit} has {len(connected)} connected ties")
    return connected[0]


def set_tie_net(text, bit, polarity, net):
    """Connects the tie's output to a net, or leaves it open for None."""
    match = find_tie(text, bit, polarity)
    if match.group(1):
        start, end = match.span(1)
    else:
        start = end = match.start(0) + match.group(0).rindex(")")
    pin = ""
    if net is not None:
        # An escaped name ends at white space.
        pin = f".{PIN[polarity]}({net} )" if net.startswith("\\") else f".{PIN[polarity]}({net})"
    return text[:start] + pin + text[end:]


def fold(text, bit):
    polarity = selected_polarity(text, bit)
    net = tie_net(text, bit, polarity)
    text = set_tie_net(text, bit, polarity, None)
    constant = "1'b1" if polarity == "high" else "1'b0"
    loads = re.compile(r"(\.\w+\(\s*)" + re.escape(net) + r"(\s*\))")
    text, count = loads.subn(r"\g<1>" + constant + r"\g<2>", text)
    if count == 0:
        sys.exit(f"revision rewire: the net {net} has no load")
    text = re.sub(r"^\s*wire\s+" + re.escape(net) + r"\s*;[ \t]*\n", "", text, flags=re.M)
    return text, f"bit {bit}: tie-{polarity} left without a net, {count} load(s) of {net} tied to {constant}"


def swap(text, bit):
    polarity = selected_polarity(text, bit)
    other = "low" if polarity == "high" else "high"
    net = tie_net(text, bit, polarity)
    text = set_tie_net(text, bit, polarity, None)
    text = set_tie_net(text, bit, other, net)
    return text, f"bit {bit}: tie-{other} drives {net} in place of the tie-{polarity}"


def apart(text, bit):
    row = re.search(r"^\s*ROW\s+.*\bSTEP\s+(\d+)\s+\d+\s*;", text, flags=re.M)
    if not row:
        sys.exit("revision rewire: no ROW with a STEP in the DEF")
    places = {}
    for polarity in PIN:
        name = re.escape(f"u_reg_file.u_revision.u_bit{bit}_{polarity}")
        place = re.compile(r"(-\s+" + name + r"\s[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)")
        matches = list(place.finditer(text))
        if len(matches) != 1:
            sys.exit(f"revision rewire: {len(matches)} placed components for the bit {bit} tie-{polarity}")
        places[polarity] = matches[0]

    # Away from the tie-high, so that the gap grows by exactly four sites
    step = 4 * int(row.group(1))
    if int(places["low"].group(2)) < int(places["high"].group(2)):
        step = -step
    low = places["low"]
    text = text[:low.start(2)] + str(int(low.group(2)) + step) + text[low.end(2):]
    return text, f"bit {bit}: tie-low moved four sites ({abs(step)} database units) away from the tie-high"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["fold", "swap", "apart"])
    parser.add_argument("bit", type=int, choices=range(8))
    parser.add_argument("source", help="final netlist (fold, swap) or DEF (apart)")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    text, change = {"fold": fold, "swap": swap, "apart": apart}[args.mode](text, args.bit)
    Path(args.out).write_text(text)
    print(f"revision rewire: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
