#!/usr/bin/env python3
"""Broken copy of the routed netlist for check_release_targets."""

import sys


def hold_cells(source, target):
    head, tail = open(source).read().rsplit("endmodule", 1)
    extra = "".join(f"  HB4xp67_ASAP7_75t_L hold{9000000 + index} (.A(plant), .Y(plant_{index}));\n"
                    for index in range(1501))
    open(target, "w").write(head + extra + "endmodule" + tail)
    print(f"check_release_targets: planted 1501 hold cells in {target}")


if __name__ == "__main__":
    {"hold_cells": hold_cells}[sys.argv[1]](*sys.argv[2:])
