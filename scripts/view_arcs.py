#!/usr/bin/env python3
"""Check that the partition's timing view serves every mode of the tile.

The tile reads one view per corner, written in full mode. Every arc of a view written under
another mode's constraints must stand in the full-mode view, with the same delays and checks
at least as large, within a tolerance. A pin that the mode needs and that has no arc fails.
"""

import argparse
import re
import sys


def parse_liberty(path):
    """Arcs of a timing model: {(pin, related_pin, timing_type, table): [values]}."""
    text = open(path).read()
    arcs = {}
    pins = set()
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
    timing_pattern = re.compile(r'^\s*timing\s*\(\s*\)\s*\{')
    table_pattern = re.compile(r'^\s*(\w+)\s*\(\s*[\w.]*\s*\)\s*\{')
    related_pattern = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
    type_pattern = re.compile(r'^\s*timing_type\s*:\s*"?(\w+)"?\s*;')
    values_pattern = re.compile(r'values\s*\((.*?)\)\s*;', re.S)

    stack = []
    pin = None
    timing = None
    table = None
    table_text = []
    lines = text.splitlines()
    for number, line in enumerate(lines, 1):
        if table is not None:
            table_text.append(line)
            if '}' in line:
                match = values_pattern.search('\n'.join(table_text))
                if not match:
                    raise ValueError(f"{path}:{number}: table {table} without values")
                numbers = [float(value) for value in re.findall(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?', match.group(1))]
                timing['tables'][table] = numbers
                table = None
                table_text = []
            continue
        match = pin_pattern.match(line)
        if match:
            pin = match.group(1)
            pins.add(pin)
            stack.append('pin')
            continue
        if timing_pattern.match(line):
            timing = {'related': None, 'type': 'combinational', 'tables': {}}
            stack.append('timing')
            continue
        if timing is not None and stack and stack[-1] == 'timing':
            match = related_pattern.match(line)
            if match:
                timing['related'] = match.group(1).strip()
                continue
            match = type_pattern.match(line)
            if match:
                timing['type'] = match.group(1)
                continue
            match = table_pattern.match(line)
            if match:
                table = match.group(1)
                table_text = [line]
                if '}' in line.split('{', 1)[1]:
                    table_text = [line]
                    match = values_pattern.search(line)
                    timing['tables'][table] = [float(value) for value in
                                               re.findall(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?', match.group(1))]
                    table = None
                continue
        opened = line.count('{')
        closed = line.count('}')
        if opened:
            stack.extend(['other'] * opened)
        for _ in range(closed):
            if not stack:
                raise ValueError(f"{path}:{number}: unbalanced braces")
            kind = stack.pop()
            if kind == 'timing':
                # clock tree paths have no related pin
                if timing['related'] is None and 'clock_tree_path' not in timing['type']:
                    raise ValueError(f"{path}:{number}: timing group of {pin} without related_pin")
                for name, values in timing['tables'].items():
                    arcs[(pin, timing['related'], timing['type'], name)] = values
                timing = None
            elif kind == 'pin':
                pin = None
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open")
    return pins, arcs


def bus_pattern(pin):
    return re.sub(r'\[\d+\]', '[*]', pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--full', required=True, help='view written in full mode, as the tile reads it')
    parser.add_argument('--mode', required=True, action='append', nargs=2, metavar=('NAME', 'VIEW'),
                        help='view written under another mode')
    parser.add_argument('--needs', action='append', nargs=2, default=[], metavar=('MODE', 'PINS'),
                        help='comma-separated pin patterns that must carry an arc in that mode')
    parser.add_argument('--tolerance', type=float, default=0.001, help='ns')
    args = parser.parse_args()

    try:
        full_pins, full_arcs = parse_liberty(args.full)
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot read {args.full}: {error}")
        return 1
    if not full_arcs:
        print(f"FAIL  no arcs in {args.full}")
        return 1

    failed = 0
    for mode, path in args.mode:
        try:
            pins, arcs = parse_liberty(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  cannot read {path}: {error}")
            failed += 1
            continue
        missing = []
        differing = []
        worst = 0.0
        for key, values in arcs.items():
            # the period check of the partition's own paths, which its own sign-off makes per mode
            if key[2] == 'minimum_period':
                continue
            reference = full_arcs.get(key)
            if reference is None or len(reference) != len(values):
                missing.append(key)
                continue
            # A setup or hold check may be larger in full mode, whose test_mode is free. A delay
            # must be the same.
            if key[2].startswith(('setup', 'hold', 'recovery', 'removal')):
                delta = max(a - b for a, b in zip(values, reference))
            else:
                delta = max(abs(a - b) for a, b in zip(values, reference))
            worst = max(worst, delta)
            if delta > args.tolerance:
                differing.append((key, delta))
        groups = {}
        for key in arcs:
            groups.setdefault((bus_pattern(key[0]), key[2]), 0)
            groups[(bus_pattern(key[0]), key[2])] += 1
        print(f"{mode}: {len(arcs)} tables in {len(groups)} pin and arc groups, "
              f"largest shortfall of the full-mode view {worst * 1000:.2f} ps")
        for key in missing[:10]:
            print(f"FAIL  {mode}: {key[0]} {key[2]} {key[3]} against {key[1]} is not in the full-mode view")
        for key, delta in differing[:10]:
            print(f"FAIL  {mode}: {key[0]} {key[2]} {key[3]} is {delta * 1000:.2f} ps short in the full-mode view")
        failed += len(missing) + len(differing)
        for need_mode, patterns in args.needs:
            if need_mode != mode:
                continue
            for pattern in patterns.split(','):
                regex = re.compile('^' + re.escape(pattern).replace(r'\*', '.*') + '$')
                carried = {key[0] for key in arcs if regex.match(key[0])}
                in_full = {key[0] for key in full_arcs if regex.match(key[0])}
                ports = {pin for pin in pins if regex.match(pin)}
                if not ports or carried != ports or not ports <= in_full:
                    print(f"FAIL  {mode}: {len(ports)} pins match {pattern}, {len(carried)} carry an arc "
                          f"in this view and {len(ports & in_full)} in the full-mode view")
                    failed += 1
                else:
                    print(f"pass  {mode}: all {len(ports)} pins of {pattern} carry arcs in both views")
    if failed:
        print(f"view_arcs: FAIL, {failed} misses")
        return 1
    print("view_arcs: PASS")
    return 0


if __name__ == '__main__':
    sys.exit(main())
