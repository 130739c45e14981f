#!/usr/bin/env python3
"""Spare cell clusters and spare clock gates of a layout against the spares manifest."""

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
CLOCK_PATH = re.compile(r"(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"(INV|CKINV)")

GATE_NAME = re.compile(r"spare_clock_gate_\d+$")
GATE_LIKE = re.compile(r"spare_clock_gate_\d+(_tiehi|_tielo)?$")
GATE_KEYS = ("name", "group", "regions", "x", "y", "cell", "tie_high", "tie_low", "enable", "clusters")
CORE_CLOCK = ("u_core_clock_mux.u_mux", "Y")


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
        self.drivers = {}
        self.loads = {}
        for net, members in self.nets.items():
            loads = []
            for inst, pin in members:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if self.ports.get(pin) == "INPUT":
                        self.driver[net] = (inst, pin)
                        self.drivers.setdefault(net, []).append((inst, pin))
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
                    self.drivers.setdefault(net, []).append((inst, pin))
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


def clock_sinks(layout, net):
    """Pins below a clock net through buffers and inverters, and the buffers and inverters passed."""
    sinks, buffers, todo, seen = [], [], [net], set()
    while todo:
        net = todo.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in layout.loads.get(net, []):
            if inst == "PIN" or inst not in layout.components:
                sinks.append((inst, pin))
                continue
            master = layout.master(inst)
            if master.physical:
                continue
            if CLOCK_PATH.match(master.name) and pin == "A" and len(master.outputs()) == 1:
                buffers.append(inst)
                todo.append(layout.pin_net.get((inst, master.outputs()[0])))
            else:
                sinks.append((inst, pin))
    return sinks, buffers


def clock_source(layout, net):
    """The pin that drives a clock net through buffers and inverters, the buffers and inverters
    passed, and the polarity, or None where a net on the way has no driver."""
    passed, inverted, seen = [], False, set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "PIN":
            return driver, passed, inverted
        inst, pin = driver
        master = layout.master(inst)
        if not (CLOCK_PATH.match(master.name) and "A" in master.pins):
            return driver, passed, inverted
        passed.append(inst)
        inverted ^= bool(INVERTER.match(master.name))
        net = layout.pin_net.get((inst, "A"))
    return None, passed, inverted


def spare_clock_cells(layout, gates):
    """Spare clock gates, their ties, the buffers below them and the buffers that feed one gate alone.
    None of them counts as a functional cell for the reach."""
    cells = set()
    for gate in gates:
        name = gate["name"]
        cells |= {name, gate["tie_high"], gate["tie_low"]}
        if name not in layout.components:
            continue
        cells.update(clock_sinks(layout, layout.pin_net.get((name, "GCLK")))[1])
        net = layout.pin_net.get((name, "CLK"))
        while net is not None and len(layout.loads.get(net, [])) == 1:
            driver = layout.driver.get(net)
            if driver is None or driver[0] == "PIN" or not CLOCK_PATH.match(layout.components[driver[0]][0]):
                break
            cells.add(driver[0])
            net = layout.pin_net.get((driver[0], "A"))
    return cells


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
            manifest = json.load(handle)
        if "gates" not in manifest:
            raise Unreadable(f"{path}: no gates list, so the spare clock gates cannot be checked")
        clusters, gates = manifest["clusters"], manifest["gates"]
        if not isinstance(clusters, list) or not isinstance(gates, list):
            raise Unreadable(f"{path}: clusters or gates is not a list")
        for cluster in clusters:
            missing = [key for key in ("name", "region", "domain", "x", "y", "cells") if key not in cluster]
            if missing:
                raise Unreadable(f"{path}: cluster {cluster.get('name', '?')} has no {missing[0]}")
            if not isinstance(cluster["cells"], dict):
                raise Unreadable(f"{path}: cells of {cluster['name']} are not a table")
            float(cluster["x"]), float(cluster["y"])
        for gate in gates:
            missing = [key for key in GATE_KEYS if key not in gate]
            if missing:
                raise Unreadable(f"{path}: gate {gate.get('name', '?')} has no {missing[0]}")
            if not isinstance(gate["clusters"], list):
                raise Unreadable(f"{path}: clusters of {gate['name']} are not a list")
            float(gate["x"]), float(gate["y"])
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: {type(error).__name__}: {error}")
    return clusters, gates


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


def check_manifest(report, clusters, gates):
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

    # Gates, each over its own clk_core clusters
    domain = {cluster["name"]: cluster["domain"] for cluster in clusters}
    names = [gate["name"] for gate in gates]
    for name in sorted({name for name in names if names.count(name) > 1}):
        problems.append(f"gate {name} listed twice")
    behind = {}
    for gate in gates:
        name = gate["name"]
        if not GATE_NAME.match(name):
            problems.append(f"gate name {name}")
        if not gate["cell"].startswith("ICG"):
            problems.append(f"{name} listed as {gate['cell']}, not a clock gate")
        if (gate["tie_high"], gate["tie_low"]) != (f"{name}_tiehi", f"{name}_tielo"):
            problems.append(f"{name} ties {gate['tie_high']} and {gate['tie_low']}")
        if not gate["clusters"]:
            problems.append(f"{name} lists no cluster")
        for cluster in gate["clusters"]:
            behind.setdefault(cluster, []).append(name)
            if cluster not in domain:
                problems.append(f"{name} lists {cluster}, which is no cluster")
            elif domain[cluster] != "clk_core":
                problems.append(f"{name} lists {cluster}, a {domain[cluster]} cluster")
    for cluster in sorted(behind):
        if len(behind[cluster]) > 1:
            problems.append(f"{cluster} listed under {' and '.join(behind[cluster])}")
    for cluster in sorted(name for name, clock in domain.items() if clock == "clk_core" and name not in behind):
        problems.append(f"clk_core cluster {cluster} is under no gate")

    for problem in problems:
        report.fail(f"manifest: {problem}")
    report.check(clusters and gates and not problems,
                 f"manifest: {len(clusters)} clusters of {len(ROLES)} cells each, {len(gates)} gates over "
                 f"the {sum(1 for clock in domain.values() if clock == 'clk_core')} clk_core clusters")


def check_cells(report, layout, clusters, gates):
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
    listed = {gate[key] for gate in gates for key in ("name", "tie_high", "tie_low")}
    for name in sorted(name for name in layout.components if GATE_LIKE.match(name) and name not in listed):
        report.fail(f"cells: {name} is on the layout but no gate or tie of the manifest")
        stray.append(name)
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


def check_flops(report, layout, clusters, gates, used):
    owner = {cluster: gate["name"] for gate in gates for cluster in gate["clusters"]}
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
                elif domain == "clk_core" and not gates:
                    report.fail(f"clocks: {flop} on clk_core is behind no spare clock gate")
                    problems += 1
                elif domain == "clk_core" and list(gates) != [owner.get(cluster["name"])]:
                    report.fail(f"clocks: {flop} on clk_core is behind {' and '.join(gates)}, "
                                f"not {owner.get(cluster['name'], 'a gate of the manifest')} alone")
                    problems += 1
                elif domain != "clk_core" and gates:
                    report.fail(f"clocks: {flop} on {domain} is behind the clock gate {gates[0]}")
                    problems += 1
                else:
                    traced += 1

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
                               "clk_core ones through their own spare clock gate and the others through none, "
                               "every one on scan enable and a chain, no flop0 at a chain's end")

    for domain in PAIRED_DOMAINS:
        count = sum(1 for cluster in clusters if cluster["domain"] == domain)
        report.check(count == 1, f"domains: {domain} has {count} cluster{'' if count == 1 else 's'}, exactly 1 expected")


