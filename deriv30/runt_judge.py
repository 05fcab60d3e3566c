#!/usr/bin/env python3
"""Runts of the derivative's restart sweep against its stop latch window, and the window's figures."""

import argparse
import os
import re
import sys

WINDOW = re.compile(r"^window (\w+) delta with a runt on l2_clk: (-?[0-9.]+) to (-?[0-9.]+) ns")
LEAD = re.compile(r"^window (\w+) lead of the latch's clock: (-?[0-9.]+) ns")
GATING = re.compile(r"^check (\w+) gating (setup|hold) at (allow|enable) pin: slack (-?[0-9.]+) ns")
RELEASE = re.compile(r"^release (\w+) (low|high) stop (removal|recovery) at u_rate_mux\.(\S+?)(\$\S*)?/RESET_B: .*"
                     r"margin (-?[0-9.]+) ns, with uncertainty (-?[0-9.]+) ns")
DATABASE = re.compile(r"^database (\S+), corner (\w+)")
STEADY = re.compile(r"^steady high (\S+) (\S+) low (\S+) (\S+)")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_record(path, corner):
    """Figures of a stop latch window log at one corner."""
    if not os.path.isfile(path):
        return None
    record = {"path": path, "window": None, "lead": None, "database": None, "gating": {}, "release": {},
              "failures": []}
    for line in open(path, errors="replace"):
        line = line.rstrip()
        if line.startswith("FAIL"):
            record["failures"].append(line)
        match = WINDOW.match(line)
        if match and match.group(1) == corner:
            record["window"] = (float(match.group(2)), float(match.group(3)))
        match = LEAD.match(line)
        if match and match.group(1) == corner:
            record["lead"] = float(match.group(2))
        match = GATING.match(line)
        if match and match.group(1) == corner:
            record["gating"][(match.group(3), match.group(2))] = float(match.group(4))
        match = RELEASE.match(line)
        if match and match.group(1) == corner:
            key = (match.group(2), match.group(4), match.group(3))
            record["release"][key] = (float(match.group(6)), float(match.group(7)))
        match = DATABASE.match(line)
        if match and match.group(2) == corner:
            record["database"] = match.group(1)
    return record


def read_summary(path):
    """A sweep summary of scripts/runt_sim/runt_range.py, or None where the sweep was not run."""
    if not os.path.isfile(path):
        return None
    summary = {"ranges": [], "unsettled": None, "first": None, "last": None, "shortest": None}
    for line in open(path):
        words = line.split()
        if words[:1] == ["range"]:
            summary["ranges"].append((float(words[1]), float(words[2])))
            shortest = float(words[4])
            summary["shortest"] = shortest if summary["shortest"] is None else min(summary["shortest"], shortest)
        elif words[:1] == ["unsettled"]:
            summary["unsettled"] = int(words[1])
        elif words[:1] == ["trials"]:
            summary["first"], summary["last"] = int(words[3]) / 1000, int(words[5]) / 1000
    if summary["unsettled"] is None or summary["first"] is None:
        fail(f"{path} is not a whole summary")
    return summary


def read_steady(path):
    if not os.path.isfile(path):
        return None
    for line in open(path):
        match = STEADY.match(line)
        if match:
            return tuple(float(value) for value in match.groups())
    return None


def span(summary):
    if summary is None or not summary["ranges"]:
        return None
    return summary["ranges"][0][0], summary["ranges"][-1][1]


def window_text(window):
    if window is None:
        return "none"
    return f"{window[0]:+.3f} to {window[1]:+.3f} ns ({(window[1] - window[0]) * 1000:.0f} ps)"


def judge(arguments):
    good = True
    for corner, record_path, spef, limit in arguments.corner:
        limit = float(limit)
        record = read_record(record_path, corner)
        summary = read_summary(os.path.join(arguments.checked, f"summary_{corner}.txt"))
        if summary is None:
            fail(f"no sweep summary at {corner} in {arguments.checked}")

        # the window record must be of the simulated layout and extraction
        if record is None:
            print(f"FAIL  no stop latch record at {corner}: {record_path} (make d30_tile_stop_latch D30_TOP_STAGE=final)")
            good = False
            continue
        if record["failures"] or record["window"] is None or record["database"] is None:
            print(f"FAIL  {record_path} is not a whole record at {corner}: "
                  + ("; ".join(record["failures"][:2]) or "no window or database line"))
            good = False
            continue
        database = os.path.join(arguments.root, record["database"])
        if not os.path.exists(database) or not os.path.samefile(database, arguments.database):
            print(f"FAIL  {record_path} was made on {record['database']}, not on {arguments.database}")
            good = False
            continue
        stale = [name for name in (arguments.database, spef) if os.path.getmtime(name) > os.path.getmtime(record_path)]
        if stale:
            print(f"FAIL  {record_path} is older than {', '.join(stale)}: make d30_tile_stop_latch D30_TOP_STAGE=final")
            good = False
            continue

        low, high = record["window"]
        width = high - low
        tolerance = arguments.tolerance
        found = span(summary)
        print(f"{corner}  static window {window_text(record['window'])} on the 3.0 layout, 2.1.1's {limit * 1000:.0f} ps")
        if width >= limit:
            print(f"{corner}  static window {width * 1000:.0f} ps, NOT narrower than 2.1.1's {limit * 1000:.0f} ps")
            good = False
        if summary["unsettled"]:
            print(f"{corner}  {summary['unsettled']} trials did not return to the PLL leg")
            good = False
        if found is None:
            print(f"{corner}  {arguments.label} shows no runt: the sweep does not reach the race the window predicts")
            good = False
            continue
        outside = [(start, end) for start, end in summary["ranges"]
                   if start < low - tolerance or end > high + tolerance]
        print(f"{corner}  {arguments.label} runts {window_text(found)}, against the static window with "
              f"{tolerance * 1000:.0f} ps either side: {'OUTSIDE' if outside else 'inside'}")
        if len(summary["ranges"]) > 1:
            print(f"{corner}  {arguments.label} runts fall in {len(summary['ranges'])} separate ranges: "
                  + ", ".join(f"{start:+.3f} to {end:+.3f}" for start, end in summary["ranges"]))
        if outside:
            good = False
        if found[0] <= summary["first"] or found[1] >= summary["last"]:
            print(f"{corner}  the runts reach the end of the sweep")
            good = False
    print(f"{arguments.name}: {'pass' if good else 'FAIL'}")
    sys.exit(0 if good else 1)


