#!/usr/bin/env python3
"""Take the routed wires of the changed nets into the patched DEF.

Every other line of the patched DEF stays as it is, so the held nets keep their wires to the
byte. The routing session must leave the VIAS section as it was.
"""
import argparse
import sys


def sections(lines):
    """Line ranges of the DEF's sections, by keyword: {keyword: (first, last)}."""
    found = {}
    start = {}
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in start:
            found[words[1]] = (start.pop(words[1]), number)
        elif words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS", "PINS") and len(words) >= 3 and words[-1] == ";":
            start[words[0]] = number
    return found


def statements(lines, first, last):
    """Net statements of a NETS section: list of (name, lines)."""
    result = []
    current = None
    for line in lines[first + 1:last]:
        words = line.split()
        if words and words[0] == "-" and current is None:
            current = (words[1], [line])
        elif current is not None:
            current[1].append(line)
        else:
            raise ValueError(f"line outside a statement: {line.rstrip()}")
        if current is not None and line.rstrip().endswith(";"):
            result.append(current)
            current = None
    if current is not None:
        raise ValueError(f"statement of {current[0]} not closed")
    return result


def pins(text):
    """Connection words of a net statement, up to its first option."""
    words = " ".join(text).split()
    return words[:words.index("+")] if "+" in words else words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", help="DEF with the patch's connections, changed nets unrouted")
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("changed", help="changed nets, one a line")
    parser.add_argument("output")
    args = parser.parse_args()

    patched = open(args.patched).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    changed = [name for name in open(args.changed).read().split() if name]

    patched_sections = sections(patched)
    routed_sections = sections(routed)
    for keyword in ("VIAS", "NETS"):
        if keyword not in patched_sections or keyword not in routed_sections:
            sys.exit(f"splice: no {keyword} section in both DEFs")
    first, last = patched_sections["VIAS"]
    routed_first, routed_last = routed_sections["VIAS"]
    if patched[first:last + 1] != routed[routed_first:routed_last + 1]:
        sys.exit("splice: the routing session changed the VIAS section")

    routed_nets = dict(statements(routed, *routed_sections["NETS"]))
    first, last = patched_sections["NETS"]
    patched_nets = statements(patched, first, last)
    names = [name for name, _ in patched_nets]
    missing = [name for name in changed if name not in routed_nets or name not in names]
    if missing:
        sys.exit(f"splice: changed nets missing from a DEF: {', '.join(missing)}")

    body = []
    replaced = 0
    for name, text in patched_nets:
        if name in changed:
            new = routed_nets[name]
            if pins(new) != pins(text):
                sys.exit(f"splice: {name} connects other pins in the routed DEF")
            if not any("ROUTED" in line for line in new):
                sys.exit(f"splice: {name} has no wires in the routed DEF")
            body.extend(new)
            replaced += 1
        else:
            body.extend(text)

    with open(args.output, "w") as output:
        output.writelines(patched[:first + 1] + body + patched[last:])
    print(f"splice: {replaced} nets take their wires from {args.routed}")


if __name__ == "__main__":
    main()