def tie_output(layout, inst):
    outputs = layout.master(inst).outputs()
    return (inst, outputs[0]) if len(outputs) == 1 else (inst, "?")


def check_gates(report, layout, clusters, gates, used):
    """Each spare clock gate with its tie pair, its enables, its clock source and the flops below it,
    with one line a gate."""
    spare_flops = {f"{cluster['name']}_{role}" for cluster in clusters for role in ("flop0", "flop1")}
    core_flops = {f"{cluster['name']}_{role}" for cluster in clusters for role in ("flop0", "flop1")
                  if cluster["domain"] == "clk_core"}
    scan_enable = scan_enable_nets(layout)
    problems = {"place": 0, "enable": 0, "clock": 0}
    reached = {}
    rows = []
    opened = 0

    def fail(kind, text):
        report.fail(f"gates: {text}")
        problems[kind] += 1

    for gate in gates:
        name, high, low = gate["name"], gate["tie_high"], gate["tie_low"]
        expected = {f"{cluster}_{role}" for cluster in gate["clusters"] for role in ("flop0", "flop1")}
        expected &= set(layout.components)
        needed = sorted(flop for flop in expected if flop in used)
        absent = [inst for inst in (name, high, low) if inst not in layout.components]
        for inst in absent:
            fail("place", f"{inst} missing from the layout")
        if absent:
            rows.append((gate, "-", "-", "-", "-", "-", "-", "-"))
            continue

        # Cells and their row
        master = layout.components[name][0]
        if master != gate["cell"]:
            fail("place", f"{name} is {master}, not {gate['cell']}")
        if cell_type(layout.components[high][0]) != "tie-high":
            fail("place", f"{high} is {layout.components[high][0]}, not a tie-high")
        if cell_type(layout.components[low][0]) != "tie-low":
            fail("place", f"{low} is {layout.components[low][0]}, not a tie-low")
        locations = [layout.components[inst][1] for inst in (name, high, low)]
        x = y = None
        if None in locations:
            fail("place", f"{name} or its ties not placed")
        else:
            (x, y, orient), (high_x, high_y, high_orient), (low_x, low_y, low_orient) = locations
            gate_width, high_width = layout.master(name).size[0], layout.master(high).size[0]
            if (y, orient) != (high_y, high_orient) or (y, orient) != (low_y, low_orient) \
                    or abs(high_x - x - gate_width) > 1e-3 or abs(low_x - high_x - high_width) > 1e-3:
                fail("place", f"{high} and {low} do not stand beside {name} in its row (gate, tie-high, tie-low, "
                              "west to east)")
            if abs(x - float(gate["x"])) > 1e-3 or abs(y - float(gate["y"])) > 1e-3:
                print(f"note  gates: {name} at ({x:.3f}, {y:.3f}), listed at ({float(gate['x']):.3f}, "
                      f"{float(gate['y']):.3f})")

        # Enables
        if layout.pin_net.get((name, "SE")) not in scan_enable:
            fail("enable", f"{name} SE is not on the scan enable tree")
        enable = layout.pin_net.get((name, "ENA"))
        drivers = layout.drivers.get(enable, []) if enable else []
        state = "-"
        if enable is None:
            fail("enable", f"{name} ENA is open")
        elif drivers == [tie_output(layout, low)]:
            state = "low"
        elif drivers == [tie_output(layout, high)]:
            state = "high"
        else:
            names = " and ".join(" ".join(driver) for driver in drivers) or "nothing"
            fail("enable", f"{name} ENA ({enable}) is driven by {names}, not by its tie-low alone")
        for inst, pin in layout.loads.get(enable, []) if enable else []:
            if (inst, pin) != (name, "ENA"):
                fail("enable", f"{name} enable net {enable} also loads {inst} {pin}")
        if state == "low":
            idle = tie_output(layout, high)
            if enable != gate["enable"]:
                fail("enable", f"{name} ENA is on {enable}, not {gate['enable']}")
            if needed:
                fail("enable", f"{name} ENA is on its tie-low, so the used flop {needed[0]} behind it gets no clock")
        else:
            idle = tie_output(layout, low)
            if state == "high":
                opened += 1
                if not needed:
                    fail("enable", f"{name} ENA is driven by its tie-high, with no used flop behind it")
        out = layout.pin_net.get(idle)
        if state != "-" and out is not None and layout.loads.get(out):
            fail("enable", f"{idle[0]} {idle[1]} drives {len(layout.loads[out])} loads on {out}")

        # Clock from the core clock multiplexer
        clock = layout.pin_net.get((name, "CLK"))
        source, above, inverted = clock_source(layout, clock)
        if source != CORE_CLOCK:
            if source is None:
                where = "a net with no driver"
            elif source[0] != "PIN" and layout.components[source[0]][0].startswith("ICG"):
                where = f"the clock gate {source[0]}"
            else:
                where = " ".join(source)
            fail("clock", f"{name} CLK ({clock or 'open'}) comes from {where}, not {' '.join(CORE_CLOCK)}")
        elif inverted:
            fail("clock", f"{name} CLK is the inverted output of {CORE_CLOCK[0]}")

        # Flops below the gate
        output = layout.pin_net.get((name, "GCLK"))
        sinks, below = clock_sinks(layout, output) if output else ([], [])
        flops = set()
        for inst, pin in sinks:
            if inst in spare_flops:
                reached.setdefault(inst, []).append(name)
            if inst in expected and pin == "CLK":
                flops.add(inst)
            elif inst in spare_flops:
                fail("clock", f"{name} reaches {inst} {pin}, which is in none of its clusters")
            elif inst != "PIN" and inst in layout.components and re.match(r"(SDF|DFF|DHL|DLL|ASYNC)",
                                                                          layout.components[inst][0]):
                fail("clock", f"{name} reaches the functional register {inst}")
            else:
                master = layout.components[inst][0] if inst in layout.components else "port"
                fail("clock", f"{name} reaches {inst} {pin} ({master}), which is no spare flop of its clusters")
        missing = sorted(expected - flops)
        if missing:
            more = f" and {len(missing) - 1} more" if len(missing) > 1 else ""
            fail("clock", f"{name} reaches {len(flops)} of the {len(expected)} flops of its clusters, "
                          f"not {missing[0]}{more}")
        count = str(len(flops)) if flops == expected else f"{len(flops)}/{len(expected)}"
        rows.append((gate, f"{x:.3f}" if x is not None else "-", f"{y:.3f}" if y is not None else "-", master,
                     f"{layout.components[high][0]} {layout.components[low][0]}", state, count,
                     f"{len(above)}/{len(below)}"))

    for flop in sorted(core_flops & set(layout.components)):
        if len(reached.get(flop, [])) > 1:
            fail("clock", f"{flop} is below {' and '.join(reached[flop])}")

    print(f"{'gate':20s} {'group':11s} {'x um':>8s} {'y um':>8s} {'cell':18s} {'tie pair':40s} {'ENA':4s} "
          f"{'clusters':>8s} {'flops':>6s} {'buffers':>8s}")
    for gate, x, y, master, ties, state, count, buffers in rows:
        print(f"{gate['name']:20s} {gate['group']:11s} {x:>8s} {y:>8s} {master:18s} {ties:40s} {state:4s} "
              f"{len(gate['clusters']):8d} {count:>6s} {buffers:>8s}")
    print("(ENA: tie that drives the enable; buffers: above the gate up to the core clock multiplexer / below it)")
    print()
    report.check(gates and not problems["place"],
                 f"gates: {len(gates)} spare clock gates of their listed cell, each with its tie pair beside it in one row")
    report.check(not problems["enable"],
                 f"gates: every ENA on its tie-low, or on its tie-high for a used flop ({opened} open), "
                 "the other tie unloaded, SE on scan enable")
    report.check(not problems["clock"],
                 f"gates: every gate clocked from {' '.join(CORE_CLOCK)} through buffers alone and reaching "
                 f"exactly the {sum(1 for flop in core_flops if flop in reached)} clk_core spare flops of its clusters")


