#!/usr/bin/env python3
"""Failing endpoints of timing reports by class, mode and corner.

endpoint_classes.py FOLDER reads FOLDER/LEVEL/MODE_CORNER/{setup,hold}.rpt and counts.txt, as
written by scripts/failing_endpoints.tcl, and prints a table by class. It exits 1 on a report
line it cannot read, a count that disagrees with the report, or an endpoint of no class.
endpoint_classes.py --sram REPORT prints the SRAM read path of a report with the clock network
expanded, with its slack as if both clock pins arrived together.
"""

import argparse
import re
import sys
from pathlib import Path

LEVELS = ("l2_bank", "l2_data_tile", "flat")
CLASSES = ("sram_read", "compare_misr", "ecc", "bank_port_in", "bank_port_out", "service",
           "top_logic", "rate_mux", "clock_control", "crossing", "other")

POINT = re.compile(r"^\s*(?:\d+\s+)?(?:-?\d+\.\d+\s+){1,4}[v^] (\S+) \(([^)]+)\)$")
DESCRIPTION = re.compile(
    r"^\s*(?:-?\d+\.\d+\s+){1,2}("
    r"clock \S+ \((rise|fall) edge\)|clock network delay \((propagated|ideal)\)|clock source latency"
    r"|clock uncertainty|clock reconvergence pessimism|input external delay|output external delay"
    r"|library (setup|hold|recovery|removal) time|clock gating (setup|hold) time|data (arrival|required) time"
    r"|max_delay|min_delay|slack \((MET|VIOLATED)\)|time borrowed from endpoint|time given to startpoint"
    r")$")
HEADER = re.compile(r"^\s*(Fanout\s+)?(Cap\s+)?(Slew\s+)?Delay\s+Time\s+Description$")


class ReportError(Exception):
    pass


def read_paths(path):
    """Path blocks of one report, each a dict; raises ReportError on any line not understood."""
    paths = []
    current = None
    expect = None
    text = path.read_text().splitlines()
    if not text:
        raise ReportError(f"{path}: empty report")
    if [line for line in text if line.strip() and not line.startswith("[INFO ")] == ["No paths found."]:
        return paths
    for number, line in enumerate(text, 1):
        where = f"{path}:{number}"
        stripped = line.strip()
        if stripped == "" or set(stripped) == {"-"}:
            continue
        # the timer's notes land in the report it writes
        if stripped.startswith("[INFO "):
            continue
        if line.startswith("Startpoint: "):
            if current is not None and "slack" not in current:
                raise ReportError(f"{where}: path without slack before this one")
            current = {"points": [], "file": str(path)}
            paths.append(current)
            words = line[len("Startpoint: "):].split(" ", 1)
            current["start"] = words[0]
            current["start_text"] = words[1] if len(words) > 1 else ""
            expect = None if current["start_text"] else "start_text"
            continue
        if current is None:
            raise ReportError(f"{where}: text before the first path: {stripped}")
        if line.startswith("Endpoint: "):
            words = line[len("Endpoint: "):].split(" ", 1)
            current["end"] = words[0]
            current["end_text"] = words[1] if len(words) > 1 else ""
            expect = None if current["end_text"] else "end_text"
            continue
        if expect and stripped.startswith("(") and stripped.endswith(")"):
            current[expect] = stripped
            expect = None
            continue
        match = re.match(r"^(Path Group|Path Type|Corner): (\S.*)$", line)
        if match:
            current[match.group(1).lower().replace(" ", "_")] = match.group(2)
            continue
        if HEADER.match(line):
            continue
        match = POINT.match(line)
        if match:
            current["points"].append((match.group(1), match.group(2)))
            continue
        match = DESCRIPTION.match(line)
        if match:
            if match.group(1).startswith("slack"):
                current["slack"] = float(stripped.split()[0])
            continue
        raise ReportError(f"{where}: line not understood: {stripped}")
    for block in paths:
        for key in ("start", "end", "path_type", "slack"):
            if key not in block:
                raise ReportError(f"{block['file']}: path to {block.get('end', '?')} has no {key}")
    return paths


def clock_of(text):
    match = re.search(r"(?:clocked by|clock) ([A-Za-z_][\w]*)\)", text)
    return match.group(1) if match else ""


def base_clock(name):
    return re.sub(r"_(core|l2)$", "", name)


def check_of(path):
    text = path["end_text"]
    if "recovery" in text:
        return "recovery"
    if "removal" in text:
        return "removal"
    if "gating" in text:
        return "gating setup" if path["path_type"] == "max" else "gating hold"
    return "setup" if path["path_type"] == "max" else "hold"


