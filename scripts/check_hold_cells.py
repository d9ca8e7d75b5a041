#!/usr/bin/env python3
"""Hold-repair cells in the routed netlist against the release target."""

import collections
import re
import sys

CHECK = "check_hold_cells"
LIMIT = 1500

# Repair names its hold buffers holdN; HB cells serve nothing else here
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\S+)\s*\(")


def verdict(failures):
    for failure in failures:
        print(f"{CHECK}: {failure}")
    print(f"{CHECK}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def main():
    if len(sys.argv) != 2:
        verdict(["usage: check_hold_cells.py NETLIST"])
    try:
        with open(sys.argv[1]) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        verdict([f"cannot read the netlist: {error}"])

    masters = collections.Counter()
    instances = 0
    for line in lines:
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        instances += 1
        master, name = match.groups()
        if re.match(r"\\?hold\d+$", name) or master.startswith("HB"):
            masters[master] += 1
    if instances == 0:
        verdict([f"no cell instances read from {sys.argv[1]}"])

    total = sum(masters.values())
    for master, count in sorted(masters.items()):
        print(f"{CHECK}: {master} {count}")
    print(f"{CHECK}: {total} hold-repair cells of {instances} instances, at most {LIMIT}")
    verdict([f"{total} hold-repair cells, above {LIMIT}"] if total > LIMIT else [])


if __name__ == "__main__":
    main()
