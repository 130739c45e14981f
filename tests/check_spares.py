#!/usr/bin/env python3
"""Spare cell clusters of the final layout against the spares manifest."""

import argparse
import json
import re
import sys

import numpy

REACH_UM = 25.0

ROLES = {
    "flop0": "flop", "flop1": "flop",
    "nand2_0": "nand2", "nand2_1": "nand2",
    "nor2_0": "nor2", "nor2_1": "nor2",
    "inv": "inverter", "inv_strong": "inverter",
    "ao22": "and-or", "xor2": "xor2", "buf_strong": "buffer",
    "tiehi": "tie-high", "tielo": "tie-low",
}
TYPES = {
    "flop": r"SDFHx", "nand2": r"NAND2x", "nor2": r"NOR2x", "inverter": r"(INV|CKINV)",
    "and-or": r"(AO22|OA22)x", "xor2": r"XOR2x", "buffer": r"BUFx",
    "tie-high": r"TIEHIx", "tie-low": r"TIELOx",
}
GATE_ROLES = [role for role, kind in ROLES.items() if kind not in ("flop", "tie-high", "tie-low")]

DOMAINS = {
    "clk_core": "u_core_clock_mux",
    "cfg_clk": "u_cfg_clock_mux",
    **{f"lclk{lane}": f"g_lane_clock[{lane}].u_lane_clock_mux" for lane in range(4)},
}
CLOCK_MUX = re.compile("|".join(re.escape(mux + ".") for mux in DOMAINS.values()))
PAIRED_DOMAINS = ["lclk0", "lclk1", "lclk2", "lclk3", "cfg_clk"]

SPARE_NAME = re.compile(r"spare_(\d\d)_(\w+)$")
SPARE_LIKE = re.compile(r"spare_\d+_")
PHYSICAL_MASTER = re.compile(r"(TAPCELL|FILLER|DECAP)")
PHYSICAL_CLASS = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL", "PRE", "POST", "TOPLEFT", "TOPRIGHT",
                  "BOTTOMLEFT", "BOTTOMRIGHT", "COVER", "BUMP"}
BUFFER = re.compile(r"(BUF|HB\d)")
SCAN_PATH = re.compile(r"(BUF|HB\d|INV)")


class Unreadable(Exception):
    pass


def cell_type(master):
    for kind, pattern in TYPES.items():
        if re.match(pattern, master):
            return kind
    return None


# Cell views

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.pins = {}

    @property
    def physical(self):
        signal = [pin for pin, (_, use) in self.pins.items() if use not in ("POWER", "GROUND")]
        classes = self.kind.split()
        return classes[:1] in (["BLOCK"], ["PAD"], ["RING"]) or bool(PHYSICAL_CLASS & set(classes)) or not signal

    def inputs(self):
        return sorted(pin for pin, (direction, use) in self.pins.items()
                      if direction == "INPUT" and use not in ("POWER", "GROUND"))

    def outputs(self):
        return sorted(pin for pin, (direction, _) in self.pins.items() if direction == "OUTPUT")


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        macro = pin = None
        direction = use = None
        with handle:
            for number, line in enumerate(handle, 1):
                fields = line.replace(";", " ").split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    macro = masters[fields[1]] = Master(fields[1])
                elif macro is None:
                    continue
                elif pin is not None:
                    if fields[0] == "DIRECTION":
                        direction = fields[1]
                    elif fields[0] == "USE":
                        use = fields[1]
                    elif fields == ["END", pin]:
                        macro.pins[pin] = (direction, use)
                        pin = None
                elif fields[0] == "PIN" and len(fields) > 1:
                    pin, direction, use = fields[1], None, None
                elif fields[0] == "CLASS":
                    macro.kind = " ".join(fields[1:])
                elif fields[0] == "SIZE":
                    try:
                        macro.size = (float(fields[1]), float(fields[3]))
                    except (IndexError, ValueError):
                        raise Unreadable(f"{path}:{number}: bad SIZE line")
                elif fields == ["END", macro.name]:
                    macro = None
    if not masters:
        raise Unreadable("no MACRO in the LEF files")
    return masters


# Layout

