#!/usr/bin/env python3
"""Drawing commands (ImageMagick MVG) for the wiring of a DEF's nets over a
picture of a window of the die, one colour a layer.

Usage: eco2_picture_marks.py --def ROUTED.def --nets NETS.txt --lef TECH.lef
       --window X0,Y0,X1,Y1 --resolution UM_PER_PIXEL --out MARKS.mvg
"""

import argparse
import importlib.util
import sys
from pathlib import Path

spec = importlib.util.spec_from_file_location("eco_route_def", Path(__file__).with_name("eco_route_def.py"))
route = importlib.util.module_from_spec(spec)
spec.loader.exec_module(route)

COLOURS = {"M1": "#b0b0b0", "M2": "#4080ff", "M3": "#ff4040", "M4": "#40d040",
           "M5": "#ffa020", "M6": "#e040e0", "M7": "#40e0e0"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--window", required=True)
    parser.add_argument("--resolution", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    x0, y0, x1, y1 = (float(v) for v in arguments.window.split(","))
    names = route.read_names(arguments.nets)
    text = Path(arguments.def_file).read_text()
    widths = route.layer_widths(arguments.lef)
    vias = route.lef_vias(arguments.lef)
    lines = []
    found = set()
    for statement in route.split_nets(route.section(text, "NETS").group(2)):
        name = route.net_name(statement)
        if name not in names:
            continue
        found.add(name)
        for layer, a, b, c, d in route.wiring_rects(statement, widths, vias):
            if layer not in COLOURS:
                continue
            left = (a / 1000.0 - x0) / arguments.resolution
            right = (c / 1000.0 - x0) / arguments.resolution
            top = (y1 - d / 1000.0) / arguments.resolution
            bottom = (y1 - b / 1000.0) / arguments.resolution
            lines.append(f"fill '{COLOURS[layer]}' stroke black stroke-width 1 rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")
    if found != names:
        print(f"eco2 picture: nets not in {arguments.def_file}: {sorted(names - found)}")
        sys.exit(1)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"eco2 picture: {len(lines)} shapes of {len(found)} nets")


if __name__ == "__main__":
    main()
