#!/usr/bin/env python3
"""Worst slacks of the final layout: our own extraction against the sign-off's, per mode and corner."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--report', required=True, help="the sign-off's report.json")
    parser.add_argument('own', nargs='+', help='CSV lines check,mode,corner,slack_ps from flow/report_timing.tcl')
    args = parser.parse_args()

    figures = json.load(open(args.report)).get('figures', {})
    print(f'{"check":6} {"mode":6} {"corner":6} {"flow (ps)":>10} {"sign-off (ps)":>14} {"difference":>11}')
    rows = 0
    for path in args.own:
        for line in open(path):
            check, mode, corner, slack = line.strip().split(',')
            key = f'{check}_slack_{mode}_{corner}_ns'
            if key not in figures:
                sys.exit(f'timing compare: the sign-off report has no figure {key}')
            signoff = figures[key] * 1000.0
            print(f'{check:6} {mode:6} {corner:6} {float(slack):10.1f} {signoff:14.1f} {float(slack) - signoff:+11.1f}')
            rows += 1
    if rows == 0:
        sys.exit('timing compare: no flow figures read')


if __name__ == '__main__':
    main()
