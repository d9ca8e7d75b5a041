#!/usr/bin/env python3
"""Frozen table of an ECO's sign-off configuration from the ECO stage's change list.

Usage: eco_frozen_toml.py --changes CHANGES.tsv --start START.odb --out FROZEN.toml [--check]

With --check the table is compared with the committed FROZEN.toml, and the
check fails when the stage added or removed other instances than it lists.
"""

import argparse
import sys
from pathlib import Path

CHECK = "check_eco_frozen"
KEEP = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
REASON = ("ECO 1 adds the imported cones, three registers and the repair cells on changed paths, "
          "and removes the logic that the new cones left without loads; every other cell keeps its place")


def excepted(kind, master):
    """The changes that a kept kind sees: removed and resized cells move out
    of the frozen placement, and a new register joins the clock tree. A new
    combinational or delay cell changes neither; it counts as cells_added,
    and the command fails an exception that matches no change."""
    return kind in ("removed", "resized") or master.startswith(("SDF", "DFF", "ICG", "DHL", "DLL"))


def table(changes, start, source):
    lines = [
        "# Frozen table of ECO 1, written by scripts/eco_frozen_toml.py from the",
        "# change list of the ECO stage (make eco1-frozen writes it again). Each",
        "# excepted instance carries its kind and reason as a comment. Only the",
        "# changes that a kept kind sees are listed: removed or resized cells and",
        "# new registers. New combinational and delay cells are in the list of",
        "# the stage and count as cells_added.",
        "[frozen]",
        f'start = "{start}"',
        "keep = [" + ", ".join(f'"{k}"' for k in KEEP) + "]",
        f'reason = "{REASON}"',
        "except = [",
    ]
    for kind, name, master, reason in changes:
        if not excepted(kind, master):
            continue
        escaped = name.replace("\\", "\\\\").replace('"', '\\"')
        lines.append(f'  "{escaped}",  # {kind} {master}: {reason}')
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()

    path = Path(arguments.changes)
    if not path.is_file() or path.stat().st_size == 0:
        print(f"{CHECK}: FAIL: {path} is missing or empty")
        sys.exit(1)
    changes = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("added", "removed", "resized"):
            print(f"{CHECK}: FAIL: line {number} of {path} is not read: {line}")
            sys.exit(1)
        changes.append(fields)
    text = table(changes, arguments.start, path)
    counts = {}
    for kind, *_ in changes:
        counts[kind] = counts.get(kind, 0) + 1
    summary = ", ".join(f"{counts[k]} {k}" for k in sorted(counts))

    if arguments.check:
        committed = Path(arguments.out)
        if not committed.is_file():
            print(f"{CHECK}: FAIL: {committed} is missing")
            sys.exit(1)
        if committed.read_text() != text:
            old = set(committed.read_text().splitlines())
            new = set(text.splitlines())
            for line in sorted(new - old)[:5]:
                print(f"{CHECK}: not in the committed table: {line}")
            for line in sorted(old - new)[:5]:
                print(f"{CHECK}: only in the committed table: {line}")
            print(f"{CHECK}: FAIL")
            sys.exit(1)
        print(f"{CHECK}: {summary}, as the committed table lists")
        print(f"{CHECK}: PASS")
        return
    Path(arguments.out).write_text(text)
    print(f"{CHECK}: wrote {arguments.out} with {summary}")


if __name__ == "__main__":
    main()
