#!/usr/bin/env python3
"""Scan shift simulation set-up: traces the chains of a stitched netlist and writes a
self-checking testbench that shifts a pattern through every chain."""

import argparse
import math
import random
import re
import sys
from pathlib import Path

from cell_models import ModelError, build_cell_models, read_models, strip_comments, used_cells

CHAINS = 16
SCAN_PERIOD_NS = 10
PATTERN_BITS = 256


class TraceError(Exception):
    pass


# Netlist reading

def plain(name):
    """Net or instance name without the escape and its closing space."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path):
    """Returns the top's ports {bit: direction}, instances and assigns of a flat netlist."""
    text = strip_comments(Path(path).read_text())
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\(", text)
    if len(modules) != 1:
        raise TraceError(f"{path}: expected one flat module, found {len(modules)}")
    body = text[text.index("module"):]

    ports = {}
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("module") or statement == "endmodule":
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, flags=re.S)
            for name in match.group(5).split(","):
                name = plain(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for index in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{index}]"] = keyword
                else:
                    ports[name] = keyword
        elif keyword == "wire":
            continue
        elif keyword == "assign":
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement + " ", flags=re.S)
            if not match:
                raise TraceError(f"unparsed assign: {statement[:80]}")
            assigns.append((plain(match.group(1)), plain(match.group(2))))
        elif keyword == "endmodule":
            continue
        else:
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                raise TraceError(f"unparsed statement: {statement[:80]}")
            cell, name, connections = match.group(1), plain(match.group(2)), match.group(3)
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections) if net.strip()}
            instances[name] = (cell, pins)
    return ports, instances, assigns


