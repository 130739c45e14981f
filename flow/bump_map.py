#!/usr/bin/env python3
"""Supply bump map of a layout: the microbump checkerboard over the core, fed into the M9 straps."""

import argparse
import json
import os
import sys
import tomllib

RAILS = ("VDD", "VSS")
LAYER = "M9"

# Checkerboard, in um from the die origin
BUMP_START = 20.0
BUMP_PITCH = 40.0
BUMP_WIDTH = 20.0
FEED_OFFSETS = (-8.0, 0.0, 8.0)


class CannotRun(Exception):
    pass


class Strap:
    def __init__(self, net, vertical, centre, low, high, width):
        self.net = net
        self.vertical = vertical
        self.centre = centre
        self.low = low
        self.high = high
        self.width = width

    def covers(self, x, y):
        across, along = (x, y) if self.vertical else (y, x)
        return abs(across - self.centre) * 2 <= self.width and self.low <= along <= self.high


# DEF reading

def read_def(path):
    units = None
    die_seen = False
    rows = []
    special = []
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if inside:
                    if line.startswith("END SPECIALNETS"):
                        inside = False
                        continue
                    special.append(line)
                elif line.startswith("SPECIALNETS"):
                    inside = True
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die_seen = True
                elif line.startswith("ROW "):
                    rows.append(line.split())
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}") from None
    if units is None or not die_seen:
        raise CannotRun(f"{path}: no UNITS or DIEAREA; not a DEF")
    if inside:
        raise CannotRun(f"{path}: SPECIALNETS has no end")
    if not rows:
        raise CannotRun(f"{path}: no rows, so the core is unknown")
    return units, core_box(rows), straps_of(" ".join(special), path)


def core_box(rows):
    """The core is the rows' extent; the row height is the smallest step between rows."""
    boxes = []
    for fields in rows:
        # ROW name site x y orient DO nx BY ny STEP sx sy ;
        try:
            x, y = int(fields[3]), int(fields[4])
            count, step = int(fields[7]), int(fields[11])
        except (IndexError, ValueError):
            raise CannotRun(f"unreadable row: {' '.join(fields)}") from None
        boxes.append((x, y, x + count * step))
    heights = sorted({y for _, y, _ in boxes})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
    height = min(steps) if steps else 0
    return (min(box[0] for box in boxes), heights[0], max(box[2] for box in boxes), heights[-1] + height)


def straps_of(text, path):
    straps = []
    for statement in text.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] != "-":
            continue
        net = tokens[1]
        if net in RAILS:
            straps += net_shapes(net, tokens[2:], path)
    found = {strap.net for strap in straps}
    for net in RAILS:
        if net not in found:
            raise CannotRun(f"{path}: {net} has no {LAYER} strap in SPECIALNETS")
    return merged(straps)


