#!/usr/bin/env python3
"""Checksums of the layout stages' DEFs: write a table from a build folder, or hold a build folder's
stages to a table. A table records a released layout stage by stage, so that a change of the pin,
power grid, spare or clock scripts shows at the stage that it moves, not only in the final DEF."""

import argparse
import hashlib
import os
import sys


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_table(path):
    table = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 2 or len(fields[1]) != 32:
                sys.exit(f"stage table: {path}:{number}: cannot parse '{text}'")
            table.append((fields[0], fields[1]))
    if not table:
        sys.exit(f"stage table: {path} holds no stage")
    return table


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    write = sub.add_parser("write", help="print the table of a build folder's stages")
    write.add_argument("--flow", required=True, help="the build's flow folder")
    write.add_argument("--stages", nargs="+", required=True)
    write.add_argument("--source", required=True, help="what the build was made from, for the head")
    check = sub.add_parser("check", help="compare a build folder's stages with a table")
    check.add_argument("--flow", required=True)
    check.add_argument("--table", required=True)
    check.add_argument("--through", help="last stage to compare (default: every stage of the table)")
    check.add_argument("--def", dest="replace", nargs=2, metavar=("STAGE", "DEF"), action="append", default=[],
                       help="read this DEF for a stage in place of the build's")
    args = parser.parse_args()

    if args.command == "write":
        print(f"# DEF checksums (md5) of each layout stage, written by tests/stage_table.py from {args.source}")
        for stage in args.stages:
            path = os.path.join(args.flow, stage, "esc.def")
            if not os.path.isfile(path):
                sys.exit(f"stage table: {path} does not exist")
            print(f"{stage:14s} {md5(path)}")
        return 0

    table = read_table(args.table)
    names = [stage for stage, _ in table]
    if args.through and args.through not in names:
        sys.exit(f"stage table: {args.through} is not a stage of {args.table}")
    replace = dict(args.replace)
    for stage in replace:
        if stage not in names:
            sys.exit(f"stage table: {stage} is not a stage of {args.table}")
    failed = 0
    for stage, expected in table:
        path = replace.get(stage, os.path.join(args.flow, stage, "esc.def"))
        if not os.path.isfile(path):
            print(f"FAIL  {stage}: {path} does not exist")
            failed += 1
        else:
            found = md5(path)
            if found == expected:
                print(f"pass  {stage}: {found}")
            else:
                print(f"FAIL  {stage}: {found}, the table has {expected}")
                failed += 1
        if stage == args.through:
            break
    print(f"stages: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
