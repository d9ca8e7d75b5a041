#!/usr/bin/env python3
"""No shape above M7 in the routed rse GDS."""

import argparse
import os
import re
import sys

CHECK = "check_gds_layers"


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# KLayout technology map: 'NAME : layer/datatype' pairs
def lyt_map(path):
    text = read_text(path)
    pairs = re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not pairs:
        raise CheckError(f"{path} has no layer map")
    return [(name, int(layer), int(datatype)) for name, layer, datatype in pairs]


# Virtuoso layer map of the PDK: name purpose layer datatype
def pdk_map(path):
    entries = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "NAME" and len(words) >= 4:
            name = words[1].split("/")[0]
            layer, datatype = words[2], words[3]
        elif len(words) >= 4:
            name, layer, datatype = words[0], words[2], words[3]
        else:
            raise CheckError(f"{path} line {number} is not a layer entry: {line}")
        if not (layer.isdigit() and datatype.isdigit()):
            raise CheckError(f"{path} line {number} is not a layer entry: {line}")
        entries.append((name, int(layer), int(datatype)))
    if not entries:
        raise CheckError(f"{path} has no layer entries")
    return entries


def above_m7(name):
    base = name.split(".")[0]
    match = re.fullmatch(r"([MV])(\d+)", base)
    if match:
        level = int(match.group(2))
        return level > 7 if match.group(1) == "M" else level >= 7
    return base == "Pad"


def plant(gds, path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    layer = layout.layer(80, 0)
    box = top.bbox()
    centre = box.center()
    top.shapes(layer).insert(db.Box(centre.x, centre.y, centre.x + 1000, centre.y + 1000))
    layout.write(path)
    print(f"{CHECK}: planted one M8 (80/0) box at the centre of {top.name} in {path}")


def main():
    parser = argparse.ArgumentParser(description="No shape above M7 in the routed GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--kit", required=True, help="the reduced platform, build/kit/asap7")
    parser.add_argument("--stock-lyt", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--pdk-map", default=os.path.expandvars(
        "$PDK_ROOT/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap"))
    parser.add_argument("--apr-map", default=os.path.expandvars(
        "$PDK_ROOT/asap7/cdslib/asap7_TechLib_10/asap7_fromAPR.layermap"))
    parser.add_argument("--top", default="rse")
    parser.add_argument("--plant", metavar="COPY", help="only write a copy of the GDS with one M8 box")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        raise CheckError("the klayout Python module is missing")

    if args.plant:
        if not os.path.isfile(args.gds):
            raise CheckError(f"no GDS at {args.gds}")
        plant(args.gds, args.plant)
        return None

    # Layer numbers above M7, by name in the ASAP7 maps, and every number
    # that the reduced kit's map dropped from the installed one
    kit = lyt_map(os.path.join(args.kit, "KLayout", "asap7.lyt"))
    stock = lyt_map(args.stock_lyt)
    asap7 = pdk_map(args.pdk_map) + pdk_map(args.apr_map)
    kit_names = {name for name, _, _ in kit}
    forbidden = {}
    for name, layer, _ in asap7 + stock:
        if above_m7(name):
            forbidden.setdefault(layer, set()).add(name.split(".")[0])
    for name, layer, _ in stock:
        if name not in kit_names:
            forbidden.setdefault(layer, set()).add(name.split(".")[0])
    known = {layer for _, layer, _ in kit + stock + asap7}
    misses = []
    for name, layer, datatype in kit:
        if layer in forbidden:
            misses.append(f"the reduced kit still maps {name} to {layer}/{datatype}")

    if not os.path.isfile(args.gds):
        raise CheckError(f"no GDS at {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise CheckError(f"cannot read {args.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if args.top not in tops:
        raise CheckError(f"{args.gds} has no top cell {args.top} (top cells: {', '.join(tops)})")

    # Shapes drawn in every cell, placed or not
    present = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if count:
            present[(info.layer, info.datatype)] = count
    print(f"{CHECK}: {args.gds}: {layout.cells()} cells, {len(present)} layers with shapes")
    print(f"{CHECK}: layer numbers above M7: "
          + ", ".join(f"{layer} ({'/'.join(sorted(names))})" for layer, names in sorted(forbidden.items())))

    above = 0
    for (layer, datatype), count in sorted(present.items()):
        if layer in forbidden:
            above += count
            names = "/".join(sorted(forbidden[layer]))
            misses.append(f"{count} shapes on {layer}/{datatype} ({names})")
        elif layer not in known:
            misses.append(f"{count} shapes on {layer}/{datatype}, a layer in no ASAP7 map")
    print(f"{CHECK}: shapes above M7 {above}")
    return misses


if __name__ == "__main__":
    try:
        misses = main()
    except CheckError as error:
        print(f"{CHECK}: FAIL: cannot check: {error}")
        sys.exit(1)
    if misses is None:
        sys.exit(0)
    for miss in misses:
        print(f"{CHECK}: FAIL: {miss}")
    if misses:
        print(f"{CHECK}: FAIL")
        sys.exit(1)
    print(f"{CHECK}: PASS")
