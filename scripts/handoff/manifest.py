#!/usr/bin/env python3
"""Writes MANIFEST.rst of the hand-off set: the commit it was collected at, whether the stages that built it are current, and what each file is."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scale_spef import corner_scale  # noqa: E402

CORNERS = {"slow": "slow (1.08 V, 125 C)", "typ": "typical (1.20 V, 25 C)", "fast": "fast (1.32 V, -40 C)"}
RC = {"max": "slow", "nom": "typ", "min": "fast"}
MODES = "full|safe|shift"


def describe(path, scales):
    name = os.path.basename(path)
    level = "tile" if "l2_data_tile" in path else "partition"
    found = re.fullmatch(r"l2_\w+?_(max|nom|min)\.spef", name)
    if found:
        rc = found.group(1)
        scaled = "" if rc == "nom" else f", every capacitance times {scales[RC[rc]]:g}"
        return f"the {level}'s extraction at {rc} RC (the flow's nominal extraction{scaled}), for the {CORNERS[RC[rc]]} corner"
    found = re.fullmatch(rf"l2_\w+?(?:_({MODES}))?_(slow|typ|fast)\.lib", name)
    if found:
        return f"the {level}'s timing model in mode ``{found.group(1) or 'full'}`` at the {CORNERS[found.group(2)]} corner"
    found = re.fullmatch(rf"({MODES})_(slow|typ|fast)\.sdc", name)
    if found and "/written/" in path:
        return f"mode ``{found.group(1)}`` at the {found.group(2)} corner, written back by the timer"
    found = re.fullmatch(rf"({MODES})\.sdc", name)
    if found:
        return f"mode ``{found.group(1)}`` as kept, with the reason of each exception"
    fixed = {
        "l2_data_tile.gds": "the tile's layout, with the kit's cells, the SRAMs and the partition merged",
        "l2_bank.gds": "the partition's layout, with the kit's cells and the SRAMs merged",
        "l2_data_tile.v": "the tile's final netlist, the partitions as instances of ``l2_bank``",
        "l2_bank.v": "the partition's final netlist",
        "l2_data_tile.lef": "the tile's abstract: outline on OVERLAP, pins, supplies, obstructions over the L alone",
        "l2_bank.lef": "the partition's abstract, as its views stage wrote it",
        "pin_order.csv": "every port of the tile with its edge, position, layer and centre",
        "pin_order.rst": "the bank ports' order along each notch edge, for the integration notes",
        "interface.sdc": "the partition's port environment, sourced by each mode file",
        "tile.sdc": "the tile's clocks, budgets and exceptions, sourced by each mode file",
        "MANIFEST.rst": "this file",
    }
    return fixed.get(name)


def stage_currency(record):
    if not os.path.isfile(record):
        return ["no record of its inputs"]
    changed = []
    with open(record) as inputs:
        for line in inputs:
            value, path = line.split(maxsplit=1)
            path = path.strip()
            if not os.path.exists(path):
                changed.append(path + " (gone)")
                continue
            summer = hashlib.md5()
            with open(path, "rb") as source:
                for block in iter(lambda: source.read(1 << 20), b""):
                    summer.update(block)
            if summer.hexdigest() != value:
                changed.append(path)
    return changed


def table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def size(count):
    return f"{count / 1e6:,.1f} MB" if count >= 1e5 else f"{count / 1e3:,.1f} kB"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--library", required=True, help="flow library that holds capacitance_scale")
    parser.add_argument("--stages", nargs="+", required=True, help="inputs.md5 of each stage that built the set")
    arguments = parser.parse_args()
    scales = {corner: corner_scale(arguments.library, corner) for corner in ("slow", "typ", "fast")}

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True, check=True).stdout.splitlines()
    tree = ("no uncommitted change to a tracked file" if not status else
            f"uncommitted changes to {len(status)} tracked files ({', '.join(line[3:] for line in status[:8])}"
            + (", ..." if len(status) > 8 else "") + ")")

    stage_rows = []
    stale = 0
    for record in arguments.stages:
        changed = stage_currency(record)
        stale += bool(changed)
        stage_rows.append((os.path.dirname(record), "yes" if not changed else
                           f"no: {', '.join(changed[:3])}" + (", ..." if len(changed) > 3 else "")))

    file_rows = []
    groups = {}
    for folder, _, files in sorted(os.walk(arguments.handoff)):
        for name in sorted(files):
            path = os.path.relpath(os.path.join(folder, name), arguments.handoff)
            if path == "SHA256SUMS":
                continue
            if path.startswith("runs/"):
                groups.setdefault("runs/", []).append(path)
                continue
            text = describe(path, scales)
            if text is None:
                sys.exit(f"manifest: no description for {path}")
            file_rows.append((f"``{path}``", size(os.path.getsize(os.path.join(arguments.handoff, path))) if path != "MANIFEST.rst" else "", text))
    for folder, paths in groups.items():
        total = sum(os.path.getsize(os.path.join(arguments.handoff, path)) for path in paths)
        file_rows.append((f"``{folder}``", size(total), f"the run records, their table and the figures of the last whole runs ({len(paths)} files)"))

    summary = (f"The set was collected at commit ``{commit}`` with {tree}. It holds the latest build of "
               "each level, so a layout can be older than that commit: the table below says for each stage "
               "whether the inputs that it recorded when it last ran still match the tree. "
               "``SHA256SUMS`` holds the sum of every other file of the set.")
    lines = [".. Generated by scripts/handoff/manifest.py (make handoff); do not edit.", "",
             "L2 data-array tile: hand-off set", "================================", ""]
    lines += textwrap.wrap(summary, width=96, break_on_hyphens=False)
    lines += ["", "Stages", "------", ""]
    lines += table(("stage", "inputs match the tree"), stage_rows)
    lines += ["", f"{len(stage_rows) - stale} of {len(stage_rows)} stages match.", "",
              "Files", "-----", ""]
    lines += table(("file", "size", "content"), file_rows)
    lines.append("")
    with open(os.path.join(arguments.handoff, "MANIFEST.rst"), "w") as output:
        output.write("\n".join(lines))
    print(f"manifest: {len(file_rows)} entries, commit {commit[:12]}, {len(status)} changed files, "
          f"{stale} of {len(stage_rows)} stages not current")


if __name__ == "__main__":
    main()
