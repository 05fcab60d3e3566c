#!/usr/bin/env python3
"""Lists the nets whose connections or wires differ between two DEFs of one design, and fails if
any clock net (USE CLOCK) is among them. The routing of each net is compared as its text, with
segments in any order."""
import sys


def nets(path):
    """Net name -> (use, connections, sorted route segments), from the NETS section."""
    found = {}
    with open(path) as source:
        lines = iter(source)
        for line in lines:
            if line.startswith("NETS "):
                break
        else:
            sys.exit(f"def_wire_changes: no NETS section in {path}")
        entry = []
        for line in lines:
            if line.startswith("END NETS"):
                break
            entry.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = []
                if not text.startswith("- "):
                    sys.exit(f"def_wire_changes: cannot read a net of {path}: {text[:80]}")
                name = text.split()[1]
                head, _, route = text.partition("+ ROUTED")
                use = "CLOCK" if "+ USE CLOCK" in text else "SIGNAL"
                connections = " ".join(sorted(head.replace("+ USE CLOCK", "").split(" ( ")[1:]))
                segments = tuple(sorted(part.strip() for part in route.rstrip(" ;").split(" NEW ")))
                found[name] = (use, connections, segments)
        else:
            sys.exit(f"def_wire_changes: no END NETS in {path}")
    if not found:
        sys.exit(f"def_wire_changes: no nets read from {path}")
    return found


before, after = nets(sys.argv[1]), nets(sys.argv[2])
added = sorted(set(after) - set(before))
removed = sorted(set(before) - set(after))
changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
clock = [name for name in changed + removed if before[name][0] == "CLOCK"]
clock += [name for name in added if after[name][0] == "CLOCK"]
print(f"nets: {len(before)} before, {len(after)} after; {len(added)} added, {len(removed)} removed, "
      f"{len(changed)} with other connections or wires")
for label, names in (("added", added), ("removed", removed), ("changed", changed)):
    for name in names:
        print(f"{label} {name}")
if clock:
    print(f"FAIL  {len(clock)} clock nets changed: {' '.join(clock)}")
    sys.exit(1)
print(f"pass  no clock net changed, of {sum(1 for net in after.values() if net[0] == 'CLOCK')}")
