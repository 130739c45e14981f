#!/usr/bin/env python3
"""Changed ends from the equivalence checker's report of two synthesized netlists.

Reads the checker's report.json and writes a line 'INSTANCE PIN' for each compare point that
differs. A flip-flop's data point is its D pin. The script fails unless the checker ran to a
verdict with every difference listed: a run that ended without one, or that cut its list short,
names no patch.
"""
import json
import sys


def main():
    report_path, out_path = sys.argv[1:3]
    report = json.load(open(report_path))
    verdict = report.get('verdict')
    comparison = report.get('comparison', {})
    if verdict == 'EQUIVALENT':
        sys.exit('eco ends: the netlists are equivalent, so there is nothing to patch')
    if verdict != 'NOT-EQUIVALENT':
        sys.exit(f'eco ends: the comparison ended as {verdict!r}, not with a list of differences')
    if comparison.get('differences_truncated') is not False:
        sys.exit('eco ends: the list of differences is cut short or missing')
    ends = []
    for difference in comparison.get('differences', []):
        golden, candidate = difference.get('golden'), difference.get('candidate')
        if golden != candidate:
            sys.exit(f'eco ends: {golden} is paired with {candidate}; ends must keep their names')
        name, _, point = golden.rpartition(':')
        if point == 'data':
            ends.append((name, 'D'))
        else:
            sys.exit(f'eco ends: compare point {golden} is not a flip-flop\'s data input')
    if len(ends) != comparison.get('differences_found'):
        sys.exit('eco ends: the number of differences listed is not the number found')
    with open(out_path, 'w') as handle:
        handle.write('# Changed ends: differences of the equivalence check between the two netlists\n')
        for name, pin in sorted(ends):
            handle.write(f'{name} {pin}\n')
    print(f'eco ends: {len(ends)} changed ends')


if __name__ == '__main__':
    main()
