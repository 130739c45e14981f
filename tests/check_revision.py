#!/usr/bin/env python3
"""Revision field of the ID register on a flat netlist, traced from cfg_rdata to its tie cells."""

import argparse
import re
import sys
from pathlib import Path

REVISION_INSTANCE = re.compile(r"^u_reg_file[./]u_revision[./]u_bit([0-7])_(high|low)$")
TIE_CELLS = {"high": "TIEHI", "low": "TIELO"}

# A chain of port and crossing registers longer than this is taken as a loop.
MAX_STAGES = 8


class ParseError(Exception):
    pass


# Cells and site of the LEF

def read_lef(paths):
    cells = {}
    site_width = None
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise ParseError(f"cannot read {path}: {error}") from error
        cell = None
        pin = None
        site = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and cell is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and site is not None and cell is None:
                site_width = float(words[1])
            elif words[0] == "END" and site is not None and len(words) == 2 and words[1] == site:
                site = None
            elif words[0] == "MACRO" and len(words) == 2:
                cell = {"name": words[1], "pins": {}, "clocked": False, "block": False, "width": None}
                cells[words[1]] = cell
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE" and pin is None:
                cell["width"] = float(words[1])
            elif words[0] == "PIN" and len(words) == 2:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin is not None:
                cell["pins"][pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                cell["clocked"] = True
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and re.sub(r"\[\d+\]$", "", words[1]) == pin:
                    pin = None
                elif words[1] == cell["name"]:
                    cell = None
                    pin = None
    if not cells:
        raise ParseError("no MACRO in the LEF files")
    return cells, site_width


# Flat netlist

PUNCTUATION = {"(", ")", ",", "{", "}", "[", "]", "=", ".", ":"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def statements(text):
    statement = []
    for word in tokens(text):
        if word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)
    if statement == ["endmodule"]:
        yield statement
    elif statement:
        raise ParseError("text after the last statement: " + " ".join(statement[:8]))


def net_reference(words, position):
    """One net reference from words[position]: a name with an optional bit, or a constant."""
    word = words[position]
    if re.match(r"\d+'", word):
        return f"const:{word}", position + 1
    if word in PUNCTUATION:
        raise ParseError(f"expected a net at '{word}'")
    if position + 3 < len(words) and words[position + 1] == "[" and words[position + 3] == "]":
        return f"{word}[{words[position + 2]}]", position + 4
    return word, position + 1


def connection(words, position):
    """The nets of one pin connection, up to its closing parenthesis."""
    nets = []
    if words[position] == ")":
        return nets, position
    if words[position] == "{":
        position += 1
        while words[position] != "}":
            net, position = net_reference(words, position)
            nets.append(net)
            if words[position] == ",":
                position += 1
        return nets, position + 1
    net, position = net_reference(words, position)
    return [net], position


class Netlist:
    def __init__(self, path, cells):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise ParseError(f"cannot read {path}: {error}") from error
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.outputs = set()
        self.aliases = {}
        found_module = False
        ended = False
        for words in statements(text):
            if not words:
                continue
            if words[0] == "module":
                if found_module:
                    raise ParseError("more than one module; the netlist must be flat")
                found_module = True
            elif words[0] in ("input", "inout", "wire"):
                continue
            elif words[0] == "output":
                self.outputs.update(self.declared(words))
            elif words[0] == "assign":
                self.read_assign(words)
            elif words[0] in cells:
                self.read_instance(words, cells[words[0]])
            elif words[0] == "endmodule":
                ended = True
            else:
                raise ParseError(f"cell {words[0]} has no LEF, or the statement is not understood: "
                                 + " ".join(words[:6]))
        if not found_module or not ended:
            raise ParseError("no complete module")
        if not self.instances:
            raise ParseError("no instance")

    @staticmethod
    def declared(words):
        names = []
        position = 1
        width = None
        if position < len(words) and words[position] == "[":
            width = (int(words[position + 1]), int(words[position + 3]))
            position += 5
        for word in words[position:]:
            if word == ",":
                continue
            if width is None:
                names.append(word)
            else:
                low, high = min(width), max(width)
                names.extend(f"{word}[{index}]" for index in range(low, high + 1))
        return names

    def read_assign(self, words):
        if "=" not in words:
            raise ParseError("assign without '=': " + " ".join(words[:8]))
        left, end = net_reference(words, 1)
        right, end_right = net_reference(words, end + 1)
        if words[end] != "=" or end_right != len(words):
            raise ParseError("assign of more than one net: " + " ".join(words[:8]))
        self.aliases[left] = right
        self.loads.setdefault(right, []).append(("assign", left))

    def read_instance(self, words, cell):
        if len(words) < 3 or words[2] != "(":
            raise ParseError(f"instance of {words[0]} not understood: " + " ".join(words[:6]))
        name = words[1]
        pins = {}
        position = 3
        while words[position] != ")":
            if words[position] != "." or words[position + 2] != "(":
                raise ParseError(f"instance {name}: pin connection not understood at '{words[position]}'")
            pin = words[position + 1]
            nets, position = connection(words, position + 3)
            if words[position] != ")":
                raise ParseError(f"instance {name}: pin {pin} not closed")
            position += 1
            if words[position] == ",":
                position += 1
            direction = cell["pins"].get(pin)
            if direction is None:
                raise ParseError(f"instance {name}: cell {cell['name']} has no pin {pin} in the LEF")
            pins[pin] = nets
            for net in nets:
                if net.startswith("const:"):
                    continue
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if position + 1 != len(words):
            raise ParseError(f"instance {name}: text after its connections")
        self.instances[name] = {"cell": cell, "pins": pins}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def cone(self, net):
        """Registers, macros, tie cells and inputs in the combinational fan-in of a net."""
        registers = set()
        ties = set()
        stack = [self.resolve(net)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("const:"):
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                continue
            name, _ = driver
            instance = self.instances[name]
            cell = instance["cell"]
            if cell["clocked"] or cell["block"]:
                registers.add(name)
            elif not any(cell["pins"].get(pin) == "INPUT" for pin in instance["pins"]):
                ties.add(name)
            else:
                for pin, nets in instance["pins"].items():
                    if cell["pins"].get(pin) == "INPUT":
                        stack.extend(self.resolve(item) for item in nets)
        return registers, ties


def fanout_registers(netlist, name):
    """Registers, macros and output ports in the combinational fan-out of an instance."""
    ends = set()
    stack = [net for pin, nets in netlist.instances[name]["pins"].items()
             if netlist.instances[name]["cell"]["pins"].get(pin) == "OUTPUT" for net in nets]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs:
            ends.add(net)
        for load, pin in netlist.loads.get(net, []):
            if load == "assign":
                stack.append(pin)
                continue
            instance = netlist.instances[load]
            cell = instance["cell"]
            if cell["clocked"] or cell["block"]:
                ends.add(load)
                continue
            for out_pin, nets in instance["pins"].items():
                if cell["pins"].get(out_pin) == "OUTPUT":
                    stack.extend(nets)
    return ends


def revision_ties(netlist):
    ties = {}
    for name, instance in netlist.instances.items():
        match = REVISION_INSTANCE.match(name)
        if match:
            ties[(int(match.group(1)), match.group(2))] = name
    return ties


def unloaded(netlist, name):
    """True when no pin or port reads the output of an instance."""
    for pin, nets in netlist.instances[name]["pins"].items():
        if netlist.instances[name]["cell"]["pins"].get(pin) != "OUTPUT":
            continue
        for net in nets:
            if netlist.loads.get(net) or net in netlist.outputs:
                return False
    return True


def trace_bit(netlist, ties, bit):
    """The revision tie that reaches cfg_rdata[bit], and the registers on the way."""
    port = f"cfg_rdata[{bit}]"
    if port not in netlist.outputs:
        raise ParseError(f"no output port {port}")
    path = [port]
    net = port
    for _ in range(MAX_STAGES):
        registers, found = netlist.cone(net)
        found = {name for name in found if REVISION_INSTANCE.match(name)}
        registers.discard(path[-1])
        if found or len(registers) != 1:
            return path, found
        register = registers.pop()
        instance = netlist.instances[register]
        if register in path or "D" not in instance["pins"]:
            return path + [register], set()
        path.append(register)
        net = instance["pins"]["D"][0]
    return path, set()


# Placement of the tie pairs

def read_def(path, wanted):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}") from error
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    if not units:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise ParseError(f"{path}: no COMPONENTS section")
    places = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{path}: component not understood: {' '.join(words[:6])}")
        name = words[1].replace("\\", "")
        if name not in wanted:
            continue
        place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        places[name] = (words[2], place and (int(place.group(2)), int(place.group(3))))
    return int(units.group(1)), places


def check_pairs(def_path, ties, cells, site_width, failures):
    units, places = read_def(def_path, set(ties.values()))
    for bit in range(8):
        high, low = ties.get((bit, "high")), ties.get((bit, "low"))
        if high is None or low is None:
            continue
        if high not in places or low not in places:
            failures.append(f"bit {bit}: pair not in the DEF")
            continue
        (high_cell, high_place), (low_cell, low_place) = places[high], places[low]
        if high_place is None or low_place is None:
            failures.append(f"bit {bit}: pair not placed")
            continue
        if high_place[1] != low_place[1]:
            failures.append(f"bit {bit}: pair in different rows (y {high_place[1] / units:.3f} "
                            f"and {low_place[1] / units:.3f} um)")
            continue
        (left, left_cell), (right, _) = sorted([(high_place[0], high_cell), (low_place[0], low_cell)])
        gap = (right - left) / units - cells[left_cell]["width"]
        if gap < -1e-6 or gap > site_width + 1e-6:
            failures.append(f"bit {bit}: pair {gap:.3f} um apart in its row")
        else:
            print(f"revision: bit {bit} pair in the row at y {high_place[1] / units:.3f} um, "
                  f"{gap:.3f} um apart")


def expected_revision(rtl_path):
    try:
        text = Path(rtl_path).read_text()
    except OSError as error:
        raise ParseError(f"cannot read {rtl_path}: {error}") from error
    match = re.search(r"IDENTIFICATION\s*=\s*32'h([0-9a-fA-F_]+)\s*;", text)
    if not match:
        raise ParseError(f"{rtl_path}: no IDENTIFICATION value")
    return int(match.group(1).replace("_", ""), 16) & 0xFF


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist of the layout or of synthesis")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the technology, cells and macros")
    parser.add_argument("--def", dest="def_path", help="DEF of the layout, to check that each pair abuts")
    parser.add_argument("--rtl", default="rtl/reg_file.v", help="register file that holds the ID value")
    args = parser.parse_args()

    try:
        expected = expected_revision(args.rtl)
        cells, site_width = read_lef(args.lef)
        if args.def_path and site_width is None:
            raise ParseError("no SITE size in the LEF files")
        netlist = Netlist(args.netlist, cells)
        ties = revision_ties(netlist)
        traces = {bit: trace_bit(netlist, ties, bit) for bit in range(8)}
    except (ParseError, IndexError, ValueError) as error:
        print(f"revision: cannot read the inputs: {error}")
        print("revision: FAIL")
        return 2

    failures = []
    revision = 0
    read_bits = 0
    for bit in range(8):
        path, found = traces[bit]
        names = " <- ".join(path)
        if len(found) != 1:
            ends = ", ".join(sorted(found)) or "no revision tie"
            failures.append(f"bit {bit}: {ends} in the fan-in of {names}")
            continue
        tie = found.pop()
        tie_bit, polarity = REVISION_INSTANCE.match(tie).groups()
        cell = netlist.instances[tie]["cell"]["name"]
        if int(tie_bit) != bit:
            failures.append(f"bit {bit}: reaches the tie of bit {tie_bit} ({tie})")
            continue
        if not cell.startswith(TIE_CELLS[polarity]):
            failures.append(f"bit {bit}: {tie} is a {cell}")
            continue
        others = fanout_registers(netlist, tie) - {path[-1]}
        if others:
            failures.append(f"bit {bit}: {tie} also reaches {', '.join(sorted(others)[:3])}"
                            + (f" and {len(others) - 3} more" if len(others) > 3 else ""))
        value = 1 if polarity == "high" else 0
        revision |= value << bit
        read_bits |= 1 << bit
        print(f"revision: bit {bit} = {value}, {names} <- {tie} ({cell})")

        if value != (expected >> bit) & 1:
            failures.append(f"bit {bit}: {tie} connected, the revision 0x{expected:02x} selects the other tie")
        other = "low" if polarity == "high" else "high"
        partner = ties.get((bit, other))
        if partner is None:
            failures.append(f"bit {bit}: no partner of {tie}")
        elif not netlist.instances[partner]["cell"]["name"].startswith(TIE_CELLS[other]):
            failures.append(f"bit {bit}: the partner {partner} is a {netlist.instances[partner]['cell']['name']}")
        elif not unloaded(netlist, partner):
            failures.append(f"bit {bit}: the unselected {partner} drives a load")

    if args.def_path:
        try:
            check_pairs(args.def_path, ties, cells, site_width, failures)
        except (ParseError, KeyError, TypeError, ValueError) as error:
            print(f"revision: cannot read the DEF: {error}")
            print("revision: FAIL")
            return 2

    if read_bits == 0xFF:
        print(f"revision: read 0x{revision:02x}, expected 0x{expected:02x}")
    else:
        print(f"revision: read bits 0x{read_bits:02x} only, expected 0x{expected:02x}")
    for failure in failures:
        print(f"revision: {failure}")
    print("revision: FAIL" if failures else "revision: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
