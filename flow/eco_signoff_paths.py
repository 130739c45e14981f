#!/usr/bin/env python3
"""Ends that the sign-off's timing of a patched layout puts under the floors of an ECO.

Reads the sign-off's setup and hold reports (timing/MODE/CORNER/{setup,hold}.rpt in the folder of
a sign-off run) and writes one line for each path end whose slack is under its floor:
    setup|hold MODE CORNER PIN SLACK_PS
The floors are the worst slacks of the layout that the ECO started from, so that the ECO leaves
no margin worse than it found it. A report that is missing, or that holds no path, fails.
"""
import argparse
import os
import re
import sys


def paths(report):
    """(end pin, slack in ps) of each path of a report"""
    found = []
    last_pin = None
    end = None
    with open(report) as handle:
        for line in handle:
            match = re.match(r'^\s.*\s[\^v] (\S+) \(', line)
            if match:
                last_pin = match.group(1)
                continue
            if 'data arrival time' in line and last_pin is not None and end is None:
                end = last_pin
                continue
            match = re.match(r'^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)', line)
            if match:
                if end is None:
                    sys.exit(f'eco paths: {report}: a slack without an end pin')
                found.append((end, float(match.group(1)) * 1000.0))
                end = None
                last_pin = None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--timing', required=True, help="the sign-off run's timing folder")
    parser.add_argument('--setup-floor', type=float, required=True, help='ps')
    parser.add_argument('--hold-floor', type=float, required=True, help='ps')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    lines = []
    worst = {}
    for mode in ('func', 'shift'):
        for corner in ('SS', 'TT', 'FF'):
            for check, floor in (('setup', args.setup_floor), ('hold', args.hold_floor)):
                report = os.path.join(args.timing, mode, corner, f'{check}.rpt')
                if not os.path.exists(report):
                    sys.exit(f'eco paths: {report} does not exist')
                found = paths(report)
                if not found:
                    sys.exit(f'eco paths: {report} holds no path')
                worst[(check, mode, corner)] = min(slack for _, slack in found)
                for pin, slack in found:
                    if slack < floor:
                        lines.append(f'{check} {mode} {corner} {pin} {slack:.1f}')
    with open(args.out, 'w') as handle:
        handle.write(f'# Ends under the floors (setup {args.setup_floor} ps, hold {args.hold_floor} ps) '
                     'in the sign-off timing of the patched layout\n')
        for line in sorted(set(lines)):
            handle.write(line + '\n')
    for (check, mode, corner), slack in sorted(worst.items()):
        print(f'eco paths: {check} {mode} {corner} worst {slack:.1f} ps')
    print(f'eco paths: {len(set(lines))} ends under the floors')


if __name__ == '__main__':
    main()
