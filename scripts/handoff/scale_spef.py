#!/usr/bin/env python3
"""Writes an extraction at an RC corner: every capacitance of the nominal SPEF, to ground and coupling alike, scaled by the corner's factor from the flow library."""

import argparse
import re
import sys

SCALE = re.compile(r"^set capacitance_scale \{([^}]*)\}", re.MULTILINE)


def corner_scale(library, corner):
    with open(library) as source:
        found = SCALE.search(source.read())
    if not found:
        sys.exit(f"{library}: no capacitance_scale")
    words = found.group(1).split()
    scales = dict(zip(words[0::2], words[1::2]))
    if corner not in scales:
        sys.exit(f"{library}: capacitance_scale has no corner {corner}")
    return float(scales[corner])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--library", required=True, help="flow library that holds capacitance_scale")
    parser.add_argument("--corner", required=True, help="timing corner whose factor is taken, such as slow")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    scale = corner_scale(arguments.library, arguments.corner)

    nets = 0
    values = 0
    in_capacitances = False
    with open(arguments.spef) as source, open(arguments.output, "w") as output:
        for line in source:
            if line.startswith("*D_NET"):
                words = line.split()
                words[2] = f"{float(words[2]) * scale:.6g}"
                line = " ".join(words) + "\n"
                nets += 1
            elif line.startswith("*CAP"):
                in_capacitances = True
            elif line.startswith("*"):
                in_capacitances = False
            elif in_capacitances and line.strip():
                words = line.split()
                words[-1] = f"{float(words[-1]) * scale:.6g}"
                line = " ".join(words) + "\n"
                values += 1
            output.write(line)
    if nets == 0 or values == 0:
        sys.exit(f"{arguments.spef}: no nets or capacitances read")
    print(f"scale_spef: {arguments.output}, {nets} nets and {values} capacitances times {scale}")


if __name__ == "__main__":
    main()