def net_shapes(net, tokens, path):
    shapes = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            if token == "SHIELD":
                index += 1
            layer, width = tokens[index + 1], int(tokens[index + 2])
            index, points, via_then_points = path_points(tokens, index + 3)
            if layer == LAYER:
                if via_then_points:
                    raise CannotRun(f"{path}: {net} has an {LAYER} path that goes on past a via")
                shapes += segments(net, points, width, path)
        elif token == "RECT" and tokens[index + 1] == LAYER:
            numbers = [int(value) for value in tokens[index + 2:index + 10] if value not in "()"]
            x1, y1, x2, y2 = numbers[:4]
            x1, x2 = sorted((x1, x2))
            y1, y2 = sorted((y1, y2))
            if x2 - x1 <= y2 - y1:
                shapes.append(Strap(net, True, (x1 + x2) // 2, y1, y2, x2 - x1))
            else:
                shapes.append(Strap(net, False, (y1 + y2) // 2, x1, x2, y2 - y1))
            index += 10
        elif token == "POLYGON" and tokens[index + 1] == LAYER:
            raise CannotRun(f"{path}: {net} has an {LAYER} polygon, which this script does not read")
        else:
            index += 1
    return shapes


def path_points(tokens, index):
    """Points of one routed path, with '*' for a repeated coordinate, up to the next route or property."""
    points = []
    via_seen = False
    via_then_points = False
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            last = points[-1] if points else (None, None)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            via_then_points = via_then_points or via_seen
            index = close + 1
        elif token == "+":
            keyword = tokens[index + 1]
            if keyword in ("SHAPE", "STYLE", "MASK"):
                index += 3
            else:
                break
        elif token in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON", "VIA"):
            break
        elif token == "DO":
            index += 6
        else:
            via_seen = True
            index += 1
    return index, points, via_then_points


def segments(net, points, width, path):
    shapes = []
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if x1 == x2:
            shapes.append(Strap(net, True, x1, min(y1, y2), max(y1, y2), width))
        elif y1 == y2:
            shapes.append(Strap(net, False, y1, min(x1, x2), max(x1, x2), width))
        else:
            raise CannotRun(f"{path}: {net} has a diagonal {LAYER} segment")
    return shapes


def merged(straps):
    """Join collinear pieces of one strap that touch or overlap."""
    groups = {}
    for strap in straps:
        groups.setdefault((strap.net, strap.vertical, strap.centre, strap.width), []).append(strap)
    result = []
    for pieces in groups.values():
        pieces.sort(key=lambda strap: strap.low)
        current = pieces[0]
        for piece in pieces[1:]:
            if piece.low <= current.high:
                current.high = max(current.high, piece.high)
            else:
                result.append(current)
                current = piece
        result.append(current)
    return sorted(result, key=lambda strap: (strap.net, not strap.vertical, strap.centre, strap.low))


# Bump map

def bump_points(units, core, straps):
    def dbu(value):
        return round(value * units)

    start, pitch, half = dbu(BUMP_START), dbu(BUMP_PITCH), dbu(BUMP_WIDTH) // 2
    columns = [start + i * pitch for i in range((core[2] - start) // pitch + 1) if core[0] <= start + i * pitch <= core[2]]
    rows = [start + j * pitch for j in range((core[3] - start) // pitch + 1) if core[1] <= start + j * pitch <= core[3]]
    points = {net: [] for net in RAILS}
    bumps = {net: 0 for net in RAILS}
    for j, y in enumerate(rows):
        for i, x in enumerate(columns):
            net = RAILS[(i + j) % 2]
            bumps[net] += 1
            fed = 0
            for strap in straps:
                if strap.net != net:
                    continue
                across, along = (x, y) if strap.vertical else (y, x)
                if abs(strap.centre - across) > half or strap.high < along - half or strap.low > along + half:
                    continue
                fed += 1
                feeds = sorted({min(max(along + dbu(offset), strap.low), strap.high) for offset in FEED_OFFSETS})
                points[net].append([(strap.centre, feed) if strap.vertical else (feed, strap.centre) for feed in feeds])
            if not fed:
                raise CannotRun(f"the {net} bump at ({x / units}, {y / units}) um lands on no {net} strap")
    return points, bumps


def number(value, units):
    return repr(round(value / units, len(str(units)) - 1))


def write_map(def_path, out, points, bumps, units):
    shown = os.path.relpath(def_path) if not os.path.relpath(def_path).startswith("..") else def_path
    counts = {net: sum(len(feeds) for feeds in points[net]) for net in RAILS}
    lines = [
        f"# Generated by flow/bump_map.py from {shown}. Edit the generator, not this file.",
        "",
        "# Supply bumps",
        "# The 20 um microbumps of a die-to-die package alternate VDD and VSS in a 40 um checkerboard",
        "# from (20, 20) um over the core, VDD first. Each bump feeds every M9 strap of its rail whose",
        "# centre line lies under it, at the bump's centre and 8 um either side along the strap, clipped",
        "# to the strap's ends.",
        f"# {bumps['VDD']} VDD bumps with {counts['VDD']} feed points, {bumps['VSS']} VSS bumps with {counts['VSS']}",
        "[power]",
    ]
    for net in RAILS:
        lines.append(f"sources.{net} = [")
        for feeds in points[net]:
            lines.append("    " + " ".join(f'["{LAYER}", {number(x, units)}, {number(y, units)}],' for x, y in feeds))
        lines.append("]")
    text = "\n".join(lines) + "\n"
    if out == "-":
        sys.stdout.write(text)
    else:
        with open(out + ".part", "w") as handle:
            handle.write(text)
        os.replace(out + ".part", out)


# Check of a bump file

def check_map(bump_path, units, straps):
    try:
        with open(bump_path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"{bump_path}: {error}") from None
    power = config.get("power")
    sources = power.get("sources") if isinstance(power, dict) else None
    if not isinstance(sources, dict):
        raise CannotRun(f"{bump_path}: no [power] sources")
    failures = []
    for net in sorted(set(sources) - set(RAILS)):
        failures.append(f"FAIL  sources.{net}: not a supply rail of the layout ({', '.join(RAILS)})")
    for net in RAILS:
        entries = sources.get(net, [])
        if not entries:
            failures.append(f"FAIL  sources.{net}: no feed points")
            continue
        mine = [strap for strap in straps if strap.net == net]
        used = set()
        for index, entry in enumerate(entries):
            shown = f"sources.{net}[{index}] {json.dumps(entry, default=str)}"
            if not (isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                    and all(isinstance(value, (int, float)) for value in entry[1:])):
                raise CannotRun(f"{bump_path}: {shown} is not [layer, x, y]")
            if entry[0] != LAYER:
                failures.append(f"FAIL  {shown} is on {entry[0]}, not {LAYER}")
                continue
            x, y = round(entry[1] * units), round(entry[2] * units)
            hits = [strap for strap in mine if strap.covers(x, y)]
            if not hits:
                other = [strap.net for strap in straps if strap.net != net and strap.covers(x, y)]
                where = f", on a {other[0]} strap" if other else ""
                failures.append(f"FAIL  {shown} is on no {LAYER} strap of {net}{where}")
            used.update(id(strap) for strap in hits)
        print(f"bump map: {net} {len(entries)} points on {len(used)} of {len(mine)} {LAYER} straps")
    for line in failures:
        print(line)
    print(f"bump map: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the bump map of a layout as a sign-off include")
    write.add_argument("--def", dest="def_path", required=True)
    write.add_argument("--out", default="-")
    check = commands.add_parser("check", help="hold a bump file to a layout's straps")
    check.add_argument("--def", dest="def_path", required=True)
    check.add_argument("bumps")
    args = parser.parse_args()
    try:
        units, core, straps = read_def(args.def_path)
        if args.command == "write":
            points, bumps = bump_points(units, core, straps)
            write_map(args.def_path, args.out, points, bumps, units)
            return 0
        return check_map(args.bumps, units, straps)
    except CannotRun as error:
        print(f"bump map: cannot run: {error}")
        return 2
    except Exception as error:
        # Exit 2 on a crash too, since Python's own exit 1 would read as a point off its strap.
        print(f"bump map: cannot run: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
