#!/usr/bin/env python3
"""Sign-off power by group of cells, and the access duty of each SRAM, as reStructuredText tables."""
import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

CLOCK_NAMES = ['clkbuf_*', 'sram_clock_*', 'output_clock_*', 'gate_clock_*', 'ready_clock', 'cfg_clock_delay_*', 'scan_clock_*', 'clock_fill_*',
               'lane*_clock', '*clock_mux.*']
HOLD_NAME = re.compile(r'hold\d+')
GROUPS = ['SRAM clock pins', 'SRAM other', 'registers', 'clock tree buffers and gates', 'hold cells', 'other logic',
          'macro estimates']
TOLERANCE_MW = 0.01


class Failure(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Failure(f'{path} is missing')
    return path.read_text()


def plain(name):
    return re.sub(r'\\(.)', r'\1', name).replace('/', '.')


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f'{where}: {text!r} is not a number') from None


def group_body(text, start, where):
    opening = text.find('{', start)
    if opening < 0:
        raise Failure(f'{where}: group has no body')
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise Failure(f'{where}: unbalanced braces')


def clock_pin_energy(path):
    """{cell: (clock pin, joules on a rising edge, joules on a falling edge)} of a macro Liberty file."""
    text = read(path)
    load = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)', text)
    volts = re.search(r'voltage_unit\s*:\s*"([\d.]+)\s*(m?V)"', text)
    if not load or not volts:
        raise Failure(f'{path}: no capacitive_load_unit or voltage_unit')
    farads = float(load[1]) * {'pf': 1e-12, 'ff': 1e-15}.get(load[2].lower(), 0)
    if not farads:
        raise Failure(f'{path}: unknown capacitance unit {load[2]}')
    # Liberty states no energy unit. Internal energy is read in the capacitance unit times the voltage unit squared.
    joules = farads * (float(volts[1]) * (1e-3 if volts[2] == 'mV' else 1)) ** 2

    energies = {}
    for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
        body = group_body(text, cell.end(), f'{path}: cell {cell[1]}')
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body):
            pin_body = group_body(body, pin.end(), f'{path}: pin {pin[1]}')
            if not re.search(r'\bclock\s*:\s*true\b', pin_body):
                continue
            if re.search(r'\bwhen\s*:', pin_body):
                raise Failure(f'{path}: the internal power of {cell[1]}/{pin[1]} has a when condition, '
                              'which a toggle rate alone cannot weigh')
            edges = {}
            for edge in ('rise', 'fall'):
                table = re.search(edge + r'_power\s*\([^)]*\)\s*{[^}]*values\s*\(\s*"([^"]*)"', pin_body)
                if not table:
                    raise Failure(f'{path}: {cell[1]}/{pin[1]} has no {edge}_power table')
                values = {number(value, f'{path}: {cell[1]}/{pin[1]} {edge}_power') for value in table[1].split(',')}
                # The clock slew at the pin is not known here, so only a table flat in slew can be used.
                if len(values) != 1:
                    raise Failure(f'{path}: {cell[1]}/{pin[1]} {edge}_power varies with slew ({table[1]})')
                edges[edge] = values.pop() * joules
            energies[cell[1]] = (pin[1], edges['rise'], edges['fall'])
    return energies


def macro_libraries(folder):
    script = read(folder / 'power' / 'power.tcl')
    listed = re.search(r'set ::so::libs \[list (.*)\]', script)
    if not listed:
        raise Failure(f'{folder}/power/power.tcl: no library list')
    paths = [Path(path) for path in re.findall(r'"([^"]+)"', listed[1])]
    # The sign-off writes its own copy of each macro view into power/, with combinational read arcs.
    macros = [folder / 'power' / path.name for path in paths if path.parent.name == 'power']
    if not macros:
        raise Failure(f'{folder}/power/power.tcl: reads no macro Liberty from power/')
    energies = {}
    for path in macros:
        energies |= clock_pin_energy(path)
    if not energies:
        raise Failure('no clock pin with internal power in ' + ', '.join(map(str, macros)))
    return energies


