#!/usr/bin/env python3
"""Copies a netlist with the scan inputs of two flops swapped, a link of one chain each."""

import argparse
import re
import sys


def chain_members(path):
    chains = {}
    current = None
    with open(path) as listing:
        for line in listing:
            if line.startswith("chain "):
                current = chains[int(line.split()[1])] = []
            elif line.startswith("  ") and current is not None:
                current.append(line.strip().replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--first", default="56:10", help="chain:position, counted from 1 at the scan input")
    parser.add_argument("--second", default="57:40")
    arguments = parser.parse_args()

    chains = chain_members(arguments.chains)
    names = []
    for place in (arguments.first, arguments.second):
        chain, position = (int(word) for word in place.split(":"))
        names.append(chains[chain][position - 1])

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    spans = []
    for name in names:
        start = text.find(f" \\{name} ")
        if start < 0:
            sys.exit(f"{arguments.netlist}: no instance {name}")
        match = re.compile(r"\.SCD\(([^()]*)\)").search(text, start)
        if match is None or ";" in text[start:match.start()]:
            sys.exit(f"{arguments.netlist}: {name} has no SCD pin")
        spans.append(match)
    first, second = sorted(spans, key=lambda match: match.start())
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])
    with open(arguments.output, "w") as copy:
        copy.write(text)
    print(f"{arguments.output}: scan inputs of {names[0]} and {names[1]} swapped")


if __name__ == "__main__":
    main()
