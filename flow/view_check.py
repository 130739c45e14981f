#!/usr/bin/env python3
"""Compare the port figures of the timing models with the final layout's own timing."""

import argparse
import bisect
import csv
import re
import sys

GROUPS = [
    ("lane 0 data and frame", r"lane0_(data\[\d+\]|frame)", "lclk0", ("setup", "hold")),
    ("lane 1 data and frame", r"lane1_(data\[\d+\]|frame)", "lclk1", ("setup", "hold")),
    ("lane 2 data and frame", r"lane2_(data\[\d+\]|frame)", "lclk2", ("setup", "hold")),
    ("lane 3 data and frame", r"lane3_(data\[\d+\]|frame)", "lclk3", ("setup", "hold")),
    ("vec_ready", r"vec_ready", "clk_core", ("setup", "hold")),
    ("vec_data, vec_probe, vec_tag, vec_valid", r"vec_(data|probe|tag)\[\d+\]|vec_valid", "clk_core", ("max", "min")),
    ("cfg_req, cfg_write, cfg_addr, cfg_wdata", r"cfg_(req|write|addr\[\d+\]|wdata\[\d+\])", "cfg_clk", ("setup", "hold")),
    ("cfg_rdata, cfg_ack, irq", r"cfg_rdata\[\d+\]|cfg_ack|irq", "cfg_clk", ("max", "min")),
    ("sf_strobe", r"sf_strobe", "clk_core", ("setup", "hold")),
]

FIGURE_NAMES = {"setup": "setup", "hold": "hold", "max": "clock to output, max", "min": "clock to output, min"}

WORST = {"setup": max, "hold": max, "max": max, "min": min}


# Liberty
# A group is (kind, arguments, attributes, subgroups). A complex attribute such as values keeps
# its quoted strings as a list.

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not token.startswith("/*") and token != "\\\n":
            yield token


def parse_group(stream, kind, arguments):
    attributes, groups = {}, []
    for name in stream:
        if name == "}":
            return (kind, arguments, attributes, groups)
        following = next(stream)
        if following == ":":
            value, end = next(stream), next(stream)
            if end != ";":
                raise ValueError(f"expected ';' after {name} : {value}, found {end!r}")
            attributes[name] = value.strip('"')
        elif following == "(":
            values = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    values.append(item.strip('"'))
            after = next(stream)
            if after == "{":
                groups.append(parse_group(stream, name, values))
            elif after == ";":
                attributes[name] = values
            else:
                raise ValueError(f"unexpected {after!r} after {name}(...)")
        else:
            raise ValueError(f"unexpected {following!r} after {name}")
    raise ValueError(f"group {kind} is not closed")


def read_liberty(path):
    with open(path) as handle:
        stream = tokens(handle.read())
    head = [next(stream) for _ in range(5)]
    if head[0] != "library" or head[1] != "(" or head[3:] != [")", "{"]:
        raise ValueError(f"{path} does not start with a library group")
    return parse_group(stream, "library", [head[2]])


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, at), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (at - low) / (high - low)


def lookup(table, templates, point):
    """Value of a table at a point given by variable name, interpolated linearly on each axis."""
    template = templates.get(table[1][0], {})
    attributes = table[2]
    rows = [numbers(row) for row in attributes["values"]]
    axes = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        if variable is None:
            break
        index = attributes.get(f"index_{number}") or template[f"index_{number}"]
        axes.append((numbers(index[0]), point[variable]))
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0][0], rows[0], axes[0][1])
    (first, at_first), (second, at_second) = axes
    column = [interpolate(second, row, at_second) for row in rows]
    return interpolate(first, column, at_first)


