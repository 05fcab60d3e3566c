#!/usr/bin/env python3
"""Check SPEF files for what the timer takes from them without a word.

A load left off its entry's resistor tree is timed as an ideal wire on a net that counts as
annotated, and a coupling whose far node is nowhere in the file is taken as it is. Exits 1 on
either, or on a file that cannot be read through.
"""

import sys

SHOWN = 5


class Pieces:
    def __init__(self):
        self.parent = {}

    def root(self, node):
        path = []
        while self.parent.get(node, node) != node:
            path.append(node)
            node = self.parent[node]
        for step in path:
            self.parent[step] = node
        return node

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[first] = second


def readable(node, names):
    instance, colon, pin = node.partition(':')
    return names.get(instance, instance) + colon + pin


def check(path):
    names = {}
    entries = 0
    cut = []
    strays = []
    nodes = set()
    partners = []
    net = None
    section = None
    in_map = False
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]

            if keyword == '*NAME_MAP':
                in_map = True
                continue
            if in_map and keyword.startswith('*') and keyword[1:].isdigit() and len(words) == 2:
                names[keyword] = words[1]
                continue
            in_map = False

            if keyword == '*D_NET':
                if net is not None:
                    return entries, cut, strays, f'line {number}: *D_NET inside the entry of {net}'
                net, pins, pieces, section = words[1], [], Pieces(), None
                entries += 1
                continue
            if net is None:
                continue

            if keyword in ('*CONN', '*CAP', '*RES'):
                section = keyword
            elif keyword == '*END':
                roots = {pieces.root(pin) for pin in pins}
                if len(roots) > 1:
                    main = pieces.root(pins[0])
                    apart = [pin for pin in pins if pieces.root(pin) != main]
                    cut.append((names.get(net, net), readable(pins[0], names),
                                [readable(pin, names) for pin in apart]))
                net = None
            elif section == '*CONN' and keyword in ('*P', '*I'):
                pins.append(words[1])
                nodes.add(words[1])
            elif section == '*CAP':
                if len(words) not in (3, 4):
                    return entries, cut, strays, f'line {number}: capacitor line of {len(words)} fields'
                nodes.add(words[1])
                if len(words) == 4:
                    partners.append((number, words[2]))
            elif section == '*RES':
                if len(words) != 4:
                    return entries, cut, strays, f'line {number}: resistor line of {len(words)} fields'
                nodes.update(words[1:3])
                pieces.join(words[1], words[2])
    if net is not None:
        return entries, cut, strays, f'the entry of {names.get(net, net)} has no *END'
    if entries == 0:
        return entries, cut, strays, 'no *D_NET entry'
    strays = [(number, readable(node, names)) for number, node in partners if node not in nodes]
    return entries, cut, strays, None


def main():
    failed = False
    for path in sys.argv[1:]:
        entries, cut, strays, fault = check(path)
        if fault:
            print(f'FAIL  {path}: cannot be read through, {fault}')
            failed = True
        elif strays:
            print(f'FAIL  {path}: {len(strays)} coupling capacitances end on no node of the file')
            for number, node in strays[:SHOWN]:
                print(f'        line {number}: {node}')
            failed = True
        elif cut:
            print(f'FAIL  {path}: {len(cut)} of {entries} entries leave pins off their resistor tree')
            for net, first, apart in cut[:SHOWN]:
                print(f'        {net}: {" ".join(apart)} not joined to {first}')
            failed = True
        else:
            print(f'pass  {path}: {entries} entries, each pin joined by resistors and each coupling to a node')
    if len(sys.argv) < 2:
        print('FAIL  no SPEF file given')
        failed = True
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
