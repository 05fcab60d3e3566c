#!/usr/bin/env python3
"""Copies a top netlist with test_mode stuck at one level on the output gate of one scan channel."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


def read_netlist(text):
    """Instances by name, as (cell, pins, span of the pin list), and the driver of each net."""
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.span(3))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return instances, drivers


def through_repeaters(net, instances, drivers):
    """Net upstream of buffers and inverters, its driver, and the inversion parity on the way."""
    inverted = 0
    while net in drivers:
        cell, pins, _ = instances[drivers[net]]
        if INVERTER.match(cell):
            inverted ^= 1
        elif not BUFFER.match(cell):
            break
        net = pins["A"]
    return net, drivers.get(net), inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--channel", type=int, default=3)
    parser.add_argument("--level", type=int, choices=(0, 1), required=True,
                        help="test_mode as the gate sees it")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    instances, drivers = read_netlist(text)

    port = f"scan_out[{arguments.channel}]"
    _, gate, _ = through_repeaters(port, instances, drivers)
    if gate is None:
        sys.exit(f"{arguments.netlist}: no gate drives {port}")
    cell, pins, span = instances[gate]

    # the gate input whose cone is test_mode alone
    enables = []
    for pin, input_net in pins.items():
        if pin in OUTPUT_PINS:
            continue
        source, _, parity = through_repeaters(input_net, instances, drivers)
        if source == "test_mode":
            enables.append((pin, input_net, parity))
    if len(enables) != 1:
        sys.exit(f"{arguments.netlist}: {cell} {gate} before {port} has {len(enables)} inputs "
                 f"from test_mode, not one")
    pin, input_net, parity = enables[0]
    tie = arguments.level ^ parity

    body = text[span[0]:span[1]]
    connection = f".{pin}({input_net})"
    if body.count(connection) != 1:
        sys.exit(f"{arguments.netlist}: {gate} pin {pin} not found as {connection}")
    body = body.replace(connection, f".{pin}(1'b{tie})")
    with open(arguments.output, "w") as copy:
        copy.write(text[:span[0]] + body + text[span[1]:])
    print(f"{arguments.output}: {cell} {gate} drives {port}, pin {pin} "
          f"({'inverted ' if parity else ''}test_mode on {input_net}) tied to {tie}, "
          f"so the gate sees test_mode at {arguments.level}")


if __name__ == "__main__":
    main()
