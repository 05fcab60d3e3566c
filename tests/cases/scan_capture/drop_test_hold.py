#!/usr/bin/env python3
"""Copies a top netlist with pin B of u_clock_registers.u_test_hold tied to 0, so that a ring reset in test mode reaches RATE and CAPTURE."""

import argparse
import re
import sys

# the OR cell by its flattened or hierarchical name, up to the end of its pin list
CELL = re.compile(r"sg13g2_or2_\d+\s+\\?u_clock_registers[./]u_test_hold\s*\((?P<pins>[^;]*)\);")
PIN_B = re.compile(r"\.B\s*\((?P<net>[^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    cells = list(CELL.finditer(text))
    if len(cells) != 1:
        sys.exit(f"{arguments.netlist}: {len(cells)} cells u_clock_registers.u_test_hold, not 1")
    cell = cells[0]
    pins = cell.group("pins")
    pin_b = list(PIN_B.finditer(pins))
    if len(pin_b) != 1:
        sys.exit(f"{arguments.netlist}: u_test_hold has {len(pin_b)} connections of pin B, not 1")
    net = pin_b[0].group("net").strip()
    start = cell.start("pins") + pin_b[0].start()
    end = cell.start("pins") + pin_b[0].end()
    with open(arguments.output, "w") as copy:
        copy.write(text[:start] + ".B(1'b0)" + text[end:])
    print(f"{arguments.output}: u_clock_registers.u_test_hold pin B tied to 0, was {net}")


if __name__ == "__main__":
    main()