def model_figures(path, load_ff):
    """{(pin, figure, clock): ps} of the model's cell, with no slew at the input and clock pins."""
    library = read_liberty(path)
    templates = {group[1][0]: group[2] for group in library[3] if group[0] == "lu_table_template"}
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins.extend(member for member in group[3] if member[0] == "pin")

    figures = {}
    for pin in pins:
        # The load axis counts the pin's own capacitance, which stands for the block's wire to the
        # pin, since the timer adds it to the load outside.
        load = load_ff + float(pin[2].get("capacitance", 0.0))
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0, "total_output_net_capacitance": load}
        for timing in (group for group in pin[3] if group[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            if kind.startswith(("setup_", "hold_")):
                tables, found = ("rise_constraint", "fall_constraint"), [kind.split("_")[0]]
            elif kind in ("rising_edge", "falling_edge"):
                tables, found = ("cell_rise", "cell_fall"), ["max", "min"]
            else:
                continue
            values = [lookup(table, templates, point) for table in timing[3] if table[0] in tables]
            for figure in found:
                key = (pin[1][0], figure, timing[2]["related_pin"])
                value = WORST[figure](values)
                figures[key] = WORST[figure](figures[key], value) if key in figures else value
    return figures


# Layout timing, as flow/view_check.tcl writes it

def block_figures(path):
    with open(path) as handle:
        return {(row["port"], row["figure"], row["clock"]): float(row["ps"]) for row in csv.DictReader(handle)}


def sdc_settings(path):
    """Output load and the cell derates that apply to every cell, from the constraints."""
    load, derates = None, {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_load\s+([-\d.eE]+)\s", line)
            if match:
                load = float(match.group(1))
            match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$", line)
            if match:
                derates[match.group(1)] = float(match.group(2))
    if load is None or set(derates) != {"early", "late"}:
        raise ValueError(f"{path} lacks set_load or an early or late set_timing_derate -cell_delay")
    return load, derates


# Comparison

def group_figures(figures, pattern, clock, figure):
    return {key[0]: value for key, value in figures.items()
            if key[1] == figure and key[2] == clock and re.fullmatch(pattern, key[0])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "LIBERTY", "LAYOUT_CSV"),
                        required=True, help="a corner's model and the layout's figures at that corner")
    parser.add_argument("--sdc", required=True, help="the constraints that the model was written from")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference passed, in ps")
    parser.add_argument("--rst", help="write the table here as reStructuredText too")
    options = parser.parse_args()

    # The model's clock-to-output arcs come without the block's derates, and the chip's own cell
    # derate puts them back. Its setup and hold checks hold them already. The outputs are compared
    # with that derate applied, as the chip will time them.
    load_ff, derates = sdc_settings(options.sdc)
    corners = []
    for name, liberty, layout in options.corner:
        model = model_figures(liberty, load_ff)
        derated = {key: value * derates["late" if key[1] == "max" else "early"] if key[1] in ("max", "min") else value
                   for key, value in model.items()}
        corners.append((name, model, derated, block_figures(layout)))

    failures, rows, largest = [], [], 0.0
    for label, pattern, clock, kinds in GROUPS:
        for figure in kinds:
            row = [label, FIGURE_NAMES[figure]]
            for name, model, derated, layout in corners:
                as_written = group_figures(model, pattern, clock, figure)
                timed = group_figures(derated, pattern, clock, figure)
                own = group_figures(layout, pattern, clock, figure)
                for pin in sorted(set(timed) ^ set(own)):
                    side = "model" if pin in timed else "layout"
                    failures.append(f"{name} {pin} {figure}: only the {side} has this figure")
                if not timed or not own:
                    failures.append(f"{name} {label} {figure}: no figure in the {'layout' if timed else 'model'}")
                    row += ["", ""]
                    continue
                for pin in sorted(set(timed) & set(own)):
                    difference = timed[pin] - own[pin]
                    largest = max(largest, abs(difference))
                    if abs(difference) > options.tolerance:
                        failures.append(f"{name} {pin} {figure}: model {timed[pin]:.1f} ps, layout {own[pin]:.1f} ps")
                pick = WORST[figure]
                shown = f"{pick(as_written.values()):.1f}"
                if figure in ("max", "min"):
                    shown += f" ({pick(timed.values()):.1f})"
                row += [shown, f"{pick(own.values()):.1f}"]
            rows.append(row)

    header = ["Port group", "Figure"]
    for name, _, _, _ in corners:
        header += [f"Model {name}", f"Layout {name}"]
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    for line in [header] + rows:
        print("  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(line, widths))))
    if options.rst:
        with open(options.rst, "w") as handle:
            handle.write(".. list-table::\n   :header-rows: 1\n\n")
            for line in [header] + rows:
                for column, cell in enumerate(line):
                    handle.write(f"   {'*' if column == 0 else ' '} - {cell}\n")

    for failure in failures[:40]:
        print(f"FAIL  {failure}")
    print(f"view check: largest difference {largest:.1f} ps, {len(failures)} figures more than "
          f"{options.tolerance:g} ps apart or missing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
