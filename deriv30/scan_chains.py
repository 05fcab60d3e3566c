#!/usr/bin/env python3
"""Scan chain lengths of the stitched partition and top, by group, from the layouts' chain lists."""

import argparse
import math
import re
import sys

BANK_HEADER = re.compile(r"chain (\d+) chain_in\[\1\] chain_out\[\1\] (\d+)")
TOP_HEADER = re.compile(r"chain (\d+) (\d+)")
BANK_CHAINS = 14
TOP_FIRST = 56
RING_CHAIN = 63


def read_lengths(path, header):
    """Stated length of each chain, checked against the flops listed under it."""
    lengths = {}
    listed = {}
    current = None
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip():
                continue
            match = header.fullmatch(line.rstrip("\n"))
            if match:
                current = int(match.group(1))
                if current in lengths:
                    sys.exit(f"FAIL  {path}:{number}: chain {current} listed twice")
                lengths[current] = int(match.group(2))
                listed[current] = 0
            elif line.startswith("  ") and current is not None:
                listed[current] += 1
            else:
                sys.exit(f"FAIL  {path}:{number}: line not understood: {line.rstrip()}")
    for chain, length in lengths.items():
        if length != listed[chain] or length < 1:
            sys.exit(f"FAIL  {path}: chain {chain} states {length} flops and lists {listed[chain]}")
    return lengths


def group_row(name, lengths):
    """Table row of a group, and whether its chains are balanced: the longest is the group's
    flop count over its chains, rounded up, and none is more than one flop shorter."""
    flops = sum(lengths)
    longest, shortest = max(lengths), min(lengths)
    balanced = longest == math.ceil(flops / len(lengths)) and shortest >= longest - 1
    spread = f"{shortest}" if shortest == longest else f"{shortest} or {longest}"
    return f"{name:<30} {len(lengths):>6} {flops:>10,} {spread:>14}", balanced


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", required=True, help="partition chain list")
    parser.add_argument("--top", required=True, help="top chain list")
    parser.add_argument("--bank-name", default="l2_bank")
    parser.add_argument("--shift-period", type=float, default=40.0, help="shift_clk period, ns")
    arguments = parser.parse_args()

    bank = read_lengths(arguments.bank, BANK_HEADER)
    top = read_lengths(arguments.top, TOP_HEADER)
    failed = False
    if sorted(bank) != list(range(BANK_CHAINS)):
        print(f"FAIL  {arguments.bank}: chains {sorted(bank)}, not 0 to {BANK_CHAINS - 1}")
        failed = True
    if sorted(top) != list(range(TOP_FIRST, RING_CHAIN + 1)):
        print(f"FAIL  {arguments.top}: chains {sorted(top)}, not {TOP_FIRST} to {RING_CHAIN}")
        failed = True
    if failed:
        return 1

    print(f"{'group':<30} {'chains':>6} {'scan flops':>10} {'chain length':>14}")
    rows = [(f"each {arguments.bank_name}", list(bank.values())),
            ("top, core domain", [top[chain] for chain in range(TOP_FIRST, RING_CHAIN)]),
            (f"top, ring domain (chain {RING_CHAIN})", [top[RING_CHAIN]])]
    for name, lengths in rows:
        row, balanced = group_row(name, lengths)
        print(row)
        if not balanced:
            print(f"FAIL  {name}: chains of {min(lengths)} to {max(lengths)} flops are not balanced")
            failed = True

    longest = max(list(bank.values()) + list(top.values()))
    chains = 4 * len(bank) + len(top)
    flops = 4 * sum(bank.values()) + sum(top.values())
    print(f"{chains} chains, {flops:,} scan flops; the longest chain is {longest} flops, "
          f"so a pattern load takes {longest} x {arguments.shift_period:g} ns = {longest * arguments.shift_period / 1000:.2f} us")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