def figure(value, signed=True):
    if value is None:
        return "-"
    return f"{value:+.3f}" if signed else f"{value:.3f}"


def summary(arguments):
    corners = arguments.corners
    records = {(top, corner): read_record(path, corner)
               for top, corner, path in arguments.record}
    sweeps = {(top, corner): read_summary(os.path.join(folder, f"summary_{corner}.txt"))
              for top, folder in arguments.sweep for corner in corners}
    steady = {(top, corner): read_steady(os.path.join(folder, f"sweep_{corner}.log"))
              for top, folder in arguments.sweep for corner in corners}
    columns = [(top, corner) for top in ("3.0", "2.1.1") for corner in corners]
    rows = []

    def row(name, values):
        rows.append([name] + values)

    def from_record(function):
        values = []
        for key in columns:
            record = records.get(key)
            try:
                values.append(function(record) if record else "not run")
            except (KeyError, TypeError):
                values.append("-")
        return values

    row("lead of the latch's clock", from_record(lambda record: figure(record["lead"], False)))
    row("static window of delta", from_record(
        lambda record: f"{record['window'][0]:+.3f} to {record['window'][1]:+.3f}"))
    row("static window, wide", from_record(
        lambda record: f"{record['window'][1] - record['window'][0]:.3f}"))

    def simulated(label, tops):
        values, widths = [], []
        for top, (_, corner) in zip(tops, columns):
            sweep = sweeps.get((top, corner)) if top else None
            found = span(sweep)
            if not top:
                values.append("")
                widths.append("")
            elif sweep is None:
                values.append("not run")
                widths.append("not run")
            elif found is None:
                values.append("none")
                widths.append("0")
            else:
                values.append(f"{found[0]:+.3f} to {found[1]:+.3f}")
                widths.append(f"{found[1] - found[0]:.3f}")
        row(label, values)
        row(label.replace("runts", "range, wide"), widths)

    # 2.1.1's own sweep ran at 8.0 ns, and this one ran on its layout at 8.696 ns as the check's case
    simulated("simulated runts", ["3.0"] * len(corners) + ["2.1.1"] * len(corners))
    simulated("simulated runts at 8.696 ns", [""] * len(corners) + ["2.1.1 at 8.696 ns"] * len(corners))

    row("gating hold, allow pin", from_record(lambda record: figure(record["gating"][("allow", "hold")])))
    row("gating hold, enable pin", from_record(lambda record: figure(record["gating"][("enable", "hold")])))
    row("gating setup, allow pin", from_record(lambda record: figure(record["gating"][("allow", "setup")])))
    row("gating setup, enable pin", from_record(lambda record: figure(record["gating"][("enable", "setup")])))

    # release of each clear, in the order of the derivative's record
    keys = []
    for (top, corner), record in records.items():
        if record and top == "3.0":
            keys += [key for key in record["release"] if key not in keys]
    for stop, flop, check in keys:
        row(f"{stop} stop {check}, {flop}", from_record(
            lambda record, key=(stop, flop, check): "{:+.3f} / {:+.3f}".format(*record["release"][key])))

    heading = ["figure (ns)"] + [f"{top} {corner}" for top, corner in columns]
    widths = [max(len(str(line[index])) for line in rows + [heading]) for index in range(len(heading))]
    print("Stop latch window of release 3.0 beside 2.1.1, static and simulated")
    print()
    for name, value in arguments.note:
        print(f"{name}: {value}")
    print()
    for line in [heading] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    print()
    print("Releases give the margin without and with the clock uncertainty.")
    for (top, corner), values in sorted(steady.items()):
        if values:
            print(f"steady l2_clk phases, {top} {corner}: high {values[0]:.3f} ns, low {values[2]:.3f} ns")
    if arguments.verdict and os.path.isfile(arguments.verdict):
        print()
        print(open(arguments.verdict).read().rstrip())


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("judge")
    command.add_argument("--checked", required=True)
    command.add_argument("--label", required=True)
    command.add_argument("--name", required=True)
    command.add_argument("--root", required=True)
    command.add_argument("--database", required=True)
    command.add_argument("--tolerance", type=float, required=True)
    command.add_argument("--corner", nargs=4, action="append", required=True,
                         metavar=("CORNER", "RECORD", "SPEF", "LIMIT"))
    command.set_defaults(run=judge)

    command = commands.add_parser("summary")
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--record", nargs=3, action="append", default=[], metavar=("TOP", "CORNER", "LOG"))
    command.add_argument("--sweep", nargs=2, action="append", default=[], metavar=("TOP", "FOLDER"))
    command.add_argument("--note", nargs=2, action="append", default=[], metavar=("NAME", "VALUE"))
    command.add_argument("--verdict")
    command.set_defaults(run=summary)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
