#!/usr/bin/env python3
"""Simulation models of the kit cells that a netlist uses, from the kit's Liberty."""

import argparse
import re
import subprocess
import sys
from pathlib import Path


class ModelError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def port_names(declaration):
    declaration = re.sub(r"\[[^\]]*\]", " ", declaration)
    declaration = re.sub(r"\b(wire|reg|logic|signed)\b", " ", declaration)
    return [name.strip() for name in declaration.split(",") if name.strip()]


def read_models(paths):
    """Pin directions of every cell model: {module: {pin: 'input'|'output'}}."""
    models = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b",
                                 text, flags=re.S):
            header, body = match.group(3), match.group(4)
            pins = {}
            if re.search(r"\b(input|output|inout)\b", header):
                direction = None
                for item in header.split(","):
                    found = re.match(r"\s*(input|output|inout)\b(.*)", item, flags=re.S)
                    if found:
                        direction, item = found.group(1), found.group(2)
                    for name in port_names(item)[-1:]:
                        pins[name.split()[-1]] = direction
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                for name in port_names(declaration.group(2)):
                    pins[name] = declaration.group(1)
            models[match.group(1)] = pins
    return models


def used_cells(netlist_paths):
    cells = set()
    for path in netlist_paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*([A-Z]\w*_ASAP7_\w+)\s", line)
            if match:
                cells.add(match.group(1))
    return cells


def build_cell_models(liberty_files, out_dir, used_cells):
    """Behavioral models from the kit's Liberty, plus the clock gates and physical cells
    that it leaves out."""
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty_files)
    script += f"write_verilog -noattr {out_dir / 'liberty_cells.v'}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise ModelError("yosys read_liberty failed: " + result.stderr[-2000:])

    known = read_models([out_dir / "liberty_cells.v"])
    lines = ["// Cells that the Liberty models leave out, written by tests/cell_models.py\n"]
    for cell in sorted(used_cells - set(known)):
        if cell.startswith("ICG"):
            lines.append(f"""
// Clock gate, enable latch open while CLK is low
module {cell} (CLK, ENA, SE, GCLK);
    input CLK;
    input ENA;
    input SE;
    output GCLK;
    reg enable_latch;
    always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
""")
        else:
            # Tap and filler cells have no signal pins.
            lines.append(f"\nmodule {cell} ();\nendmodule\n")
    (out_dir / "other_cells.v").write_text("".join(lines))
    return [out_dir / "liberty_cells.v", out_dir / "other_cells.v"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists whose cells need models")
    parser.add_argument("--out", required=True, help="folder for the models")
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    try:
        paths = build_cell_models(args.liberty, out_dir, used_cells(args.netlist))
    except ModelError as error:
        print(f"cell models: {error}")
        return 1
    print("\n".join(str(path.resolve()) for path in paths))
    return 0


if __name__ == "__main__":
    sys.exit(main())