BANK_INPUTS = re.compile(r"^(req_valid|req_row|req_write|req_data)")
BANK_OUTPUTS = re.compile(r"^(req_ready|rsp_valid|rsp_data|rsp_corrected|rsp_uncorrectable)")
SERVICE_PORTS = re.compile(r"^(rst_n|test_mode|bist_|inject_|cfg_|chain_)")
TILE_BANK_INPUTS = re.compile(r"^bank\d_req_")
TILE_BANK_OUTPUTS = re.compile(r"^bank\d_(req_ready|rsp_)")
SRAM = re.compile(r"(g_data_sram\[\d\]\.u_sram|u_check_sram)\.u_macro")
ECC_REGISTERS = re.compile(r"^(stage_d_data|d_corrected|d_uncorrectable|error_row|error_corrected|error_uncorrectable"
                           r"|u_corrected_counter|u_uncorrectable_counter|rsp_corrected|rsp_uncorrectable)")
COMPARE_REGISTERS = re.compile(r"^(u_misr|d_fail|fail_flag|u_fail_log)")
SERVICE_REGISTERS = re.compile(r"^(u_readout|u_generator|inject_|bist_|reset_history|drain_reset)")
CROSSING_REGISTERS = re.compile(r"(_sync\b|_sync\.|sync\$|\.first|pointer_sync)")


def inner(name):
    """Name inside a partition and the partition, or the name and None in the top."""
    match = re.match(r"^(u_bank\d)/(.*)$", name)
    return (match.group(2), match.group(1)) if match else (name, None)


def bank_pin(path):
    """Partition pin that a top-level path passes, if any, as (pin, is_first_point)."""
    for index, (pin, cell) in enumerate(path["points"]):
        if cell == "l2_bank":
            return pin.split("/", 1)[1], index == 0
    return None, None


def classify(level, path):
    start, start_bank = inner(path["start"])
    end, end_bank = inner(path["end"])
    start_text, end_text = path["start_text"], path["end_text"]
    start_port = "input port" in start_text
    end_port = "output port" in end_text
    start_clock, end_clock = clock_of(start_text), clock_of(end_text)

    if SRAM.search(start) and end.startswith("stage_c_"):
        return "sram_read"
    if (start_clock and end_clock and base_clock(start_clock) != base_clock(end_clock)) \
            or CROSSING_REGISTERS.search(end):
        return "crossing"
    if "u_rate_mux" in start or "u_rate_mux" in end:
        return "rate_mux"
    if re.match(r"^u_clock_(control|registers)", start) or re.match(r"^u_clock_(control|registers)", end):
        return "clock_control"

    if level == "l2_bank":
        if start_port and BANK_INPUTS.match(start):
            return "bank_port_in"
        if end_port and BANK_OUTPUTS.match(end):
            return "bank_port_out"
        if (start_port and SERVICE_PORTS.match(start)) or (end_port and SERVICE_PORTS.match(end)):
            return "service"
    else:
        if start_port and TILE_BANK_INPUTS.match(start):
            return "bank_port_in"
        if end_port and TILE_BANK_OUTPUTS.match(end):
            return "bank_port_out"
        if level == "l2_data_tile":
            pin, _ = bank_pin(path)
            if pin is not None or path["end"].startswith("u_bank") or path["start"].startswith("u_bank"):
                return "service"
            return "top_logic"
        if start_bank is None and end_bank is None:
            return "top_logic"
        if start_bank is None or end_bank is None:
            return "service"

    # inside a partition
    if ECC_REGISTERS.match(end):
        return "ecc"
    if COMPARE_REGISTERS.match(end):
        return "compare_misr"
    if SERVICE_REGISTERS.match(end) or SERVICE_REGISTERS.match(start):
        return "service"
    return "other"


def stages(path):
    """Cells of the path in order, a run of one cell written once with its count."""
    cells = []
    previous = None
    for pin, cell in path["points"]:
        instance = pin.rsplit("/", 1)[0]
        if cell in ("in", "out") or instance == previous:
            continue
        previous = instance
        cells.append(cell.replace("sg13g2_", ""))
    runs = []
    for cell in cells:
        if runs and runs[-1][0] == cell:
            runs[-1][1] += 1
        else:
            runs.append([cell, 1])
    return " > ".join(cell if count == 1 else f"{cell} x{count}" for cell, count in runs)


def read_counts(path):
    counts = {}
    if not path.is_file():
        raise ReportError(f"{path}: no counts")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.match(r"^(setup|hold) (slow|fast) (\d+) worst (-?\d+\.\d+)$", line)
        if not match:
            raise ReportError(f"{path}:{number}: line not understood: {line}")
        counts[match.group(1)] = int(match.group(3))
    if set(counts) != {"setup", "hold"}:
        raise ReportError(f"{path}: setup or hold count missing")
    return counts


