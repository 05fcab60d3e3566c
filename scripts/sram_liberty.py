#!/usr/bin/env python3
"""SRAM clock figures from a Liberty view: A_DOUT clock-to-output and the input checks at A_CLK."""

import argparse
import re
import sys

INPUTS = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM"]
TABLES = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}


def groups(text):
    """Yields (path of group names, attributes, tables) for each timing group."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    position = 0
    header = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
    # Some of the kit's attributes end at the line without a semicolon.
    attribute = re.compile(r"\s*(\w+)\s*:\s*([^;{}\n]*);?")
    complex_attribute = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*;")
    close = re.compile(r"\s*\}")
    while position < len(text):
        for pattern, kind in ((header, "open"), (attribute, "simple"), (complex_attribute, "complex"), (close, "close")):
            match = pattern.match(text, position)
            if match:
                break
        else:
            position += 1
            continue
        position = match.end()
        if kind == "open":
            stack.append({"name": match.group(1), "argument": match.group(2).strip().strip('"'),
                          "attributes": {}, "tables": {}})
        elif kind == "close":
            group = stack.pop()
            if group["name"] == "timing":
                yield [(entry["name"], entry["argument"]) for entry in stack], group["attributes"], group["tables"]
            elif group["name"] in TABLES and stack:
                values = group["attributes"].get("values")
                if values is None:
                    raise ValueError(f"table {group['name']} without values")
                stack[-1]["tables"][group["name"]] = values
        elif stack:
            name, value = match.group(1), match.group(2)
            if name == "values":
                numbers = [float(item) for item in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", value)]
                stack[-1]["attributes"]["values"] = numbers
            else:
                stack[-1]["attributes"][name] = value.strip().strip('"')


def pin_name(path):
    for name, argument in reversed(path):
        if name == "pin":
            return re.sub(r"\[.*\]$", "", argument)
        if name == "bus":
            return argument
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("lib")
    arguments = parser.parse_args()
    with open(arguments.lib) as handle:
        text = handle.read()
    cell = re.search(r"cell\s*\(\s*\"?(\w+)", text)
    if not cell:
        print(f"FAIL  no cell in {arguments.lib}")
        return 1

    figures = {}
    for path, attributes, tables in groups(text):
        pin = pin_name(path)
        related = attributes.get("related_pin", "")
        kind = attributes.get("timing_type", "combinational")
        if related != "A_CLK":
            continue
        if pin == "A_DOUT" and kind in ("rising_edge", "combinational"):
            for table in ("cell_rise", "cell_fall"):
                if table in tables:
                    figures.setdefault(("A_DOUT", "clock to output"), []).extend(tables[table])
        elif pin in INPUTS and kind in ("setup_rising", "hold_rising"):
            for table in ("rise_constraint", "fall_constraint"):
                if table in tables:
                    figures.setdefault((pin, kind.split("_")[0]), []).extend(tables[table])

    failed = 0
    wanted = [("A_DOUT", "clock to output")] + [(pin, check) for pin in INPUTS for check in ("setup", "hold")]
    for pin, check in wanted:
        values = figures.get((pin, check))
        if not values:
            print(f"FAIL  {cell.group(1)} {arguments.corner}: no {check} table of {pin}")
            failed = 1
            continue
        print(f"sram library {cell.group(1)} {arguments.corner} {pin} {check}: "
              f"{min(values):.3f} to {max(values):.3f} ns over {len(values)} entries")
    return failed


if __name__ == "__main__":
    sys.exit(main())
