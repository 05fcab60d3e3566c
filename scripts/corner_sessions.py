#!/usr/bin/env python3
"""Compares the figures of one corner in a session that loads both corners with a session of that corner alone.

Each pair is a log of a rate mux script with both corners loaded and a log of the same script on
the same database with only the named corner loaded. Every figure line of that corner (insertion,
gating, phase, switch stop, window and release lines) must occur in both logs with the same text.
"""

import argparse
import re
import sys

FIGURE = re.compile(r"^(insertion|gating hold|gating setup|phase|switch stop|window|release) (slow|fast) ")


def figures(path, corner):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = FIGURE.match(line)
            if match and match.group(2) == corner:
                lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("BOTH_LOG", "ALONE_LOG", "CORNER"))
    arguments = parser.parse_args()

    failed = 0
    compared = 0
    for both_log, alone_log, corner in arguments.pair:
        both = figures(both_log, corner)
        alone = figures(alone_log, corner)
        if not both or not alone:
            print(f"FAIL  no {corner} figure in {both_log if not both else alone_log}")
            failed += 1
            continue
        if len(both) != len(alone):
            print(f"FAIL  {both_log} has {len(both)} {corner} figure lines, {alone_log} {len(alone)}")
            failed += 1
        for first, second in zip(both, alone):
            compared += 1
            if first != second:
                print(f"FAIL  {corner}: both corners loaded '{first}', {corner} alone '{second}'")
                failed += 1
        print(f"{corner}: {min(len(both), len(alone))} figure lines of {both_log} against {alone_log}")
    print(f"{compared} figure lines compared, {failed} differ or are missing")
    return 1 if failed or compared == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