class Netlist:
    def __init__(self, path, models):
        self.ports, self.instances, assigns = read_netlist(path)
        self.models = models

        # Assigned nets are one net; each group is named by its representative.
        self.alias = {}
        for left, right in assigns:
            self.alias[self.net(left)] = self.net(right)

        self.driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.add_driver(self.net(port), ("port", port))
        for name, (cell, pins) in self.instances.items():
            if cell not in models:
                if pins:
                    raise TraceError(f"no model of cell {cell} (instance {name})")
                continue
            for pin, net in pins.items():
                direction = models[cell].get(pin)
                if direction is None:
                    raise TraceError(f"cell {cell} has no pin {pin} (instance {name})")
                if direction == "output":
                    self.add_driver(self.net(net), (name, pin))

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def add_driver(self, net, driver):
        if net in self.driver:
            raise TraceError(f"net {net} has two drivers: {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def input_net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        if net is None:
            raise TraceError(f"pin {pin} of {instance} is unconnected")
        return self.net(net)


# Tracing

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_MUX = re.compile(r"^AO22")


def clock_source(netlist, net, depth=0):
    """Polarity of scan_clk at a clock pin: 0 as at the port, 1 inverted."""
    if depth > 200:
        raise TraceError(f"clock path through {net} does not end")
    driver = netlist.driver.get(net)
    if driver is None:
        raise TraceError(f"clock net {net} has no driver")
    instance, pin = driver
    if instance == "port":
        if pin != "scan_clk":
            raise TraceError(f"clock net {net} comes from port {pin}, not scan_clk")
        return 0
    cell = netlist.instances[instance][0]
    if BUFFER.match(cell):
        return clock_source(netlist, netlist.input_net(instance, "A"), depth + 1)
    if INVERTER.match(cell):
        return 1 - clock_source(netlist, netlist.input_net(instance, "A"), depth + 1)
    if CLOCK_GATE.match(cell):
        return clock_source(netlist, netlist.input_net(instance, "CLK"), depth + 1)
    if CLOCK_MUX.match(cell):
        # The test clock enters a clock multiplexer on one of its two AND terms.
        found = []
        for pin_name in ("A1", "A2", "B1", "B2"):
            try:
                found.append(clock_source(netlist, netlist.input_net(instance, pin_name), depth + 1))
            except TraceError:
                pass
        if len(found) != 1:
            raise TraceError(f"clock multiplexer {instance} has {len(found)} inputs from scan_clk")
        return found[0]
    raise TraceError(f"clock path through {cell} {instance}")


def trace_chain(netlist, chain):
    """Chain elements from scan_in to scan_out: list of (kind, instance, edge or open phase)."""
    net = netlist.net(f"scan_out[{chain}]")
    elements = []
    seen = set()
    while True:
        if net in seen:
            raise TraceError(f"chain {chain} loops at net {net}")
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            raise TraceError(f"chain {chain} is cut: net {net} has no driver"
                             + (f" (before {elements[0][1]})" if elements else ""))
        instance, pin = driver
        if instance == "port":
            if pin != f"scan_in[{chain}]":
                raise TraceError(f"chain {chain} starts at port {pin}")
            break
        cell = netlist.instances[instance][0]
        if cell.startswith("SDF") and pin == "QN":
            polarity = clock_source(netlist, netlist.input_net(instance, "CLK"))
            edge = "rise" if (cell[3] == "H") != bool(polarity) else "fall"
            elements.append(("flop", instance, edge))
            net = netlist.input_net(instance, "SI")
        elif cell.startswith(("DLL", "DHL")) and pin == "Q":
            polarity = clock_source(netlist, netlist.input_net(instance, "CLK"))
            open_when = "low" if (cell[1] == "L") != bool(polarity) else "high"
            elements.append(("latch", instance, open_when))
            net = netlist.input_net(instance, "D")
        elif BUFFER.match(cell):
            elements.append(("buffer", instance, ""))
            net = netlist.input_net(instance, "A")
        elif INVERTER.match(cell):
            elements.append(("inverter", instance, ""))
            net = netlist.input_net(instance, "A")
        else:
            raise TraceError(f"chain {chain} passes {cell} {instance} through pin {pin}")
    elements.reverse()
    return elements


def output_time(elements):
    """Time, in half periods of scan_clk, at which the bit driven at 0.2 reaches scan_out.

    Rising edges are at odd half periods and falling edges at even ones. A flop takes the
    first edge of its own after the data changed, never the edge that changed it. A latch
    passes data while open and passes data that changed on its closing edge only at the
    next opening edge.
    """
    time = 0.2
    for kind, _, mode in elements:
        if kind == "flop":
            parity = 1 if mode == "rise" else 0
            time = math.floor(time) + 1
            if time % 2 != parity:
                time += 1
        elif kind == "latch":
            opening = 0 if mode == "low" else 1
            edge = math.floor(time)
            if edge % 2 != opening:
                time = edge + 1
    return time


# Bench

def write_bench(path, netlist, chains, latency, inverted, patterns):
    cycles = max(latency) + PATTERN_BITS + 1
    drive = {"test_mode": "1'b1", "scan_en": "1'b1", "scan_clk": "scan_clk"}
    for name in ("rst_core_n", "rst_lane_n", "rst_cfg_n"):
        drive[name] = "1'b1"

    widths = {}
    for bit, direction in netlist.ports.items():
        name = bit.split("[")[0]
        index = int(bit.split("[")[1][:-1]) if "[" in bit else None
        width = widths.setdefault(name, [direction, 0])
        width[1] = max(width[1], (index or 0) + 1)

    zero = "'0"
    connections = []
    for name, (direction, _) in sorted(widths.items()):
        if name == "scan_in":
            connections.append(f"    .{name}(scan_in)")
        elif name == "scan_out":
            connections.append(f"    .{name}(scan_out)")
        elif direction == "input":
            connections.append(f"    .{name}({drive.get(name, zero)})")
        else:
            connections.append(f"    .{name}()")

    pattern_lines = "\n".join(
        f"    pattern[{chain}] = {PATTERN_BITS}'h{patterns[chain]:0{PATTERN_BITS // 4}x};" for chain in range(CHAINS))
    latency_list = ", ".join(str(value) for value in latency)
    inverted_bits = "".join("1" if inverted[chain] else "0" for chain in reversed(range(CHAINS)))
    lengths = ", ".join(str(sum(1 for element in chains[chain] if element[0] == "flop")) for chain in range(CHAINS))

    path.write_text(f"""// Scan shift testbench, written by the scan shift set-up from the traced chains
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {CHAINS};
  localparam int BITS = {PATTERN_BITS};
  localparam int CYCLES = {cycles};
  localparam int LATENCY [CHAINS] = '{{{latency_list}}};
  localparam int FLOPS [CHAINS] = '{{{lengths}}};
  localparam bit [CHAINS-1:0] INVERTED = {CHAINS}'b{inverted_bits};

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [BITS-1:0] pattern [CHAINS];
  int errors [CHAINS];
  int compared [CHAINS];

  esc dut (
{(","+chr(10)).join(connections)}
  );

  initial begin
{pattern_lines}
  end

  initial begin
    forever #({SCAN_PERIOD_NS} / 2.0) scan_clk = ~scan_clk;
  end

  // Bit k enters every chain just after the falling edge that ends cycle k - 1, and
  // scan_out is sampled just before the rising edge of each cycle.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < BITS ? pattern[chain][cycle] : 1'b0;
      end
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - LATENCY[chain];
        if (index >= 0 && index < BITS) begin
          expected = pattern[chain][index] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5) begin
              $display("scan shift: chain %0d bit %0d at cycle %0d: scan_out %b, expected %b",
                       chain, index, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      #6;
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan shift: chain %2d: %4d flops, %0d bits out after %0d cycles%s: %s",
                 chain, FLOPS[chain], compared[chain], LATENCY[chain],
                 INVERTED[chain] ? ", inverted" : "",
                 errors[chain] == 0 && compared[chain] == BITS ? "ok" : $sformatf("%0d errors", errors[chain]));
        if (errors[chain] != 0 || compared[chain] != BITS) begin
          failed++;
        end
      end
      if (failed == 0) begin
        $display("scan shift: PASS, %0d chains", CHAINS);
        $finish;
      end else begin
        $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
        $fatal(1, "scan shift mismatch");
      end
    end
  end

endmodule
""")


def read_stitch_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain\s+(\d+):\s+(\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched flat netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries for the models")
    parser.add_argument("--models", nargs="*", default=[], help="further models, such as the SRAMs")
    parser.add_argument("--stitch-report", help="chain lengths that the stitch reported, to compare")
    parser.add_argument("--out", required=True, help="folder for the models, bench and file list")
    parser.add_argument("--seed", type=int, default=1, help="seed of the patterns")
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    report = []
    try:
        model_files = build_cell_models(args.liberty, out_dir, used_cells([args.netlist]))
        netlist = Netlist(args.netlist, read_models(model_files + [Path(path) for path in args.models]))

        chains = [trace_chain(netlist, chain) for chain in range(CHAINS)]
    except (TraceError, ModelError) as error:
        print(f"scan shift: FAIL, {error}")
        return 1

    # Every scan flop on exactly one chain
    status = 0
    place = {}
    for chain, elements in enumerate(chains):
        for element in elements:
            if element[1] in place:
                print(f"scan shift: FAIL, {element[1]} is on chains {place[element[1]]} and {chain}")
                status = 1
            place[element[1]] = chain
    scan_flops = [name for name, (cell, _) in netlist.instances.items() if cell.startswith("SDF")]
    off_chain = [name for name in scan_flops if name not in place]
    for name in off_chain[:10]:
        print(f"scan shift: FAIL, scan flop {name} is on no chain")
    if off_chain:
        status = 1
    other_sequential = sorted(name for name, (cell, _) in netlist.instances.items()
                              if cell.startswith(("DFF", "DHL", "DLL", "ASYNC")) and name not in place)
    # Only the reset synchronizers stay off the chains, since they clear asynchronously.
    for name in other_sequential:
        if not re.search(r"(^|\.)[^.]*reset_sync\.", name):
            print(f"scan shift: FAIL, {name} is on no chain")
            status = 1

    expected_lengths = {}
    if args.stitch_report:
        expected_lengths = read_stitch_report(args.stitch_report)
        if sorted(expected_lengths) != list(range(CHAINS)):
            print(f"scan shift: FAIL, the stitch report lists chains {sorted(expected_lengths)}")
            status = 1

    latency = []
    inverted = []
    for chain, elements in enumerate(chains):
        flops = sum(1 for element in elements if element[0] == "flop")
        latches = sum(1 for element in elements if element[0] == "latch")
        inversions = flops + sum(1 for element in elements if element[0] == "inverter")
        falling = sum(1 for kind, _, mode in elements if kind == "flop" and mode == "fall")
        cycles = math.ceil((output_time(elements) - 0.8) / 2)
        latency.append(cycles)
        inverted.append(inversions % 2 == 1)
        line = (f"chain {chain:2d}: {flops:4d} flops ({falling} on the falling edge), {latches} lockup latches, "
                f"{'inverting' if inversions % 2 else 'not inverting'}, out after {cycles} cycles")
        if chain in expected_lengths and expected_lengths[chain] != flops:
            line += f", but the stitch reported {expected_lengths[chain]} flops"
            status = 1
        if flops == 0:
            line += ", empty"
            status = 1
        report.append(line)
    total = sum(1 for elements in chains for element in elements if element[0] == "flop")
    report.append(f"{total} flops on {CHAINS} chains, {len(other_sequential)} sequential cells off the chains")
    report += [f"off the chains: {name}" for name in other_sequential]
    (out_dir / "chains.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("off the chains")))

    generator = random.Random(args.seed)
    patterns = [generator.getrandbits(PATTERN_BITS) for _ in range(CHAINS)]
    write_bench(out_dir / "scan_shift_tb.sv", netlist, chains, latency, inverted, patterns)
    files = [str(path.resolve()) for path in model_files] + [str(Path(path).resolve()) for path in args.models]
    files += [str(Path(args.netlist).resolve()), str((out_dir / "scan_shift_tb.sv").resolve())]
    (out_dir / "files.f").write_text("\n".join(files) + "\n")
    if status:
        print("scan shift: FAIL, chain trace")
    return status


if __name__ == "__main__":
    sys.exit(main())
