#!/usr/bin/env python3
"""High and low phases of the core clock at the l2_clk pin, from the rise and fall arrivals in a rate mux legs log."""

import argparse
import re
import sys

LINE = re.compile(r"^phase (\w+) (\w+) to l2_clk \(clock \S+\): rise early (\S+) late (\S+) ns, "
                  r"fall early (\S+) late (\S+) ns$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=float, required=True, help="master clock period, ns")
    parser.add_argument("--limit", type=float, default=3.9, help="shortest phase allowed, ns")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("log")
    arguments = parser.parse_args()

    found = {}
    with open(arguments.log) as handle:
        for line in handle:
            match = LINE.match(line.strip())
            if match:
                corner, master = match.group(1), match.group(2)
                found[corner] = (master, [float(value) for value in match.group(3, 4, 5, 6)])

    failed = 0
    half = arguments.period / 2
    low_duty, high_duty = 0.0, 1.0
    for corner in arguments.corners.split():
        if corner not in found:
            print(f"FAIL  no phase line at {corner} in {arguments.log}")
            failed = 1
            continue
        master, (rise_early, rise_late, fall_early, fall_late) = found[corner]
        # Both edges travel the same cells, so each derate is applied to both of them. The
        # cross-derated bound is printed for the record only.
        for derate, rise, fall in (("late", rise_late, fall_late), ("early", rise_early, fall_early)):
            distortion = fall - rise
            high = half + distortion
            low = half - distortion
            verdict = "pass" if min(high, low) >= arguments.limit else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict}  {corner} {derate}: {master} {arguments.period:.3f} ns, fall - rise {distortion:+.3f} ns, "
                  f"high {high:.3f} ns, low {low:.3f} ns, limit {arguments.limit:.3f} ns")
            low_duty = max(low_duty, (arguments.limit - distortion) / arguments.period)
            high_duty = min(high_duty, (arguments.period - arguments.limit - distortion) / arguments.period)
        print(f"ocv bound {corner}: high {half + fall_early - rise_late:.3f} ns, low {half - (fall_late - rise_early):.3f} ns "
              f"(early against late edge, no pessimism removed)")
    if not failed:
        print(f"duty of {found[arguments.corners.split()[0]][0]} for phases of {arguments.limit:.3f} ns or more at every corner: "
              f"{100 * low_duty:.2f} to {100 * high_duty:.2f} %")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
