#!/usr/bin/env python3
"""Checks the hand-off set as a whole: every file matches SHA256SUMS and none is left out of it, and each named file is the one that the flow recorded as an input of the other level."""

import argparse
import hashlib
import os
import sys


def digest(path, kind):
    summer = hashlib.new(kind)
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            summer.update(block)
    return summer.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--agree", action="append", default=[], metavar="FILE=RECORD:INPUT",
                        help="FILE of the set must have the sum that RECORD (an inputs.md5) gives for INPUT")
    arguments = parser.parse_args()
    failed = False

    # sums
    listed = {}
    with open(os.path.join(arguments.handoff, "SHA256SUMS")) as sums:
        for line in sums:
            value, name = line.rstrip("\n").split(maxsplit=1)
            listed[os.path.normpath(name)] = value
    present = set()
    for folder, _, files in os.walk(arguments.handoff):
        for name in files:
            present.add(os.path.normpath(os.path.relpath(os.path.join(folder, name), arguments.handoff)))
    present.discard("SHA256SUMS")
    wrong = sorted(name for name in listed if name in present
                   and digest(os.path.join(arguments.handoff, name), "sha256") != listed[name])
    missing = sorted(set(listed) - present)
    unlisted = sorted(present - set(listed))
    verdict = "FAIL" if wrong or missing or unlisted or not listed else "pass"
    failed = failed or verdict == "FAIL"
    print(f"{verdict} SHA256SUMS: {len(listed)} files, {len(wrong)} changed {' '.join(wrong[:5])}, "
          f"{len(missing)} missing {' '.join(missing[:5])}, {len(unlisted)} unlisted {' '.join(unlisted[:5])}")

    # levels agree
    for entry in arguments.agree:
        name, reference = entry.split("=", 1)
        record, recorded_input = reference.split(":", 1)
        recorded = None
        if not os.path.isfile(record):
            print(f"FAIL {name}: no record {record}")
            failed = True
            continue
        with open(record) as inputs:
            for line in inputs:
                value, path = line.split(maxsplit=1)
                if path.strip() == recorded_input:
                    recorded = value
        path = os.path.join(arguments.handoff, name)
        ours = digest(path, "md5") if os.path.isfile(path) else None
        verdict = "pass" if recorded and recorded == ours else "FAIL"
        failed = failed or verdict == "FAIL"
        print(f"{verdict} {name} is the {recorded_input} that {record} names"
              + ("" if recorded else " (no entry there)") + ("" if ours else " (not in the set)"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