class Layout:
    def __init__(self, path, masters):
        self.masters = masters
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.dangling = []
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        with handle:
            self.read(handle)
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in self.sections:
                raise Unreadable(f"{path}: no {name} section")
        if not self.units:
            raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
        self.connect()

    def read(self, handle):
        self.sections = set()
        section = None
        statement = []
        header = False
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = line.split()[0]
                    self.sections.add(section)
                continue
            text = line.strip()
            if text.startswith("END " + section):
                if statement:
                    self.statement(section, " ".join(statement))
                section, statement = None, []
                continue
            if text.startswith("- "):
                if statement:
                    self.statement(section, " ".join(statement))
                statement, header = [text], True
            elif section == "NETS":
                # Only the connection list is wanted, not the wires after it
                if header and not text.startswith(("+", "NEW")):
                    statement.append(text)
                else:
                    header = False
            elif statement:
                statement.append(text)
        if section is not None:
            raise Unreadable(f"{section} section has no end")

    def statement(self, section, text):
        text = text.replace("\\", "")
        if section == "COMPONENTS":
            fields = text.split()
            if len(fields) < 3:
                raise Unreadable(f"component line '{text[:80]}'")
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[fields[1]] = (fields[2], location)
        elif section == "PINS":
            match = re.match(r"- (\S+) \+ NET (\S+)", text)
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            if not match:
                raise Unreadable(f"pin line '{text[:80]}'")
            self.ports[match.group(1)] = direction.group(1) if direction else None
        else:
            head = text.split(" + ")[0].split(";")[0]
            name = head.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+)(?: \+ \w+)? \)", head)

    def connect(self):
        self.driver = {}
        self.loads = {}
        for net, members in self.nets.items():
            loads = []
            for inst, pin in members:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if self.ports.get(pin) == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        loads.append((inst, pin))
                    continue
                if inst not in self.components:
                    self.dangling.append((net, inst, pin))
                    loads.append((inst, pin))
                    continue
                master = self.master(inst)
                if pin not in master.pins:
                    raise Unreadable(f"net {net}: {master.name} has no pin {pin}")
                if master.pins[pin][0] is None:
                    raise Unreadable(f"{master.name} pin {pin} has no DIRECTION in the LEF")
                if master.pins[pin][0] == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    loads.append((inst, pin))
            self.loads[net] = loads

    def master(self, inst):
        name = self.components[inst][0]
        if name not in self.masters:
            raise Unreadable(f"{inst}: master {name} is in no LEF")
        return self.masters[name]

    def centre(self, inst):
        master = self.master(inst)
        x, y, orient = self.components[inst][1]
        if master.size is None:
            raise Unreadable(f"{master.name} has no SIZE")
        width, height = master.size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2


# Net tracing

def trace_clock(layout, net):
    """Ports behind a clock net, each with the clock gates and clock muxes on its path and its polarity."""
    found, stops, seen = {}, [], set()
    todo = [(net, (), (), False)]
    while todo:
        net, gates, muxes, inverted = todo.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = layout.driver.get(net)
        if driver is None:
            stops.append(f"net {net} has no driver")
            continue
        inst, pin = driver
        if inst == "PIN":
            found.setdefault(pin, (gates, muxes, inverted))
            continue
        master = layout.master(inst)
        if CLOCK_MUX.match(inst):
            for pin in master.inputs():
                todo.append((layout.pin_net.get((inst, pin)), gates, muxes + (inst,), inverted))
        elif master.name.startswith("ICG"):
            todo.append((layout.pin_net.get((inst, "CLK")), gates + (inst,), muxes, inverted))
        elif re.match(r"(BUF|HB\d)", master.name) and "A" in master.pins:
            todo.append((layout.pin_net.get((inst, "A")), gates, muxes, inverted))
        elif re.match(r"(INV|CKINV)", master.name) and "A" in master.pins:
            todo.append((layout.pin_net.get((inst, "A")), gates, muxes, not inverted))
        else:
            stops.append(f"{inst} ({master.name})")
    return found, stops


def scan_enable_nets(layout):
    nets, todo = set(), [layout.pin_net.get(("PIN", "scan_en"))]
    while todo:
        net = todo.pop()
        if net is None or net in nets:
            continue
        nets.add(net)
        for inst, pin in layout.loads.get(net, []):
            if inst != "PIN" and inst in layout.components and BUFFER.match(layout.components[inst][0]):
                todo.append(layout.pin_net.get((inst, "Y")))
    return nets


