#!/usr/bin/env python3
"""Cross-derated phases of the core clock at the l2_clk pin, and the input duty they need, from the
rise and fall arrivals in rate mux legs logs."""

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
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    found = {}
    for path in arguments.logs:
        with open(path) as handle:
            for line in handle:
                match = LINE.match(line.strip())
                if match:
                    found[match.group(1)] = (match.group(2), [float(value) for value in match.group(3, 4, 5, 6)])

    # The high phase is shortest with the rise late and the fall early, the low phase with the
    # fall late and the rise early. No common path pessimism is removed.
    failed = False
    half = arguments.period / 2
    low_duty, high_duty = 0.0, 1.0
    for corner in arguments.corners.split():
        if corner not in found:
            print(f"FAIL  no phase line at {corner} in {' '.join(arguments.logs)}")
            failed = True
            continue
        master, (rise_early, rise_late, fall_early, fall_late) = found[corner]
        high = half + fall_early - rise_late
        low = half - (fall_late - rise_early)
        verdict = "pass" if min(high, low) >= arguments.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  {corner} cross-derated: {master} {arguments.period:.3f} ns, high {high:.3f} ns, "
              f"low {low:.3f} ns, limit {arguments.limit:.3f} ns")
        low_duty = max(low_duty, (arguments.limit - (fall_early - rise_late)) / arguments.period)
        high_duty = min(high_duty, (arguments.period - arguments.limit - (fall_late - rise_early)) / arguments.period)
    if not failed:
        print(f"duty of {master} for cross-derated phases of {arguments.limit:.3f} ns or more at every corner: "
              f"{100 * low_duty:.2f} to {100 * high_duty:.2f} %")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
