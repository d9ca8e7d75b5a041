#!/usr/bin/env python3
"""Release target that the sign-off command has no figure for: the hold-repair cells."""

import collections
import re
import sys

CHECK = "check_release_targets"
HOLD_CELL_LIMIT = 1500

# Repair names its hold buffers holdN, and HB cells serve nothing else here
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\S+)\s*\(")


def verdict(failures):
    for failure in failures:
        print(f"{CHECK}: {failure}")
    print(f"{CHECK}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def hold_cells(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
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
        raise ValueError(f"no cell instances read from {path}")
    for master, count in sorted(masters.items()):
        print(f"{CHECK}: {master} {count}")
    total = sum(masters.values())
    print(f"{CHECK}: {total} hold-repair cells of {instances} instances, at most {HOLD_CELL_LIMIT}")
    return [f"{total} hold-repair cells, above {HOLD_CELL_LIMIT}"] if total > HOLD_CELL_LIMIT else []


def main():
    if len(sys.argv) != 2:
        verdict(["usage: check_release_targets.py NETLIST"])
    try:
        failures = hold_cells(sys.argv[1])
    except (OSError, ValueError) as error:
        verdict([f"cannot check: {error!r}"])
    verdict(failures)


if __name__ == "__main__":
    main()
