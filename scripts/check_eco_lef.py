#!/usr/bin/env python3
"""The abstract of an ECO's database against the abstract of the release it changes.

The verdict is PASS only when the two files are equal line for line. The
report gives each part on its own: the header (size, class, site), the pins
(names, order, shapes) and the obstructions of each layer (rectangles in
both, only in the release's, only in the ECO's), so that a difference can be
traced to its layer. With --parts the verdict judges only the parts named
(header, pins, closing and layer names), and the report still gives every
part.

Usage: check_eco_lef.py --release RELEASE.lef --eco ECO.lef [--parts header,pins,M7] [--plant BAD.lef]
"""

import argparse
import hashlib
import sys
from pathlib import Path

CHECK = "check_eco_lef"


def fail(message):
    print(f"{CHECK}: FAIL: {message}")
    sys.exit(1)


def parts(path, lines):
    """Header lines, pins as (name, lines) in file order, obstruction
    rectangles by layer, and the closing lines."""
    header, pins, obstructions, tail = [], [], {}, []
    state = "header"
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if state == "header":
            if words[:1] == ["PIN"]:
                state = "pin"
                pins.append((words[1], [line]))
            elif words[:1] == ["OBS"]:
                state = "obs"
            else:
                header.append(line)
        elif state == "pin":
            pins[-1][1].append(line)
            if words[:1] == ["END"] and words[1:2] == [pins[-1][0]]:
                state = "between"
        elif state == "between":
            if words[:1] == ["PIN"]:
                state = "pin"
                pins.append((words[1], [line]))
            elif words[:1] == ["OBS"]:
                state = "obs"
            else:
                fail(f"{path} line {number}: '{line.strip()}' between pins is not read")
        elif state == "obs":
            if words[:1] == ["LAYER"]:
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                if layer is None:
                    fail(f"{path} line {number}: a rectangle before the first layer")
                obstructions[layer].append(" ".join(words))
            elif words == ["END"]:
                state = "tail"
            else:
                fail(f"{path} line {number}: '{line.strip()}' in the obstructions is not read")
        else:
            tail.append(line)
    if state != "tail":
        fail(f"{path} has no complete OBS section")
    if not pins:
        fail(f"{path} has no pins")
    return header, pins, obstructions, tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--parts", help="the parts that the verdict judges, such as header,pins,M1,M7")
    parser.add_argument("--plant", help="write a copy of the ECO's abstract with one obstruction more")
    arguments = parser.parse_args()

    for path in (arguments.release, arguments.eco):
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            fail(f"{path} is missing or empty")
    release = Path(arguments.release).read_text().splitlines()
    eco = Path(arguments.eco).read_text().splitlines()

    if arguments.plant:
        # an M7 rectangle more in the obstructions, as a new M7 wire would draw
        lines = list(eco)
        for index, line in enumerate(lines):
            if line.strip() == "OBS":
                lines[index + 1:index + 1] = ["    LAYER M7 ;", "      RECT 10.000 10.000 12.000 10.072 ;"]
                break
        else:
            fail(f"no OBS section in {arguments.eco}, nothing planted")
        Path(arguments.plant).write_text("\n".join(lines) + "\n")
        print(f"{CHECK}: planted: one M7 obstruction more in {arguments.plant}")
        return

    def digest(lines):
        return hashlib.sha256("\n".join(lines).encode()).hexdigest()[:16]

    print(f"{CHECK}: release abstract {len(release)} lines, sha256 {digest(release)}")
    print(f"{CHECK}: ECO abstract {len(eco)} lines, sha256 {digest(eco)}")
    old = parts(arguments.release, release)
    new = parts(arguments.eco, eco)

    equal = {"header": old[0] == new[0]}
    print(f"{CHECK}: header (size, class, units): {'equal' if equal['header'] else 'differs'}")
    old_pins, new_pins = dict(old[1]), dict(new[1])
    same_names = sorted(old_pins) == sorted(new_pins)
    same_order = [name for name, _ in old[1]] == [name for name, _ in new[1]]
    changed = sorted(name for name in set(old_pins) & set(new_pins) if old_pins[name] != new_pins[name])
    equal["pins"] = old[1] == new[1]
    print(f"{CHECK}: pins: release {len(old_pins)}, ECO {len(new_pins)}, names {'equal' if same_names else 'differ'}, "
          f"order {'equal' if same_order else 'differs'}, {len(changed)} with other shapes or directions"
          + (f": {', '.join(changed[:5])}" if changed else ""))
    for layer in sorted(set(old[2]) | set(new[2])):
        a = old[2].get(layer, [])
        b = new[2].get(layer, [])
        gone = len(set(a) - set(b))
        added = len(set(b) - set(a))
        equal[layer] = a == b
        state = "equal" if a == b else "differs"
        print(f"{CHECK}: obstructions {layer}: release {len(a)}, ECO {len(b)}, {gone} only in the release's, "
              f"{added} only in the ECO's, {state}")
    equal["closing"] = old[3] == new[3]
    print(f"{CHECK}: closing lines: {'equal' if equal['closing'] else 'differ'}")

    if arguments.parts:
        judged = arguments.parts.split(",")
        unknown = [part for part in judged if part not in equal]
        if unknown:
            fail(f"no part {', '.join(unknown)} in either abstract")
        differ = [part for part in judged if not equal[part]]
        if differ:
            print(f"{CHECK}: judged parts that differ: {', '.join(differ)}")
            print(f"{CHECK}: FAIL")
            sys.exit(1)
        print(f"{CHECK}: {', '.join(judged)} equal; the verdict judges these parts alone")
        print(f"{CHECK}: PASS")
        return

    if release != eco:
        shown = 0
        for number, (a, b) in enumerate(zip(release, eco), 1):
            if a != b:
                print(f"{CHECK}: line {number}: release '{a.strip()}', ECO '{b.strip()}'")
                shown += 1
                if shown == 3:
                    break
        print(f"{CHECK}: FAIL")
        sys.exit(1)
    print(f"{CHECK}: the abstracts are equal")
    print(f"{CHECK}: PASS")


if __name__ == "__main__":
    main()
