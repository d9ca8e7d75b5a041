#!/usr/bin/env python3
"""Broken copies of the routed netlist or sign-off's report for check_release_targets."""

import json
import sys


def hold_cells(source, target):
    head, tail = open(source).read().rsplit("endmodule", 1)
    extra = "".join(f"  HB4xp67_ASAP7_75t_L hold{9000000 + index} (.A(plant), .Y(plant_{index}));\n"
                    for index in range(1501))
    open(target, "w").write(head + extra + "endmodule" + tail)
    print(f"check_release_targets: planted 1501 hold cells in {target}")


def power(source, target):
    report = json.load(open(source))
    report["figures"]["power_mw"] += 2.0
    json.dump(report, open(target, "w"))
    print(f"check_release_targets: planted 2 mW more power in {target}")


if __name__ == "__main__":
    {"hold_cells": hold_cells, "power": power}[sys.argv[1]](*sys.argv[2:])