def instance_power(folder):
    path = folder / 'power' / 'instances.tsv'
    lines = read(path).splitlines()
    columns = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
    if not lines or lines[0].split('\t') != columns:
        raise Failure(f'{path}:1: header is not ' + ' '.join(columns))
    rows = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(columns):
            raise Failure(f'{path}:{line_number}: {len(fields)} fields, not {len(columns)}')
        where = f'{path}:{line_number}'
        rows[plain(fields[0])] = (fields[1], *(number(field, where) for field in fields[2:]))
    if not rows:
        raise Failure(f'{path}: no instances')
    return rows


def timer_groups(folder):
    path = folder / 'power' / 'clocks.log'
    text = read(path)
    if 'SCRIPT FINISHED' not in text:
        raise Failure(f'{path}: the timer run did not finish')
    groups = {'sequential': set(), 'clock': set()}
    for kind, name in re.findall(r'^GROUP (\w+) (\S+)$', text, re.M):
        if kind not in groups:
            raise Failure(f'{path}: unknown group {kind}')
        groups[kind].add(plain(name))
    if not groups['sequential']:
        raise Failure(f'{path}: no GROUP sequential lines')
    return groups


def activity(folder):
    path = folder / 'activity' / 'activity.tcl'
    pins = {}
    for line_number, line in enumerate(read(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        found = re.fullmatch(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if not found:
            raise Failure(f'{path}:{line_number}: cannot read {line[:80]!r}')
        where = f'{path}:{line_number}'
        pins[plain(found[1])] = (number(found[2], where), number(found[3], where))
    if not pins:
        raise Failure(f'{path}: no activity lines')
    return pins


def macro_nets(path, macros):
    """{(macro, pin): (net, [pins on the net])} for every pin of the given macro instances, from the DEF."""
    if not path.is_file():
        raise Failure(f'{path} is missing')
    masters, nets = {}, {}
    section, name, connections, collecting = None, None, [], False

    def keep():
        for instance, pin in connections:
            if instance in macros:
                nets[instance, pin] = (name, connections)

    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ('COMPONENTS', 'NETS') and section is None:
                section = words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                if section == 'NETS' and name:
                    keep()
                section = None
                continue
            if section == 'COMPONENTS' and words[0] == '-':
                masters[plain(words[1])] = words[2]
            elif section == 'NETS':
                if words[0] == '-':
                    if name:
                        keep()
                    name, connections, collecting = plain(words[1]), [], True
                    line = line.split(None, 2)[2] if len(words) > 2 else ''
                if collecting:
                    # Connections come before the first '+' or ';'. The routing after it has points in parentheses too.
                    head = re.split(r'(?:^|\s)[+;]', line, maxsplit=1)
                    connections += [(plain(instance), pin) for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head[0])]
                    if len(head) > 1:
                        collecting = False
    if not masters:
        raise Failure(f'{path}: no COMPONENTS section')
    if not nets:
        raise Failure(f'{path}: no NETS section reaches the macros')
    for instance, master in macros.items():
        if masters.get(instance) != master:
            raise Failure(f'{path}: {instance} is {masters.get(instance, "not placed")}, while the power table has {master}')
    return nets


def net_activity(pins, instance, pin, nets, def_path):
    if (instance, pin) not in nets:
        raise Failure(f'{def_path}: no net on {instance}/{pin}')
    net, connections = nets[instance, pin]
    key = f'{instance}.{pin}'
    if key not in pins:
        raise Failure(f'no activity on {key}')
    rate, high = pins[key]
    # Every pin of one net must have the same activity, so a mismatch means the DEF and the simulation disagree.
    for other, other_pin in connections:
        seen = pins.get(f'{other}.{other_pin}')
        if seen and (abs(seen[0] - rate) > 1e-4 * max(rate, 1) or abs(seen[1] - high) > 1e-4):
            raise Failure(f'{net}: {key} has {rate:g}/s {high:g}, {other}.{other_pin} has {seen[0]:g}/s {seen[1]:g}')
    return net, rate, high


def table(header, rows, alignments):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)

    def line(cells):
        return '  '.join(str(cell).rjust(width) if align == 'r' else str(cell).ljust(width)
                         for cell, width, align in zip(cells, widths, alignments)).rstrip()

    return '\n'.join([rule, line(header), rule, *(line(row) for row in rows), rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder', type=Path, help='a sign-off output folder, such as signoff/esc of the build')
    parser.add_argument('--def', dest='def_path', type=Path, help='the final DEF (default: layout/final.def in the folder)')
    parser.add_argument('--limits', type=Path, help='the limits with [power] macro_mw (default: signoff/NAME.limits.toml)')
    args = parser.parse_args()
    folder = args.folder.resolve()

    # Sign-off figures
    report_path = folder / 'report.json'
    try:
        report = json.loads(read(report_path))
    except json.JSONDecodeError as error:
        raise Failure(f'{report_path}: {error}') from None
    figures = report.get('figures', {})
    for key in ('power_mw', 'macro_power_mw', 'period_ns', 'workload_ns'):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f'{report_path}: no figure {key}')
    name = report.get('name', folder.name)
    total_mw = figures['power_mw']

    # Macro estimates
    limits_path = args.limits or Path(__file__).resolve().parents[1] / 'signoff' / f'{name}.limits.toml'
    try:
        limits = tomllib.loads(read(limits_path))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f'{limits_path}: {error}') from None
    estimates = limits.get('power', {}).get('macro_mw')
    if not isinstance(estimates, dict) or not estimates:
        raise Failure(f'{limits_path}: no [power] macro_mw')

    rows = instance_power(folder)
    energies = macro_libraries(folder)
    timer = timer_groups(folder)
    pins = activity(folder)
    macros = {instance: row[0] for instance, row in rows.items() if row[0] in energies}
    if not macros:
        raise Failure('the power table has no instance of ' + ', '.join(sorted(energies)))
    def_path = args.def_path or folder / 'layout' / 'final.def'
    nets = macro_nets(def_path, macros)

    # SRAMs
    power = {group: 0.0 for group in GROUPS}
    count = {group: 0 for group in GROUPS}
    duties = []
    for instance, master in sorted(macros.items()):
        internal, total = rows[instance][1], rows[instance][4]
        clock_pin, rise, fall = energies[master]
        clock_net, clock_rate, _ = net_activity(pins, instance, clock_pin, nets, def_path)
        enable_net, _, enable_high = net_activity(pins, instance, 'ce_in', nets, def_path)
        clock_w = clock_rate / 2 * (rise + fall)
        if clock_w > internal * 1.001 + 1e-9:
            raise Failure(f'{instance}: clock pin power {clock_w * 1e3:.4f} mW is above the '
                          f'{internal * 1e3:.4f} mW internal power of the sign-off')
        power['SRAM clock pins'] += clock_w * 1e3
        power['SRAM other'] += (total - clock_w) * 1e3
        count['SRAM clock pins'] += 1
        count['SRAM other'] += 1
        duties.append([instance, master, enable_net, f'{enable_high * 100:.3f}', clock_net, f'{clock_rate / 1e9:.4f}',
                       f'{clock_w * 1e3:.3f}', f'{internal * 1e3:.3f}', f'{total * 1e3:.3f}'])

    # Cells
    gates = [0, 0.0]
    timer_only = []
    for instance, (cell, _, _, _, total) in rows.items():
        if instance in macros:
            continue
        if HOLD_NAME.fullmatch(instance):
            group = 'hold cells'
        elif (cell.startswith('ICG') or instance in timer['clock']
              or any(fnmatch.fnmatchcase(instance, pattern) for pattern in CLOCK_NAMES)):
            group = 'clock tree buffers and gates'
            if cell.startswith('ICG'):
                gates[0] += 1
                gates[1] += total * 1e3
            elif not any(fnmatch.fnmatchcase(instance, pattern) for pattern in CLOCK_NAMES):
                timer_only.append(instance)
        elif instance in timer['sequential']:
            group = 'registers'
        else:
            group = 'other logic'
        power[group] += total * 1e3
        # Fillers, taps and decaps draw nothing and are left out of the counts.
        if total > 0:
            count[group] += 1

    # Estimates added by the sign-off
    terms = []
    for master, milliwatts in estimates.items():
        copies = sum(1 for value in macros.values() if value == master)
        if not copies:
            raise Failure(f'{limits_path}: macro_mw names {master}, which the layout does not have')
        power['macro estimates'] += copies * milliwatts
        count['macro estimates'] += copies
        terms.append(f'{copies} x {milliwatts:g} mW ({master})')
    view_mw = sum(rows[instance][4] for instance in macros) * 1e3
    added_mw = figures['macro_power_mw'] - view_mw
    if abs(added_mw - power['macro estimates']) > TOLERANCE_MW:
        raise Failure(f'the sign-off adds {added_mw:.3f} mW to the macros (macro_power_mw less their view power), '
                      f'while {limits_path.name} gives {power["macro estimates"]:.3f} mW')

    # Tables
    summed = sum(power.values())
    residual = total_mw - summed
    period_ps = figures['period_ns'] * 1e3
    title = f'Power at TT on the workload run, {name} at {period_ps:g} ps'
    print(title)
    print('-' * len(title))
    print()
    print(table(['Group', 'Cells', 'Power (mW)', 'Share (%)'],
                [[group, count[group], f'{power[group]:.3f}', f'{power[group] / total_mw * 100:.1f}'] for group in GROUPS]
                + [['total', '', f'{summed:.3f}', f'{summed / total_mw * 100:.1f}']],
                'lrrr'))
    print()
    print(f'Total check: groups {summed:.3f} mW, report.json power_mw {total_mw:.3f} mW, residual {residual:+.4f} mW.')
    print()
    print(f'The {gates[0]} clock gates (ICG, {gates[1]:.3f} mW) are counted with the clock tree. '
          f'The sign-off adds {" + ".join(terms)} = {power["macro estimates"]:.3f} mW to the macros, '
          f'and report.json macro_power_mw less the macros\' view power gives {added_mw:.3f} mW.')
    if timer_only:
        print(f'The timer also drives a clock from {len(timer_only)} cells outside the clock names, '
              f'which are counted with the clock tree: {", ".join(sorted(timer_only)[:5])}.')
    print()
    title = f'SRAM access duty, {name} at {period_ps:g} ps, workload run of {figures["workload_ns"]:g} ns'
    print(title)
    print('-' * len(title))
    print()
    print(table(['Macro', 'Master', 'ce_in net', 'ce_in high (%)', 'Clock net', 'Clock toggles (1/ns)',
                 'Clock pin (mW)', 'Internal (mW)', 'Total (mW)'], duties, 'lllrlrrrr'))
    print()
    for master, (clock_pin, rise, fall) in sorted(energies.items()):
        print(f'{master}/{clock_pin}: {rise * 1e12:.4g} pJ on each rising and {fall * 1e12:.4g} pJ on each falling edge, '
              'with no condition on ce_in.')
    print('Clock pin power is that energy times the toggle rate. Internal and total are the view power per instance '
          'in the sign-off, before the estimates.')

    if abs(residual) > TOLERANCE_MW:
        raise Failure(f'the groups miss report.json power_mw by {residual:+.4f} mW')


if __name__ == '__main__':
    try:
        main()
    except Failure as failure:
        sys.exit(f'power groups: {failure}')
