#!/usr/bin/env python3
"""Pessimism of the tile's timing model on the bank ports, from the model read-back logs.

Each log holds the four bank-port figures of one mode at one corner, model against the tile's
own timing. The pessimism is the tile's slack less the model's. Every figure of every log must
be there and read, or the run fails.
"""

import argparse
import re
import sys

FIGURES = ('input_setup', 'input_hold', 'output_setup', 'output_hold')
LINE = re.compile(r'^(pass|FAIL)\s+l2_data_tile model (\S+) (\S+) (\S+)\s+model (\S+) ns, tile (\S+) ns$')


def read_log(path, mode, corner, misses):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        misses.append(f"FAIL {mode} {corner}: cannot read {path}: {error}")
        return figures
    for line in lines:
        if line.startswith(('Error', '[ERROR')):
            misses.append(f"FAIL {mode} {corner}: {line.strip()}")
            continue
        if not line.startswith(('pass', 'FAIL')):
            continue
        match = LINE.match(line)
        if not match:
            misses.append(f"FAIL {mode} {corner}: unread line in {path}: {line.strip()}")
            continue
        verdict, line_mode, line_corner, name, model, tile = match.groups()
        if (line_mode, line_corner) != (mode, corner) or name not in FIGURES or name in figures:
            misses.append(f"FAIL {mode} {corner}: unexpected line in {path}: {line.strip()}")
            continue
        try:
            model, tile = float(model), float(tile)
        except ValueError:
            misses.append(f"FAIL {mode} {corner} {name}: no path timed (model {model}, tile {tile})")
            continue
        if verdict == 'FAIL':
            misses.append(f"FAIL {mode} {corner} {name}: model {model:+.3f} ns is better than the tile's {tile:+.3f} ns")
        figures[name] = (model, tile)
    for name in FIGURES:
        if name not in figures and not any(f" {mode} {corner} {name}" in miss for miss in misses):
            misses.append(f"FAIL {mode} {corner} {name}: not in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--log', action='append', nargs=3, required=True, metavar=('MODE', 'CORNER', 'LOG'))
    parser.add_argument('--label', default='', help='the layout and views measured, for the heading')
    args = parser.parse_args()

    misses = []
    results = {}
    corners = []
    for mode, corner, path in args.log:
        results[(mode, corner)] = read_log(path, mode, corner, misses)
        if corner not in corners:
            corners.append(corner)

    print(f"tile model pessimism on bank ports: {args.label}")
    print(f"{'mode':<6} {'corner':<6} " + ' '.join(f"{name:>13}" for name in FIGURES) + "   (tile less model, ns)")
    for (mode, corner), figures in results.items():
        cells = [f"{figures[name][1] - figures[name][0]:13.3f}" if name in figures else f"{'-':>13}" for name in FIGURES]
        print(f"{mode:<6} {corner:<6} " + ' '.join(cells))
    print()
    print(f"{'corner':<6} {'pessimism, all modes':<22} worst bank port, full mode")
    for corner in corners:
        spread = [tile - model for (mode, at), figures in results.items() if at == corner
                  for model, tile in figures.values()]
        full = results.get(('full', corner), {})
        if not spread or len(full) < len(FIGURES):
            print(f"{corner:<6} incomplete")
            continue
        name, (model, tile) = min(full.items(), key=lambda item: item[1][0])
        print(f"{corner:<6} {min(spread):.3f} to {max(spread):.3f} ns{'':<6} "
              f"{name.replace('_', ' ')} {model:+.3f} ns (tile {tile:+.3f} ns)")

    for miss in misses:
        print(miss)
    if misses:
        print(f"tile_model_pessimism: FAIL, {len(misses)} misses")
        return 1
    print(f"tile_model_pessimism: PASS, {sum(len(figures) for figures in results.values())} figures read")
    return 0


if __name__ == '__main__':
    sys.exit(main())
