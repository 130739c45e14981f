#!/usr/bin/env python3
"""Inputs for the mask-change check, derived from a released GDS near one placed instance.

m1-wire:    an M1 wire on a free track beside the instance, as the router draws when M1 is left
            among the routing layers of a metal-only change.
m3-wire:    the M3 wire nearest to the instance moved by one track to a free place; only M3 changes.
cell-moved: the instance moved one placement site to the east, as a detailed placement would.
"""

import argparse
import sys

import klayout.db as db

M1 = (19, 0)
M3 = (30, 0)

# ASAP7 M1 and M3 are vertical, 18 nm wide on a 36 nm pitch, and a row site is 54 nm wide.
WIRE_WIDTH_UM = 0.018
TRACK_PITCH_UM = 0.036
SPACING_UM = 0.018
SITE_WIDTH_UM = 0.054


def find_instance(top, name):
    found = [instance for instance in top.each_inst() if instance.property(1) == name]
    if len(found) != 1:
        sys.exit(f"mask change: {len(found)} placed instances named {name}")
    return found[0]


def is_free(layout, top, index, box, spacing, ignore=None):
    """True where no shape on the layer comes closer to the box than the spacing."""
    search = box.enlarged(spacing - 1, spacing - 1)
    near = db.Region(top.begin_shapes_rec_touching(index, search))
    if ignore is not None:
        near -= db.Region(ignore)
    return near.interacting(db.Region(search)).is_empty()


def m1_wire(layout, top, instance):
    index = layout.layer(*M1)
    width = round(WIRE_WIDTH_UM / layout.dbu)
    pitch = round(TRACK_PITCH_UM / layout.dbu)
    spacing = round(SPACING_UM / layout.dbu)
    cell = instance.bbox()

    # Clear of the supply rails at the row edges, on the first free track within 5 um of the
    # instance, since a logic cell's own M1 leaves no track free
    bottom = cell.bottom + cell.height() // 6
    top_edge = cell.top - cell.height() // 6
    reach = round(5.0 / layout.dbu)
    for offset in range(0, reach, pitch // 4):
        for x in (cell.left + offset, cell.left - offset):
            wire = db.Box(x, bottom, x + width, top_edge)
            if is_free(layout, top, index, wire, spacing):
                top.shapes(index).insert(wire)
                return f"M1 wire {wire} added {abs(x - cell.left) * layout.dbu:.3f} um from {instance.property(1)}"
    sys.exit(f"mask change: no free M1 track within 5 um of {instance.property(1)}")


def m3_wire(layout, top, instance):
    index = layout.layer(*M3)
    pitch = round(TRACK_PITCH_UM / layout.dbu)
    spacing = round(SPACING_UM / layout.dbu)
    center = instance.bbox().center()

    def distance(shape):
        return (shape.bbox().center() - center).length()

    wires = [shape for shape in top.shapes(index).each()
             if (shape.is_box() or shape.is_path()) and shape.bbox().height() > shape.bbox().width()]
    nearest = sorted(wires, key=lambda shape: (distance(shape), shape.bbox().left, shape.bbox().bottom))
    for shape in nearest[:100]:
        old = shape.path if shape.is_path() else shape.box
        for step in (pitch, -pitch):
            moved = old.moved(step, 0)
            if is_free(layout, top, index, moved.bbox(), spacing, ignore=shape.polygon):
                away = distance(shape) * layout.dbu
                top.shapes(index).replace(shape, moved)
                return f"M3 wire {old} moved to {moved}, {away:.3f} um from {instance.property(1)}"
    sys.exit(f"mask change: no M3 wire near {instance.property(1)} can move by one track")


def cell_moved(layout, top, instance):
    step = round(SITE_WIDTH_UM / layout.dbu)
    old = instance.trans
    instance.trans = db.Trans(db.Vector(step, 0)) * old
    return f"{instance.property(1)} ({instance.cell.name}) moved from {old} to {instance.trans}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["m1-wire", "m3-wire", "cell-moved"])
    parser.add_argument("instance", help="placed instance, for example spare_05_nand2_0")
    parser.add_argument("source", help="released GDS")
    parser.add_argument("out")
    parser.add_argument("--top", default="esc")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"mask change: no cell {args.top} in {args.source}")
    instance = find_instance(top, args.instance)
    change = {"m1-wire": m1_wire, "m3-wire": m3_wire, "cell-moved": cell_moved}[args.mode](layout, top, instance)
    layout.write(args.out)
    print(f"mask change: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
