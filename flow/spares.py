#!/usr/bin/env python3
"""Spare cluster places: a greedy cover of the placed functional cells, and of the places where later
stages add cells, within a Manhattan reach."""

import argparse
import sys

import numpy


def read_rows(path, columns):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != columns:
                sys.exit(f"spares: {path}: cannot parse '{line.strip()}'")
            rows.append(fields)
    return rows


def region(x, y, args, macros):
    if x < args.core[0] + args.west_strip:
        return "west lane strip"
    if y < args.core[1] + args.south_band:
        return "south register-port region"
    if x > args.core[2] - args.east_strip:
        return "east output strip"
    above = [box for box in macros if box[1] >= y]
    below = [box for box in macros if box[3] <= y]
    beside = [box for box in macros if box[1] < y < box[3]]
    if above and below and not beside:
        return "central row channel"
    if beside:
        return "bank channel"
    if below:
        return "north edge"
    return "core edge"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="functional cell centres, x y in um")
    parser.add_argument("--sites", required=True, help="legal cluster places: left x, row y, centre x, centre y")
    parser.add_argument("--seeds", required=True, help="domain and the centroid of its flops")
    parser.add_argument("--macros", required=True, help="macro boxes: x0 y0 x1 y1")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--minimum", type=int, required=True, help="fewest clusters")
    parser.add_argument("--spacing", type=float, required=True, help="least distance between clusters")
    parser.add_argument("--core", type=float, nargs=4, required=True)
    parser.add_argument("--west-strip", type=float, required=True)
    parser.add_argument("--south-band", type=float, required=True)
    parser.add_argument("--east-strip", type=float, required=True)
    args = parser.parse_args()

    cells = numpy.array([[float(v) for v in row] for row in read_rows(args.cells, 2)])
    sites = read_rows(args.sites, 4)
    site_xy = numpy.array([[float(row[2]), float(row[3])] for row in sites])
    seeds = read_rows(args.seeds, 3)
    macros = [[float(v) for v in row] for row in read_rows(args.macros, 4)]
    if not len(cells) or not len(sites):
        sys.exit("spares: no cells or no legal places")

    # Global placement leaves a few cells over the macros, which legalization moves to their edges.
    inside = numpy.zeros(len(cells), dtype=bool)
    for x0, y0, x1, y1 in macros:
        inside |= (cells[:, 0] > x0) & (cells[:, 0] < x1) & (cells[:, 1] > y0) & (cells[:, 1] < y1)
    cells = cells[~inside]

    # Placed cells on a 0.5 um grid, weighted by their number, to keep the cover quick
    keys, counts = numpy.unique(numpy.round(cells * 2.0).astype(numpy.int64), axis=0, return_counts=True)
    points = (keys / 2.0).astype(numpy.float32)
    site_xy = site_xy.astype(numpy.float32)
    site_xy = site_xy.astype(numpy.float32)

    def cover(reach):
        chosen = []
        open_sites = numpy.ones(len(sites), dtype=bool)
        uncovered = numpy.ones(len(points), dtype=bool)

        def take(index):
            chosen.append(index)
            distance = numpy.abs(site_xy - site_xy[index]).sum(axis=1)
            open_sites[distance < args.spacing] = False
            reached = numpy.abs(points - site_xy[index]).sum(axis=1) <= reach
            uncovered[reached] = False

        # Each seed takes the legal place nearest its flops first.
        for domain, x, y in seeds:
            distance = numpy.abs(site_xy - [float(x), float(y)]).sum(axis=1)
            distance[~open_sites] = numpy.inf
            take(int(numpy.argmin(distance)))

        def best_site(left, weight, allowed):
            best = -1
            best_gain = 0
            for start in range(0, len(sites), 128):
                block = site_xy[start:start + 128]
                near = (numpy.abs(block[:, None, :] - left[None, :, :]).sum(axis=2) <= reach)
                gain = near.astype(numpy.int64) @ weight
                gain[~allowed[start:start + 128]] = 0
                index = int(numpy.argmax(gain))
                if gain[index] > best_gain:
                    best = start + index
                    best_gain = gain[index]
            return best

        # A pocket whose only places lie within the spacing of a cluster that does not reach it (pins
        # under the probe SRAM in the tall outline) takes a place closer to that cluster, since the
        # reach binds and the spacing only spreads the clusters.
        while uncovered.any():
            left = points[uncovered]
            weight = counts[uncovered]
            best = best_site(left, weight, open_sites)
            if best < 0:
                unused = numpy.ones(len(sites), dtype=bool)
                unused[chosen] = False
                best = best_site(left, weight, unused)
            if best < 0:
                sys.exit(f"spares: {int(weight.sum())} cells out of reach of every legal place, such as {left[:4].tolist()}")
            take(best)
        return chosen

    # The reach shrinks until the clusters reach the area that the plan asks for.
    reach = args.reach
    chosen = cover(reach)
    while len(chosen) < args.minimum:
        reach -= 0.5
        chosen = cover(reach)

    with open(args.out, "w") as out:
        out.write(f"# reach {reach:.1f} um, {len(chosen)} clusters\n")
        for number, index in enumerate(chosen):
            left_x, row_y, x, y = sites[index]
            domain = seeds[number][0] if number < len(seeds) else "clk_core"
            name = region(float(x), float(y), args, macros)
            out.write(f"spare_{number:02d}\t{left_x}\t{row_y}\t{x}\t{y}\t{domain}\t{name}\n")
    print(f"spares: {len(chosen)} clusters at a reach of {reach:.1f} um")


if __name__ == "__main__":
    main()