def cell_places(layout, used, spare_clock):
    functional, spares = [], {}
    for inst, (name, location) in layout.components.items():
        master = layout.master(inst)
        if inst in used:
            if location is not None:
                functional.append((inst, layout.centre(inst)))
        elif SPARE_LIKE.match(inst):
            if location is not None:
                spares[inst] = layout.centre(inst)
        elif inst in spare_clock:
            continue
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
        clusters, gates = read_manifest(args.manifest)
        used_list = read_used(args.used) if args.used else []
        used = set(used_list)
        layout = Layout(args.def_file, masters)
        names, places, spares = cell_places(layout, used, spare_clock_cells(layout, gates))

        logic = list_clusters(layout, clusters, names, places, spares, used)
        if args.used:
            check_used(report, layout, clusters, used_list)
        check_manifest(report, clusters, gates)
        check_cells(report, layout, clusters, gates)
        check_ties(report, layout, clusters, used)
        check_flops(report, layout, clusters, gates, used)
        check_gates(report, layout, clusters, gates, used)
        check_reach(report, layout, names, places, spares, logic, args.reach)

        # Gates and their ties count with the spare area
        placed = list(spares) + [inst for inst, (_, location) in layout.components.items()
                                 if GATE_LIKE.match(inst) and location is not None]
        area = sum(layout.master(inst).size[0] * layout.master(inst).size[1] for inst in placed)
        print(f"spare area: {area:.2f} um2 in {len(placed)} placed cells of {len(clusters)} clusters and "
              f"{len(gates)} gates with their tie pairs" + (f", {len(used)} cells used" if args.used else ""))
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
