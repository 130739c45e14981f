#!/usr/bin/env python3
"""Holds a placed layout of esc and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import re
import sys

UTILIZATION = 0.52
ASPECT = 1.5
CHAINS = 16
TOP_SIGNAL_LAYER = 7
SLVT_SHARE = 0.28
EDGE_UM = 1.0

# DEF orientations: MY is FN
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}


class Outline:
    """The outline's figures, from a file of plain `set name value` and `set name {a b}` lines."""

    def __init__(self, path):
        self.path = path
        self.name = re.sub(r"\.tcl$", "", path.rsplit("/", 1)[-1])
        self.figures = {}
        for number, line in enumerate(open(path), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"set (\w+) (?:\{([^{}]*)\}|([^\s{};#]+))", line)
            if not match:
                raise ValueError(f"{path}:{number}: not a plain set line: {line}")
            name, words, word = match.groups()
            if name in self.figures:
                raise ValueError(f"{path}:{number}: {name} set twice")
            self.figures[name] = [value(w) for w in words.split()] if words is not None else value(word)

    def __getitem__(self, name):
        if name not in self.figures:
            raise ValueError(f"{self.path}: no {name}")
        return self.figures[name]


def value(word):
    try:
        return float(word)
    except ValueError:
        return word


class Def:
    def __init__(self, path):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        text = open(path).read()
        unit = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not unit or not die:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        self.units = int(unit.group(1))
        self.die = [int(v) / self.units for v in die.groups()]
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(v) for v in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        for block in self.section(text, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", block)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[unplain(name)] = (master, int(x) / self.units, int(y) / self.units, orient)
            else:
                fields = block.split()
                self.components[unplain(fields[1])] = (fields[2], None, None, None)
        for block in self.section(text, "PINS"):
            match = re.match(r"- (\S+) \+ NET (\S+)", block)
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            if not match:
                continue
            location = (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None
            self.pins[unplain(match.group(1))] = (layer.group(1) if layer else None, location, "+ SPECIAL" in block)
        for block in self.section(text, "NETS"):
            name = unplain(block.split()[1])
            members = []
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block):
                members.append(("PIN", unplain(pin)) if inst == "PIN" else (unplain(inst), pin))
            routed = re.findall(r"(?:ROUTED|NEW) (M\d+)", block)
            self.nets[name] = (members, routed)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise ValueError(f"no {name} section")
        for block in match.group(1).split(";"):
            block = " ".join(block.split())
            if block.startswith("- "):
                yield block


def unplain(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif len(fields) >= 4 and fields[0] == "SIZE" and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def scan_twin(master):
    match = re.match(r"DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$", master)
    return f"SDF{match.group(1)}x{match.group(2)}_{match.group(3)}" if match else None


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def core_box(layout):
    if not layout.rows:
        return None
    return (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[2] for r in layout.rows), max(r[1] for r in layout.rows) + 0.27)


def check_floorplan(report, floorplan, sizes, outline):
    core = core_box(floorplan)
    report.check(core is not None, "floorplan: rows present")
    if core is None:
        return
    width, height = core[2] - core[0], core[3] - core[1]
    area = 0.0
    missing = set()
    for master, *_ in floorplan.components.values():
        twin = scan_twin(master)
        key = twin if twin in sizes else master
        if key not in sizes:
            missing.add(master)
            continue
        if master.startswith("TAPCELL"):
            continue
        area += sizes[key][0] * sizes[key][1]
    report.check(not missing, f"floorplan: every master has a LEF size ({len(missing)} missing: {sorted(missing)[:3]})")
    utilization = area / (width * height)
    # The statement gives the start as a whole percent, and the outline does not move for a
    # netlist that stays within it
    report.check(f"{100 * utilization:.0f}" == f"{100 * UTILIZATION:.0f}",
                 f"floorplan: starting utilization {100 * utilization:.2f}% (flops at scan area), target {100 * UTILIZATION:.0f}%")

    # Aspect
    # The outline's own core figures tell which side is the long one.
    tall = outline["core_height"] > outline["core_width"]
    aspect = height / width if tall else width / height
    shape = "taller than wide" if tall else "wider than tall"
    report.check(abs(aspect - ASPECT) < 0.01,
                 f"floorplan: core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, target {ASPECT} {shape} "
                 f"({outline.name} outline)")
    report.check(abs(width - outline["core_width"]) < 0.001 and abs(height - outline["core_height"]) < 0.001,
                 f"floorplan: core is the {outline.name} outline's {outline['core_width']:.3f} x {outline['core_height']:.3f} um")


def macro_boxes(layout, sizes):
    boxes = {}
    for name, (master, x, y, orient) in layout.components.items():
        if master not in sizes or not master.startswith("fakeram") or x is None:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes[name] = (x, y, x + w, y + h)
    return boxes


def east_reach(outline, sizes):
    """The east strip, the outline's east share of the core width beside the bank block, less the halo."""
    columns = int(outline["pair_columns"])
    pair_width = 2 * sizes["fakeram_256x128"][0] + outline["bank_channel"]
    room = outline["core_width"] - columns * pair_width - (columns - 1) * outline["column_gap"]
    west_share, east_share = outline["strip_shares"]
    return room * east_share / (west_share + east_share) - outline["macro_halo"]


def check_macros(report, layout, sizes, outline):
    banks = {}
    for name, (master, x, y, orient) in layout.components.items():
        if master == "fakeram_256x128":
            match = re.search(r"g_bank\[(\d+)\]", name)
            report.check(match is not None, f"macros: bank {name} has an index")
            if match:
                banks[int(match.group(1))] = (x, y, ORIENT.get(orient, orient))
    report.check(sorted(banks) == list(range(8)), f"macros: banks {sorted(banks)}, 8 expected")
    if sorted(banks) != list(range(8)):
        return
    width, height = sizes["fakeram_256x128"]
    site = outline["site_width"]
    for pair in range(4):
        left, right = banks[2 * pair], banks[2 * pair + 1]
        report.check(left[2] == "MY" and right[2] == "R0",
                     f"macros: pair {pair} orientations {left[2]} and {right[2]}, MY on the west and R0 on the east")
        channel = right[0] - (left[0] + width)
        report.check(abs(channel - outline["bank_channel"]) < 0.06 and abs(left[1] - right[1]) < 0.01,
                     f"macros: pair {pair} faces its pins across a {channel:.2f} um channel")

    # Pair arrangement
    # Pair p stands in row p / columns from the south and column p % columns from the west.
    columns, rows = int(outline["pair_columns"]), int(outline["pair_rows"])
    if columns * rows != 4:
        raise ValueError(f"{outline.path}: {rows} x {columns} pairs do not hold 8 banks")
    arranged = True
    for first in range(4):
        for second in range(4):
            row_a, column_a = divmod(first, columns)
            row_b, column_b = divmod(second, columns)
            west_a, west_b = banks[2 * first], banks[2 * second]
            if row_a == row_b and abs(west_a[1] - west_b[1]) >= 0.01:
                arranged = False
            if row_a < row_b and west_a[1] >= west_b[1]:
                arranged = False
            if row_a == row_b and column_a < column_b and west_a[0] >= west_b[0]:
                arranged = False
    report.check(arranged, f"macros: pairs in {rows} by {columns}, rows from the south and columns from the west")
    column_gap = outline["column_gap"]
    for pair in range(4):
        if pair % columns == columns - 1:
            continue
        gap = banks[2 * pair + 2][0] - (banks[2 * pair + 1][0] + width)
        if column_gap > 0:
            report.check(abs(gap - column_gap) < 0.06,
                         f"macros: pairs {pair} and {pair + 1} stand {gap:.2f} um apart, {column_gap:.1f} um expected")
        else:
            spacing = outline["back_spacing"]
            report.check(spacing - 0.0005 < gap < spacing + site - 0.0005,
                         f"macros: pairs {pair} and {pair + 1} meet back to back, {gap:.3f} um apart, "
                         f"at least {spacing:.3f} um and less than a site more")

    # Overlap and site grid
    boxes = macro_boxes(layout, sizes)
    names = sorted(boxes)
    overlaps = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > 0.0005 and overlap_y > 0.0005:
                overlaps.append(f"{first} and {second} by {overlap_x:.3f} x {overlap_y:.3f} um")
    report.check(not overlaps, f"macros: no two of the {len(boxes)} macros overlap ({len(overlaps)} do: {overlaps[:3]})")
    core = core_box(layout)
    if core is None:
        raise ValueError("no rows in the layout")
    off_grid = [name for name, box in boxes.items()
                if abs((box[0] - core[0]) / site - round((box[0] - core[0]) / site)) > 1e-6]
    report.check(not off_grid, f"macros: every macro on the {site} um site grid from the core's west edge "
                               f"({len(off_grid)} off: {off_grid[:3]})")

    # Probe SRAM
    probes = [c for c in layout.components.values() if c[0] == "fakeram7_128x64"]
    report.check(len(probes) == 1, "macros: one probe SRAM")
    if not probes:
        return
    master, x, y, orient = probes[0]
    w, h = sizes[master]
    orient = ORIENT.get(orient, orient)
    place = outline["probe_place"]
    if place == "south_east":
        report.check(x + w > core[2] - EDGE_UM and y < core[1] + outline["south_band"],
                     f"macros: probe SRAM at ({x:.2f}, {y:.2f}) at the east end of the south band")
    elif place == "north_middle":
        # The pin edge is the west one in R0 and MX, the east one in MY and R180.
        row_top = max(bank[1] for bank in banks.values()) + height
        middle = (min(bank[0] for bank in banks.values()) + max(bank[0] for bank in banks.values()) + width) / 2
        if orient in ("R0", "MX"):
            distance = x - middle
        elif orient in ("MY", "R180"):
            distance = middle - (x + w)
        else:
            distance = -1.0
        in_band = y >= row_top - 0.0005 and y + h <= core[3] + 0.0005
        report.check(in_band and 0 <= distance <= outline["probe_gap"] + site,
                     f"macros: probe SRAM at ({x:.2f}, {y:.2f}) {orient} in the north band, its pin edge "
                     f"{distance:.2f} um from the middle of the bank row and facing it")
    else:
        raise ValueError(f"{outline.path}: no rule for probe_place {place}")


def check_halos(report, layout, sizes, outline):
    halo = outline["macro_halo"]
    close = 0
    for x0, y0, x1, y1 in macro_boxes(layout, sizes).values():
        for rx0, ry, rx1 in layout.rows:
            if rx0 < x1 + halo - 0.01 and x0 - halo + 0.01 < rx1 and \
               ry < y1 + halo - 0.01 and y0 - halo + 0.01 < ry + 0.27:
                close += 1
    report.check(close == 0, f"halos: {close} rows within {halo} um of a macro")


def check_pins(report, layout, sizes, outline):
    x0, y0, x1, y1 = layout.die
    wrong = []
    east = []
    lanes = {}
    for name, (layer, location, special) in layout.pins.items():
        if special:
            continue
        if location is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = location
        if re.match(r"(lane\d|lclk\d)", name):
            side = "west"
            ok = x < x0 + EDGE_UM
            lane = int(re.search(r"\d", name).group(0))
            lanes.setdefault(lane, []).append((y, name))
        elif name.startswith("vec_"):
            side = "east"
            ok = x > x1 - EDGE_UM
            east.append((y, name, layer))
        else:
            side = "south"
            ok = y < y0 + EDGE_UM
        if not ok:
            wrong.append(f"{name} off the {side} edge")
        if layer is None or int(layer[1:]) > TOP_SIGNAL_LAYER:
            wrong.append(f"{name} on {layer}")
    report.check(not wrong, f"pins: every signal pin on its edge and layer ({len(wrong)} wrong: {wrong[:3]})")
    report.check(len(east) == 570, f"pins: {len(east)} engine pins on the east edge, 570 expected")
    east.sort(reverse=True)
    layers = [layer for _, _, layer in east]
    wanted = outline["east_layers"]
    if not isinstance(wanted, list) or len(wanted) != 2:
        raise ValueError(f"{outline.path}: east_layers names two layers")
    alternate = all(a != b for a, b in zip(layers, layers[1:]))
    report.check(alternate and set(layers) == set(wanted) and layers[0] == wanted[0],
                 f"pins: engine pins alternate between {' and '.join(wanted)}")

    # Pitch
    # Each pin sits on its own layer's track, so single steps stray from the pitch by up to a track.
    pitch = outline["east_pitch"]
    heights = [y for y, _, _ in east]
    mean = (heights[0] - heights[-1]) / (len(heights) - 1) if len(heights) > 1 else 0.0
    steps = [a - b for a, b in zip(heights, heights[1:])]
    report.check(abs(mean - pitch) < 0.001 and all(0.5 * pitch < step < 1.5 * pitch for step in steps),
                 f"pins: engine pins at a mean pitch of {mean:.4f} um, {pitch} um expected, no step half a pitch off")

    # Macros against the east pins
    # A macro faces an east pin where it spans the pin's y and reaches more than its halo into the east strip.
    core = core_box(layout)
    if core is None:
        raise ValueError("no rows in the layout")
    reach = east_reach(outline, sizes)
    boxes = macro_boxes(layout, sizes)
    facing = {}
    for y, name, _ in east:
        for macro, (_, bottom, right, top) in boxes.items():
            if bottom <= y <= top and core[2] - right < reach:
                facing.setdefault(macro, []).append(name)
    found = ", ".join(f"{len(names)} face {macro}, {names[0]} the northmost" for macro, names in sorted(facing.items()))
    report.check(not facing,
                 f"pins: no engine pin faces a macro within {reach:.2f} um of the east core edge ({found or 'none'})")

    names = [name for _, name, _ in east]
    if "vec_valid" in names and "vec_ready" in names:
        middle = (names.index("vec_valid") + names.index("vec_ready")) / 2
        report.check(abs(middle - (len(names) - 1) / 2) <= 1, "pins: vec_valid and vec_ready at the middle of the east edge")
    lines = [int(m.group(1)) // 32 for m in (re.match(r"vec_data\[(\d+)\]", n) for n in names) if m]
    report.check(lines == sorted(lines), "pins: engine data pins in line order from the north")
    order = sorted(lanes, key=lambda lane: -max(y for y, _ in lanes[lane]))
    report.check(order == sorted(lanes) and len(lanes) == 4, f"pins: lanes {order} from north to south")
    for lane, group in sorted(lanes.items()):
        group.sort()
        names = [name for _, name in group]
        index = names.index(f"lclk{lane}") if f"lclk{lane}" in names else -1
        report.check(len(group) == 10 and index in (4, 5), f"pins: lane {lane} group of {len(group)} with lclk{lane} in the middle")


def check_chains(report, layout):
    sinks = {}
    drivers = {}
    for net, (members, _) in layout.nets.items():
        for inst, pin in members:
            if inst == "PIN":
                continue
            master = layout.components.get(inst, ("",))[0]
            if pin in ("QN", "Q", "Y", "GCLK", "H", "L") or pin.startswith("rd_out"):
                drivers[(inst, pin)] = net
            sinks.setdefault(net, []).append((inst, pin, master))
    pin_net = {}
    for net, (members, _) in layout.nets.items():
        for inst, pin in members:
            if inst == "PIN":
                pin_net[pin] = net

    def next_stage(net):
        """Scan inputs and scan_out reached from a net, through buffers and inverters."""
        found, seen, todo = [], set(), [net]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in layout.nets[net][0]:
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            for inst, pin, master in sinks.get(net, []):
                if pin == "SI" or (master.startswith("DLL") and pin == "D"):
                    found.append((inst, pin))
                elif re.match(r"(BUF|HB\d|INV)", master) and pin == "A" and (inst, "Y") in drivers:
                    todo.append(drivers[(inst, "Y")])
        return found

    flops = {name for name, c in layout.components.items() if re.match(r"SDF[HL]x", c[0])}
    covered = {}
    for chain in range(CHAINS):
        start = pin_net.get(f"scan_in[{chain}]")
        members, latches, end, problem = [], 0, None, None
        net = start
        while net is not None and problem is None:
            stages = next_stage(net)
            if len(stages) != 1:
                problem = f"{len(stages)} scan loads after {members[-1] if members else 'scan_in'}"
                break
            inst, pin = stages[0]
            if inst == "PIN":
                end = pin
                break
            if pin == "D":
                latches += 1
                net = drivers.get((inst, "Q"))
                continue
            members.append(inst)
            covered[inst] = covered.get(inst, 0) + 1
            if covered[inst] > 1 or len(members) > len(flops):
                problem = f"{inst} met twice"
            net = drivers.get((inst, "QN"))
        ok = problem is None and end == f"scan_out[{chain}]"
        report.check(ok, f"chains: chain {chain}, {len(members)} flops and {latches} lockup latches"
                         f"{', ' + problem if problem else ''}{', ends at ' + str(end) if end else ''}")
        if members:
            first_stage = "stage1_q" in members[-1] or re.fullmatch(r"spare_\d+_flop0", members[-1])
            report.check(not first_stage, f"chains: chain {chain} ends on {members[-1]}, "
                         "no synchronizer's or spare pair's first stage")
    missing = flops - set(covered)
    report.check(not missing and len(flops) > 0,
                 f"chains: {len(flops) - len(missing)} of {len(flops)} scan flops on the chains ({sorted(missing)[:3]})")
    plain = [name for name, c in layout.components.items()
             if re.match(r"DFF", c[0]) and "reset_sync" not in name]
    report.check(not plain, f"chains: no plain flop outside the reset synchronizers ({plain[:3]})")


def check_threshold(report, layout):
    cells = [c[0] for c in layout.components.values()
             if c[0].endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL")) and not c[0].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    report.check(cells and share <= SLVT_SHARE, f"cells: {slvt} of {len(cells)} SLVT ({100 * share:.1f}%), at most {100 * SLVT_SHARE:.0f}%")


def check_layers(report, layout, settings):
    text = open(settings).read()
    match = re.search(r"set_routing_layers -signal M(\d+)-M(\d+)", text)
    report.check(match is not None and 1 <= int(match.group(1)) and int(match.group(2)) <= TOP_SIGNAL_LAYER,
                 f"layers: signal routing {match.group(0) if match else 'not set'} within M1 to M{TOP_SIGNAL_LAYER}")
    high = [net for net, (_, routed) in layout.nets.items() if any(int(l[1:]) > TOP_SIGNAL_LAYER for l in routed)]
    report.check(not high, f"layers: no signal wire above M{TOP_SIGNAL_LAYER} ({high[:3]})")
    supply = [name for name, (layer, _, special) in layout.pins.items() if special]
    report.check(supply and all(layout.pins[n][0] == "M9" for n in supply), f"layers: supply pins {supply} on M9")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--outline", required=True, help="the outline's figures, flow/outline/<name>.tcl")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the flow's shared settings")
    args = parser.parse_args()

    report = Report()
    try:
        outline = Outline(args.outline)
        sizes = read_lef_sizes(args.lef)
        floorplan = Def(args.floorplan)
        layout = Def(args.placed)
        check_floorplan(report, floorplan, sizes, outline)
        check_macros(report, layout, sizes, outline)
        check_halos(report, layout, sizes, outline)
        check_pins(report, layout, sizes, outline)
        check_chains(report, layout)
        check_threshold(report, layout)
        check_layers(report, layout, args.settings)
    except (OSError, ValueError, KeyError, IndexError, AttributeError, TypeError, ZeroDivisionError) as error:
        print(f"FAIL  the check could not run: {type(error).__name__}: {error}")
        return 2
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