def scan_loads(layout, net, through_latches=False):
    """Scan inputs, lockup latches and scan_out ports that a scan output reaches, and any other load."""
    ends, others, todo, seen = [], [], [net], set()
    while todo:
        net = todo.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in layout.loads.get(net, []):
            if inst == "PIN":
                (ends if pin.startswith("scan_out") else others).append((inst, pin))
                continue
            master = layout.components.get(inst, ("?",))[0]
            if pin == "SI" and master.startswith("SDF"):
                ends.append((inst, pin))
            elif pin == "D" and master.startswith("DLL"):
                ends.append((inst, pin))
                if through_latches:
                    todo.append(layout.pin_net.get((inst, "Q")))
            elif SCAN_PATH.match(master) and pin == "A":
                todo.append(layout.pin_net.get((inst, "Y")))
            else:
                others.append((inst, pin))
    return ends, others


def scan_source(layout, net):
    """The flop, latch or scan_in port behind a scan input, through buffers and inverters."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = layout.driver.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "PIN":
            return pin if pin.startswith("scan_in") else None
        master = layout.components[inst][0]
        if (master.startswith("SDF") and pin == "QN") or (master.startswith("DLL") and pin == "Q"):
            return inst
        if not SCAN_PATH.match(master):
            return None
        net = layout.pin_net.get((inst, "A"))
    return None


# Checks

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1

    def fail(self, text):
        self.check(False, text)


def read_manifest(path):
    try:
        with open(path) as handle:
            clusters = json.load(handle)["clusters"]
        if not isinstance(clusters, list):
            raise Unreadable(f"{path}: clusters is not a list")
        for cluster in clusters:
            missing = [key for key in ("name", "region", "domain", "x", "y", "cells") if key not in cluster]
            if missing:
                raise Unreadable(f"{path}: cluster {cluster.get('name', '?')} has no {missing[0]}")
            if not isinstance(cluster["cells"], dict):
                raise Unreadable(f"{path}: cells of {cluster['name']} are not a table")
            float(cluster["x"]), float(cluster["y"])
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: {type(error).__name__}: {error}")
    return clusters


def read_used(path):
    """Spare cells that a metal-only change uses, one name a line (# starts a comment)."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    used = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        if not SPARE_NAME.fullmatch(line.strip()):
            raise Unreadable(f"{path}:{number}: '{line.strip()[:60]}' is not a spare cell name")
        used.append(line.strip())
    return used


def check_manifest(report, clusters):
    problems = []
    names = [cluster["name"] for cluster in clusters]
    for name in sorted({name for name in names if names.count(name) > 1}):
        problems.append(f"cluster {name} listed twice")
    for cluster in clusters:
        name = cluster["name"]
        if not re.fullmatch(r"spare_\d\d", name):
            problems.append(f"cluster name {name}")
        if cluster["domain"] not in DOMAINS:
            problems.append(f"{name} domain {cluster['domain']}")
        roles = {}
        for cell, master in cluster["cells"].items():
            match = SPARE_NAME.match(cell)
            if not match or f"spare_{match.group(1)}" != name or match.group(2) not in ROLES:
                problems.append(f"{name} lists {cell}")
                continue
            roles[match.group(2)] = master
            if cell_type(master) != ROLES[match.group(2)]:
                problems.append(f"{cell} listed as {master}, not a {ROLES[match.group(2)]}")
        missing = [role for role in ROLES if role not in roles]
        if missing:
            problems.append(f"{name} lists no {', '.join(missing)}")
    for problem in problems:
        report.fail(f"manifest: {problem}")
    report.check(clusters and not problems, f"manifest: {len(clusters)} clusters of {len(ROLES)} cells each")


def check_cells(report, layout, clusters):
    listed = set()
    problems = 0
    for cluster in clusters:
        for cell, master in cluster["cells"].items():
            listed.add(cell)
            role = SPARE_NAME.match(cell).group(2) if SPARE_NAME.match(cell) else None
            if cell not in layout.components:
                report.fail(f"cells: {cell} missing from the layout")
                problems += 1
                continue
            placed, location = layout.components[cell]
            if location is None:
                report.fail(f"cells: {cell} not placed")
                problems += 1
            if role in ROLES and cell_type(placed) != ROLES[role]:
                report.fail(f"cells: {cell} is {placed}, not a {ROLES.get(role)}")
                problems += 1
            elif placed != master:
                print(f"note  cells: {cell} listed as {master}, now {placed}")
    stray = sorted(name for name in layout.components if SPARE_LIKE.match(name) and name not in listed)
    for name in stray:
        report.fail(f"cells: {name} is on the layout but in no cluster of the manifest")
    for net, inst, pin in layout.dangling[:10]:
        report.fail(f"nets: net {net} connects {inst} {pin}, which is no component")
    if len(layout.dangling) > 10:
        report.fail(f"nets: {len(layout.dangling) - 10} more connections to no component")
    report.check(not problems and not stray and not layout.dangling,
                 "cells: every listed cell placed with a master of its type, no other spare on the layout")


def check_ties(report, layout, clusters, used):
    problems = 0
    for cluster in clusters:
        name = cluster["name"]
        present = {role for role in ROLES if f"{name}_{role}" in layout.components and f"{name}_{role}" not in used}
        net = f"{name}_tie_low"
        if net not in layout.nets:
            report.fail(f"ties: no net {net}")
            problems += 1
        else:
            tie = f"{name}_tielo"
            driver = layout.driver.get(net)
            if "tielo" in present and (driver is None or driver[0] != tie):
                report.fail(f"ties: {net} is driven by {driver[0] if driver else 'nothing'}, not {tie}")
                problems += 1
            expected = {(f"{name}_{role}", pin) for role in GATE_ROLES if role in present
                        for pin in layout.master(f"{name}_{role}").inputs()}
            expected |= {(f"{name}_{role}", "D") for role in ("flop0", "flop1") if role in present}
            loads = set(layout.loads[net])
            for inst, pin in sorted(expected - loads):
                report.fail(f"ties: {inst} {pin} is not on {net}")
                problems += 1
            for inst, pin in sorted(loads - expected):
                if inst in used:
                    continue
                report.fail(f"ties: {net} also loads {inst} {pin}")
                problems += 1
        for role in GATE_ROLES + ["tiehi"]:
            inst = f"{name}_{role}"
            if role not in present:
                continue
            for pin in layout.master(inst).outputs():
                out = layout.pin_net.get((inst, pin))
                if out is not None and layout.loads[out]:
                    report.fail(f"ties: {inst} {pin} drives {len(layout.loads[out])} loads on {out}")
                    problems += 1
    report.check(not problems, "ties: every gate input and flop D on its cluster's tie-low net, no spare output loaded"
                               + (", used cells apart" if used else ""))


def check_flops(report, layout, clusters, used):
    enable = scan_enable_nets(layout)
    problems = 0
    traced = 0
    for cluster in clusters:
        domain = cluster["domain"]
        for role in ("flop0", "flop1"):
            flop = f"{cluster['name']}_{role}"
            if flop not in layout.components or domain not in DOMAINS:
                continue
            clock = layout.pin_net.get((flop, "CLK"))
            found, stops = trace_clock(layout, clock)
            other = sorted(set(found) & set(DOMAINS) - {domain})
            if domain not in found or other:
                where = f"reaches {', '.join(sorted(found)) or 'no port'}"
                if stops:
                    where += f", stops at {stops[0]}"
                report.fail(f"clocks: {flop} CLK ({clock}) {where}, not {domain} alone")
                problems += 1
            else:
                gates, muxes, inverted = found[domain]
                if inverted:
                    report.fail(f"clocks: {flop} has an inverted {domain}, so it captures on the falling edge")
                    problems += 1
                elif not any(mux.startswith(DOMAINS[domain] + ".") for mux in muxes):
                    report.fail(f"clocks: {flop} reaches {domain} past no {DOMAINS[domain]}")
                    problems += 1
                elif gates and domain == "clk_core":
                    report.fail(f"clocks: {flop} is behind the clock gate {gates[0]}")
                    problems += 1
                else:
                    traced += 1
                    if gates:
                        print(f"note  clocks: {flop} on {domain} behind the clock gate {gates[0]}")

            if layout.pin_net.get((flop, "SE")) not in enable:
                report.fail(f"scan: {flop} SE is not on the scan enable tree")
                problems += 1
            source = scan_source(layout, layout.pin_net.get((flop, "SI")))
            if source is None:
                report.fail(f"scan: {flop} SI comes from no scan output or scan_in port")
                problems += 1
            # A used flop keeps its place in the chain and drives the change's loads as well
            ends, others = scan_loads(layout, layout.pin_net.get((flop, "QN")))
            if flop in used:
                others = []
            if len(ends) != 1 or others:
                loads = ", ".join(" ".join(member) for member in (ends + others)[:3]) or "nothing"
                report.fail(f"scan: {flop} QN drives {loads}, not one scan input")
                problems += 1
            if role == "flop0":
                ends, _ = scan_loads(layout, layout.pin_net.get((flop, "QN")), through_latches=True)
                last = [pin for inst, pin in ends if inst == "PIN"]
                if last:
                    report.fail(f"scan: {flop} is the last flop of the chain to {last[0]}")
                    problems += 1
    report.check(not problems, f"clocks and scan: {traced} spare flops traced to their domain's clock port, "
                               "every one on scan enable and a chain, no flop0 at a chain's end")

    for domain in PAIRED_DOMAINS:
        count = sum(1 for cluster in clusters if cluster["domain"] == domain)
        report.check(count == 1, f"domains: {domain} has {count} cluster{'' if count == 1 else 's'}, exactly 1 expected")


def cell_places(layout, used):
    functional, spares = [], {}
    for inst, (name, location) in layout.components.items():
        master = layout.master(inst)
        if inst in used:
            if location is not None:
                functional.append((inst, layout.centre(inst)))
        elif SPARE_LIKE.match(inst):
            if location is not None:
                spares[inst] = layout.centre(inst)
        elif not master.physical and not PHYSICAL_MASTER.match(name):
            if location is None:
                raise Unreadable(f"{inst} is not placed")
            functional.append((inst, layout.centre(inst)))
    if not functional:
        raise Unreadable("no functional standard cell in the layout")
    return [inst for inst, _ in functional], numpy.array([place for _, place in functional]), spares


def list_clusters(layout, clusters, names, places, spares, used):
    """Prints one line a cluster, with the cells left where some are used, and returns each
    cluster's distance to the nearest functional cell."""
    print(f"{'cluster':9s} {'region':28s} {'domain':8s} {'x um':>7s} {'y um':>7s} "
          + " ".join(f"{kind:>8s}" for kind in TYPES) + f" {'logic um':>8s}" + (f" {'used':>4s}" if used else ""))
    index = {name: position for position, name in enumerate(names)}
    logic = {}
    for cluster in clusters:
        name = cluster["name"]
        listed = {kind: 0 for kind in TYPES}
        found = {kind: 0 for kind in TYPES}
        for cell, master in cluster["cells"].items():
            if cell_type(master):
                listed[cell_type(master)] += 1
            if cell in layout.components and cell not in used and cell_type(layout.components[cell][0]):
                found[cell_type(layout.components[cell][0])] += 1
        cells = [spares[cell] for cell in cluster["cells"] if cell in spares]
        x, y = numpy.mean(cells, axis=0) if cells else (float(cluster["x"]), float(cluster["y"]))

        # A cluster's own used cells do not count as logic beside it
        distance = numpy.abs(places - (x, y)).sum(axis=1)
        own = [index[cell] for cell in cluster["cells"] if cell in used and cell in index]
        distance[own] = numpy.inf
        logic[name] = distance.min()

        counts = " ".join(f"{found[kind] if found[kind] == listed[kind] else f'{found[kind]}/{listed[kind]}':>8}"
                          for kind in TYPES)
        taken = f" {len([cell for cell in cluster['cells'] if cell in used]):4d}" if used else ""
        print(f"{name:9s} {cluster['region'][:28]:28s} {cluster['domain']:8s} {x:7.2f} {y:7.2f} {counts} "
              f"{logic[name]:8.2f}{taken}")
    print()
    return logic


def check_used(report, layout, clusters, used):
    """Each used cell is a spare of the manifest, has left its tie-low net or drives a load, and
    has no open input. Every pin of each is listed with its net."""
    owner = {cell: cluster["name"] for cluster in clusters for cell in cluster["cells"]}
    problems = 0
    rows = []
    for position, cell in enumerate(used):
        if cell in used[:position]:
            report.fail(f"used: {cell} listed twice")
            problems += 1
            continue
        if cell not in owner:
            report.fail(f"used: {cell} is in no cluster of the manifest")
            problems += 1
            continue
        if cell not in layout.components:
            problems += 1
            continue
        if cell == f"{owner[cell]}_tielo":
            report.fail(f"used: {cell} drives its cluster's tie-low net, so it cannot be taken out")
            problems += 1
            continue

        master = layout.master(cell)
        tie = f"{owner[cell]}_tie_low"
        changed = False
        for pin in master.inputs():
            net = layout.pin_net.get((cell, pin))
            rows.append((cell, master.name, pin, net or "open", ""))
            if net is None:
                report.fail(f"used: {cell} {pin} is open")
                problems += 1
            elif net != tie and not (master.name.startswith("SDF") and pin != "D"):
                changed = True
        for pin in master.outputs():
            net = layout.pin_net.get((cell, pin))
            loads = layout.loads.get(net, []) if net is not None else []
            rows.append((cell, master.name, pin, net or "open", str(len(loads))))
            if master.name.startswith("SDF"):
                changed |= bool(scan_loads(layout, net)[1])
            else:
                changed |= bool(loads)
        if not changed:
            report.fail(f"used: {cell} still has every input on {tie} and no load of the change")
            problems += 1

    print(f"{'used cell':20s} {'master':22s} {'pin':4s} {'net':40s} {'loads':>5s}")
    for cell, master, pin, net, loads in rows:
        print(f"{cell:20s} {master:22s} {pin:4s} {net:40s} {loads:>5s}")
    print()
    report.check(not problems, f"used: {len(set(used))} cells taken out of the count, each connected by the change")


def check_reach(report, layout, names, places, spares, logic, limit):
    print()
    print(f"{'type':9s} {'spares':>6s} {'worst um':>9s}  functional cell")
    worst = {}
    for kind in TYPES:
        cells = [place for inst, place in spares.items() if cell_type(layout.components[inst][0]) == kind]
        if not cells:
            print(f"{kind:9s} {0:6d} {'-':>9s}")
            report.fail(f"reach: no placed spare {kind}")
            continue

        # Blocks of 64 spares keep the distance array near 30 MB
        targets = numpy.array(cells)
        nearest = numpy.full(len(places), numpy.inf)
        for start in range(0, len(targets), 64):
            block = targets[start:start + 64]
            nearest = numpy.minimum(nearest, numpy.abs(places[:, None, :] - block[None, :, :]).sum(axis=2).min(axis=1))
        index = int(nearest.argmax())
        worst[kind] = (nearest[index], names[index])
        print(f"{kind:9s} {len(cells):6d} {nearest[index]:9.2f}  {names[index]}")
    print()

    for kind, (distance, inst) in worst.items():
        if distance > limit:
            report.fail(f"reach: {kind} {distance:.2f} um from {inst}, over {limit:g} um")
    for name, distance in logic.items():
        if distance > limit:
            report.fail(f"reach: cluster {name} is {distance:.2f} um from the nearest functional cell, over {limit:g} um")
    largest = max((distance for distance, _ in worst.values()), default=0.0)
    report.check(len(worst) == len(TYPES) and largest <= limit and max(logic.values(), default=0.0) <= limit,
                 f"reach: {len(names)} functional cells, worst {largest:.2f} um, limit {limit:g} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default="build/flow/final/esc.def")
    parser.add_argument("--manifest", default="build/flow/spares/spares.json")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--reach", type=float, default=REACH_UM, help="largest reach in um")
    parser.add_argument("--used", help="spare cells that a metal-only change uses, one a line")
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_lefs(args.lef)
        clusters = read_manifest(args.manifest)
        used_list = read_used(args.used) if args.used else []
        used = set(used_list)
        layout = Layout(args.def_file, masters)
        names, places, spares = cell_places(layout, used)

        logic = list_clusters(layout, clusters, names, places, spares, used)
        if args.used:
            check_used(report, layout, clusters, used_list)
        check_manifest(report, clusters)
        check_cells(report, layout, clusters)
        check_ties(report, layout, clusters, used)
        check_flops(report, layout, clusters, used)
        check_reach(report, layout, names, places, spares, logic, args.reach)

        area = sum(layout.master(inst).size[0] * layout.master(inst).size[1] for inst in spares)
        print(f"spare area: {area:.2f} um2 in {len(spares)} placed cells of {len(clusters)} clusters"
              + (f", {len(used)} cells used" if args.used else ""))
    except Unreadable as error:
        print(f"spares: cannot check: {error}")
        return 2
    except Exception as error:
        print(f"spares: cannot check: {type(error).__name__}: {error}")
        return 2

    print(f"spares: {'FAIL' if report.failures else 'PASS'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
