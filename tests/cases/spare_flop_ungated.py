#!/usr/bin/env python3
"""Bad input for the spares check: flop0 of the first cluster of the manifest's first spare clock
gate moved onto the free-running net that clocks the gate, written to standard output."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_flop_ungated.py DEF MANIFEST > DEF")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    with open(sys.argv[2]) as handle:
        gate = json.load(handle)["gates"][0]
    flop = f"{gate['clusters'][0]}_flop0"

    # The flop's clock pin leaves its gated net and joins the gate's own clock net
    start = text.index("\nNETS ")
    for member in (f" ( {flop} CLK )", f" ( {gate['name']} CLK )"):
        if text.count(member, start) != 1:
            sys.exit(f"spare flop ungated: {member.strip()} is not on exactly one net")
    text = text[:start] + text[start:].replace(f" ( {flop} CLK )", "", 1)
    text = text[:start] + text[start:].replace(f" ( {gate['name']} CLK )",
                                               f" ( {gate['name']} CLK ) ( {flop} CLK )", 1)

    sys.stdout.write(text)
    print(f"spare flop ungated: {flop} CLK on the clock net of {gate['name']}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
