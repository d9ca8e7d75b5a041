#!/usr/bin/env python3
"""Four-state reset check of the rse RTL in Icarus Verilog."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

CHECK = "check_x_after_reset"
BENCH = "tests/cases/x_after_reset_tb.sv"
CLOCK_GATE = "tests/cases/ICGx1_ASAP7_75t_L.v"

# Icarus warns that an always_comb with a constant part-select is sensitive
# to the whole vector. That only adds events, so it cannot hide an X.
KNOWN_WARNING = re.compile(r"sorry: constant selects in always_\* processes are not fully supported")

# The planted fault: the report output's valid flop loses its reset
BAD_FILE = "rtl/rse_report_fifo.sv"
BAD_LINE = re.compile(r"^\s*rpt_valid_q <= 1'b0;\s*$", re.M)


class CheckError(Exception):
    pass


def run(command, timeout):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{' '.join(command[:2])} ran past {timeout} s")


def bad_copy(root, folder):
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(root, "rtl"), os.path.join(folder, "rtl"))
    path = os.path.join(folder, BAD_FILE)
    with open(path) as handle:
        text = handle.read()
    text, count = BAD_LINE.subn("", text)
    if count != 1:
        raise CheckError(f"the reset of rpt_valid_q is not found once in {BAD_FILE}, so nothing was planted")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"{CHECK}: planted: {BAD_FILE} in {folder} without the reset of rpt_valid_q")
    return folder


def main():
    parser = argparse.ArgumentParser(description="No control output of rse is X after a reset.")
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", default="build/checks/x_after_reset")
    parser.add_argument("--rtl-root", help="folder that holds another copy of rtl/ and tests/, such as a patched one")
    parser.add_argument("--bad-copy", action="store_true",
                        help="run on a copy of the RTL under OUT with one reset removed")
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    try:
        with open(os.path.join(root, "design.json")) as handle:
            design = json.load(handle)
        sources = design["files"]
        includes = design.get("inc") or []
        defines = design.get("defines") or []
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read design.json: {error}")

    source_root = os.path.abspath(args.rtl_root) if args.rtl_root else root
    rtl_root = bad_copy(source_root, os.path.join(out, "bad")) if args.bad_copy else source_root
    models = sorted(glob.glob(os.path.join(rtl_root, "rtl", "models", "*.sv")))
    if not models:
        raise CheckError("no macro model in rtl/models")
    files = [os.path.join(rtl_root, path) for path in sources] + models
    files += [os.path.join(root, CLOCK_GATE), os.path.join(source_root, BENCH)]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")

    # Build
    image = os.path.join(out, "x_after_reset.vvp")
    command = ["iverilog", "-g2012", "-s", "x_after_reset_tb", "-o", image]
    command += [f"-I{os.path.join(rtl_root, path)}" for path in includes]
    command += [f"-D{define}" for define in defines]
    result = run(command + files, 300)
    warnings = [line for line in result.stderr.splitlines() if line.strip()]
    unknown = [line for line in warnings if not KNOWN_WARNING.search(line)]
    if result.returncode != 0 or unknown:
        for line in (unknown or warnings)[:20]:
            print(f"{CHECK}: iverilog: {line}")
        raise CheckError("iverilog did not build the simulation cleanly")
    print(f"{CHECK}: built {len(files)} files with iverilog, {len(warnings)} known sensitivity warnings")

    # Run
    result = run(["vvp", "-n", image], 600)
    with open(os.path.join(out, "x_after_reset.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    verdicts = []
    misses = []
    for line in (result.stdout + result.stderr).splitlines():
        if line.startswith("x_after_reset: "):
            print(f"{CHECK}: {line[len('x_after_reset: '):]}")
        elif line in ("X_AFTER_RESET PASS", "X_AFTER_RESET FAIL"):
            verdicts.append(line.split()[-1])
        elif re.match(r"^\S+:\d+: \$finish called at \d+", line) or not line.strip():
            continue
        else:
            misses.append(f"unexpected simulator output: {line}")
    if result.returncode != 0:
        misses.append(f"vvp exited with {result.returncode}")
    if verdicts != ["PASS"]:
        misses.append("the simulation did not end with its pass line" if not verdicts else
                      "a control output was X after a reset, or the traffic after a reset failed")
    return misses


if __name__ == "__main__":
    try:
        misses = main()
    except CheckError as error:
        print(f"{CHECK}: FAIL: cannot check: {error}")
        sys.exit(1)
    for miss in misses:
        print(f"{CHECK}: FAIL: {miss}")
    if misses:
        print(f"{CHECK}: FAIL")
        sys.exit(1)
    print(f"{CHECK}: PASS")