def table(folder):
    rows = []
    others = []
    sessions = 0
    for level in LEVELS:
        for session in sorted((folder / level).glob("*_*")):
            mode, corner = session.name.split("_", 1)
            counts = read_counts(session / "counts.txt")
            sessions += 1
            for report, side in (("setup.rpt", "setup"), ("hold.rpt", "hold")):
                paths = read_paths(session / report)
                if len(paths) != counts[side]:
                    raise ReportError(f"{session / report}: {len(paths)} paths, but the session found {counts[side]}")
                for path in paths:
                    if path["slack"] >= 0.0:
                        continue
                    name = classify(level, path)
                    rows.append((level, mode, corner, check_of(path), name, path))
                    if name == "other":
                        others.append(path)
    if sessions == 0:
        raise ReportError(f"{folder}: no sessions found")

    groups = {}
    for level, mode, corner, check, name, path in rows:
        key = (level, mode, corner, check, name)
        groups.setdefault(key, []).append(path)
    print(f"{'level':13} {'mode':5} {'corner':6} {'check':9} {'class':14} {'count':>5} {'worst':>7}  worst path")
    for key in sorted(groups, key=lambda k: (LEVELS.index(k[0]), k[1], k[2], k[3], CLASSES.index(k[4]))):
        paths = sorted(groups[key], key=lambda p: p["slack"])
        worst = paths[0]
        level, mode, corner, check, name = key
        print(f"{level:13} {mode:5} {corner:6} {check:9} {name:14} {len(paths):5d} {worst['slack']:7.3f}  "
              f"{worst['start']} -> {worst['end']}: {stages(worst)}")
    print(f"{sessions} sessions, {len(rows)} failing endpoints")
    if others:
        print(f"FAIL  {len(others)} failing endpoints of no class:")
        for path in others:
            print(f"    {path['file']}: {path['start']} -> {path['end']} ({path['slack']:.3f} ns)")
        return 1
    return 0


def sram_path(report):
    """First path of a report with the clock network expanded, split at its clock pins."""
    lines = report.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint: ")]
    if not starts:
        raise ReportError(f"{report}: no path")
    block = lines[starts[0]:starts[1] if len(starts) > 1 else len(lines)]
    times = []
    for line in block:
        match = re.match(r"^\s*(-?\d+\.\d+\s+)?(-?\d+\.\d+)\s+([v^] )?(.*)$", line)
        if match:
            delay = float(match.group(1)) if match.group(1) else None
            times.append((delay, float(match.group(2)), match.group(4).strip()))
    launch = next((t for t in times if re.search(r"/A_CLK \(RM_", t[2])), None)
    output = next((t for t in times if re.search(r"/A_DOUT\[\d+\] \(RM_", t[2])), None)
    arrival = next((t for t in times if t[2] == "data arrival time"), None)
    slack = next((t for t in times if t[2].startswith("slack")), None)
    edge = [t for t in times if re.match(r"clock \S+ \(rise edge\)", t[2])]
    capture_pins = [t for t in times if re.search(r"^stage_c_\S+/CLK \(", t[2])]
    uncertainty = next((t for t in times if t[2] == "clock uncertainty"), None)
    pessimism = next((t for t in times if t[2] == "clock reconvergence pessimism"), None)
    setup = next((t for t in times if t[2] == "library setup time"), None)
    missing = [name for name, value in (("SRAM clock pin", launch), ("SRAM output", output),
               ("data arrival", arrival), ("slack", slack), ("capture edge", edge[1:] or None),
               ("stage-C clock pin", capture_pins or None), ("uncertainty", uncertainty),
               ("library setup", setup), ("pessimism", pessimism)) if value is None]
    if missing:
        raise ReportError(f"{report}: no {', '.join(missing)} in its first path")
    period = edge[1][1]
    launch_clock = launch[1]
    capture_clock = capture_pins[-1][1] - period
    clock_to_output = output[1] - launch[1]
    rest = arrival[1] - output[1]
    level_slack = slack[1] + launch_clock - capture_clock
    print(f"report {report}")
    print(f"path {block[0].split(': ', 1)[1].split()[0]} -> {block[2].split(': ', 1)[1].split()[0] if block[2].startswith('Endpoint') else '?'}")
    print(f"SRAM clock pin arrival {launch_clock:.3f} ns, stage-C clock pin arrival {capture_clock:.3f} ns, offset {capture_clock - launch_clock:.3f} ns")
    print(f"SRAM clock to output {clock_to_output:.3f} ns, rest of the path {rest:.3f} ns")
    print(f"uncertainty {uncertainty[0]:.3f} ns, pessimism {pessimism[0]:.3f} ns, setup {setup[0]:.3f} ns")
    print(f"slack as reported {slack[1]:.3f} ns, with both clock pins together {level_slack:.3f} ns")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--sram", action="store_true", help="FOLDER is an SRAM read report")
    arguments = parser.parse_args()
    try:
        if arguments.sram:
            return sram_path(arguments.folder)
        return table(arguments.folder)
    except (ReportError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
