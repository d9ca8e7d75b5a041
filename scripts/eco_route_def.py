#!/usr/bin/env python3
"""DEF steps of an ECO's incremental routing.

hold:    every routed net that the ECO left alone leaves the design, and its
         wiring stays as layer blockages, so that a router session from this
         DEF routes only the changed nets, around that wiring.
splice:  the changed nets' wiring from that session goes into the placed DEF,
         whose other nets keep their own wiring.
release: the routed nets whose wiring lies next to a violation that the
         router could not clear are routed again in the next round; every
         other net, the ECO's own nets included, keeps its wiring. Frozen
         clock nets always stay held, and nets of a --keep list unless the
         ECO routed them (--ours) or --release-kept is given; next to a
         violation that such a held net touches, the other nets are
         released in a wider margin. Held nets with M7 wiring stay held
         too: the abstract draws M7 as real shapes, and a net routed
         again comes out below M7.

covered: held nets whose M1 or M2 wiring touches a shape of a new cell
         (its pins and obstructions from the cell LEF) join the changed
         nets, since the legalizer places new cells on sites that held
         wiring may cross.
shorts:  shapes of a round's nets that touch held wiring of another net, as
         violations in the router's report format. The router passed a via
         whose pad lay on a held wire without reporting it.
pins:    the PINS statements of a DEF in the order of a list of port names.
         The database read from a DEF creates its ports in that order, and
         the abstract lists its pins in the database's order, so the ECO's
         database keeps the order of the database it started from.

Held nets are not kept as special or fixed nets: the router stopped on the
first (signal 11 in its net import) and asked for access points on the pins
of the second (DRT-1231).

Usage:
  eco_route_def.py covered --def PLACED.def --nets CHANGED.txt --lef TECH.lef --cells CHANGES.tsv --cell-lef CELLS.lef... --out NETS.txt
  eco_route_def.py shorts --def ROUTED.def --nets ROUND.txt --lef TECH.lef --out SHORTS.rpt
  eco_route_def.py hold --def PLACED.def --nets CHANGED.txt --lef TECH.lef --out HELD.def
  eco_route_def.py splice --def PLACED.def --routed ROUTED.def --nets CHANGED.txt --out FINAL.def
  eco_route_def.py release --def ROUTED.def --nets OURS.txt --lef TECH.lef --drc ROUTE.rpt [--keep NETS.txt [--release-kept]] --out NEXT.txt
  eco_route_def.py pins --def ROUTED.def --nets PORTS.txt --out ORDERED.def
"""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"eco_route_def: FAIL: {message}")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match


def split_nets(body):
    """Net statements of a NETS or SPECIALNETS body, each from '- ' to ';'."""
    nets = []
    current = []
    for line in body.splitlines(keepends=True):
        if not current and not line.lstrip().startswith("- "):
            if line.strip():
                fail(f"unexpected line between nets: {line.strip()}")
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            nets.append("".join(current))
            current = []
    if current:
        fail("a net statement does not end")
    return nets


def net_name(statement):
    return statement.split(None, 2)[1]


def layer_widths(lef):
    widths = {}
    units = 1000
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", Path(lef).read_text(), re.S | re.M):
        body = match.group(2)
        if re.search(r"TYPE ROUTING", body):
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
            if width:
                widths[match.group(1)] = round(float(width.group(1)) * units)
    if not widths:
        fail(f"no routing layer widths in {lef}")
    return widths


def lef_vias(lef):
    vias = {}
    for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", Path(lef).read_text(), re.S | re.M):
        rects = []
        layer = None
        for line in match.group(2).splitlines():
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                rects.append((layer, *[round(float(v) * 1000) for v in fields[1:5]]))
        vias[match.group(1)] = rects
    return vias


def wiring_rects(statement, widths, vias):
    """Rectangles (layer, x0, y0, x1, y1) of a routed regular net's wiring.

    A path starts on its layer and moves to the via's other metal layer at
    each via in it ('M1 ( x y ) VIA12 ( x2 * ) VIA23 ( * y3 )'), as write_def
    gives wiring that it read from another DEF."""
    _, _, wiring = statement.partition("+ ROUTED")
    tokens = re.findall(r"\(|\)|[^\s()]+", wiring.rstrip().rstrip(";"))
    segments = [[]]
    for token in tokens:
        if token == "NEW":
            segments.append([])
        else:
            segments[-1].append(token)
    rects = []
    for segment in segments:
        layer = segment[0]
        if layer not in widths:
            fail(f"{net_name(statement)}: a path starts on {layer}, which is no routing layer")
        last = None
        index = 1
        while index < len(segment):
            token = segment[index]
            if token in ("TAPER", "VIRTUAL"):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(":
                end = segment.index(")", index)
                values = segment[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point = (x, y, int(values[2]) if len(values) > 2 else widths[layer] // 2)
                if last is not None and (x, y) != last[:2]:
                    rects.append(wire_rect(statement, layer, widths[layer], last, point))
                last = point
                index = end + 1
            elif token == "RECT":
                dx0, dy0, dx1, dy1 = (int(v) for v in segment[index + 2:index + 6])
                x, y, _ = last
                rects.append((layer, x + dx0, y + dy0, x + dx1, y + dy1))
                index += 7
            else:
                if token not in vias:
                    fail(f"{net_name(statement)}: via {token} is not in the technology LEF")
                x, y, _ = last
                metals = []
                for via_layer, x0, y0, x1, y1 in vias[token]:
                    rects.append((via_layer, x + x0, y + y0, x + x1, y + y1))
                    if via_layer in widths and via_layer not in metals:
                        metals.append(via_layer)
                if layer not in metals or len(metals) != 2:
                    fail(f"{net_name(statement)}: via {token} on {layer} does not join it to one other layer")
                layer = metals[1] if metals[0] == layer else metals[0]
                # a wire after the via starts at its centre, with the new layer's extension
                last = (x, y, widths[layer] // 2)
                index += 1
    return [r for r in rects if r[3] > r[1] and r[4] > r[2]]


def wire_rect(statement, layer, width, start, end):
    (x0, y0, e0), (x1, y1, e1) = start, end
    half = width // 2
    if y0 == y1:
        left, right = (x0 - e0, x1 + e1) if x0 <= x1 else (x1 - e1, x0 + e0)
        return (layer, left, y0 - half, right, y0 + half)
    if x0 == x1:
        low, high = (y0 - e0, y1 + e1) if y0 <= y1 else (y1 - e1, y0 + e0)
        return (layer, x0 - half, low, x0 + half, high)
    fail(f"{net_name(statement)}: a diagonal segment on {layer}")


def read_names(path):
    names = {line.strip() for line in Path(path).read_text().splitlines() if line.strip()}
    if not names:
        fail(f"{path} names no net")
    return names


def hold(arguments):
    text = Path(arguments.def_file).read_text()
    changed = read_names(arguments.nets)
    widths = layer_widths(arguments.lef)
    vias = lef_vias(arguments.lef)
    nets_match = section(text, "NETS")
    regular = []
    blockages = []
    held = 0
    for statement in split_nets(nets_match.group(2)):
        name = net_name(statement)
        if name in changed:
            # a net released by an earlier round is routed again from scratch
            head = statement.partition("+ ROUTED")[0].rstrip()
            regular.append(head + " ;\n" if "+ ROUTED" in statement else statement)
        elif "+ ROUTED" not in statement:
            regular.append(statement)
        else:
            blockages.extend(wiring_rects(statement, widths, vias))
            held += 1
    start, end = nets_match.span()
    text = text[:start] + f"NETS {len(regular)} ;\n{''.join(regular)}END NETS\n" + text[end:]

    merged = merge_rects(blockages)
    lines = [f"    - LAYER {layer} RECT ( {x0} {y0} ) ( {x1} {y1} ) ;" for layer, x0, y0, x1, y1 in merged]
    existing = re.search(r"^BLOCKAGES (\d+) ;\n(.*?)^END BLOCKAGES\n", text, re.S | re.M)
    if existing:
        count = int(existing.group(1)) + len(lines)
        block = f"BLOCKAGES {count} ;\n{existing.group(2)}" + "\n".join(lines) + "\nEND BLOCKAGES\n"
        text = text[:existing.start()] + block + text[existing.end():]
    else:
        block = f"BLOCKAGES {len(lines)} ;\n" + "\n".join(lines) + "\nEND BLOCKAGES\n"
        special_match = section(text, "SPECIALNETS")
        text = text[:special_match.start()] + block + text[special_match.start():]
    Path(arguments.out).write_text(text)
    print(f"eco_route_def: {held} routed nets held as {len(lines)} blockages ({len(blockages)} shapes), "
          f"{len(changed)} changed nets to route")


def merge_intervals(rects, axis):
    """Rectangles that share their extent across the axis and overlap or
    abut along it become one."""
    groups = {}
    for layer, x0, y0, x1, y1 in rects:
        if axis == "x":
            groups.setdefault((layer, y0, y1), []).append((x0, x1))
        else:
            groups.setdefault((layer, x0, x1), []).append((y0, y1))
    out = []
    for (layer, c0, c1), spans in groups.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:]:
            if low <= end:
                end = max(end, high)
            else:
                out.append((layer, start, end, c0, c1))
                start, end = low, high
        out.append((layer, start, end, c0, c1))
    if axis == "x":
        return [(layer, a, c0, b, c1) for layer, a, b, c0, c1 in out]
    return [(layer, c0, a, c1, b) for layer, a, b, c0, c1 in out]


def merge_rects(rects):
    """Held wiring as few rectangles: the router checks each blockage
    rectangle on its own, so a via pad or a wire piece that ends inside
    another piece of the same wire shows it corners and line ends that the
    wire does not have. Pieces on one track are joined, along the track and
    then across it. Rectangles of different nets never touch."""
    return merge_intervals(merge_intervals(rects, "x"), "y")


def splice(arguments):
    text = Path(arguments.def_file).read_text()
    routed_text = Path(arguments.routed).read_text()
    changed = read_names(arguments.nets)
    routed = {net_name(s): s for s in split_nets(section(routed_text, "NETS").group(2))}
    nets_match = section(text, "NETS")
    statements = split_nets(nets_match.group(2))
    out = []
    replaced = 0
    for statement in statements:
        name = net_name(statement)
        if name in changed:
            if name not in routed:
                fail(f"the routed DEF has no net {name}")
            if "+ ROUTED" not in routed[name] and len(re.findall(r"\( ", statement.partition("+")[0])) > 1:
                fail(f"net {name} was not routed")
            out.append(routed[name])
            replaced += 1
        else:
            out.append(statement)
    missing = changed - {net_name(s) for s in statements}
    if missing:
        fail(f"changed nets not in the placed DEF: {sorted(missing)[:5]}")
    start, end = nets_match.span()
    text = text[:start] + f"NETS {len(out)} ;\n{''.join(out)}END NETS\n" + text[end:]
    Path(arguments.out).write_text(text)
    print(f"eco_route_def: wiring of {replaced} changed nets spliced into {len(out)} nets")


def release(arguments):
    """Routed nets whose wiring lies within 0.2 um of a violation against held
    wiring, or within 0.4 um of one between routed nets; next to a violation
    that a kept net touches, every other net within 0.4 um."""
    text = Path(arguments.def_file).read_text()
    ours = read_names(arguments.nets)
    report = Path(arguments.drc).read_text() if Path(arguments.drc).is_file() else None
    if report is None:
        fail(f"{arguments.drc} is missing")
    violations = []
    against = 0
    for match in re.finditer(r"srcs:(.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", report):
        x0, y0, x1, y1 = (round(float(v) * 1000) for v in match.group(2, 3, 4, 5))
        if "obstruction" in match.group(1):
            against += 1
            margin = 200
        else:
            # between routed nets: the held wiring around them leaves too
            # little room, so their neighbours move as well
            margin = 400
        violations.append((x0, y0, x1, y1, margin))
    if report.count("violation type") != len(violations) or not violations:
        fail(f"{arguments.drc}: {report.count('violation type')} violations, {len(violations)} read")
    widths = layer_widths(arguments.lef)
    vias = lef_vias(arguments.lef)
    bucket = 2000
    wide = 400

    def grid_of(margins):
        grid = {}
        for index, (x0, y0, x1, y1, margin) in enumerate(violations):
            m = margins(index, margin)
            if m is None:
                continue
            box = (x0 - m, y0 - m, x1 + m, y1 + m)
            for bx in range(box[0] // bucket, box[2] // bucket + 1):
                for by in range(box[1] // bucket, box[3] // bucket + 1):
                    grid.setdefault((bx, by), []).append((index, box))
        return grid

    kept = read_names(arguments.keep) - ours if arguments.keep else set()
    routed = []
    clocks = set()
    top_layer = set()
    for statement in split_nets(section(text, "NETS").group(2)):
        if "+ ROUTED" in statement:
            name = net_name(statement)
            routed.append((name, wiring_rects(statement, widths, vias)))
            # the frozen clock tree keeps its wiring, and with it its skew
            if "+ USE CLOCK" in statement and name not in ours:
                clocks.add(name)
            # so do held nets with M7 wiring, which the abstract draws
            elif name not in ours and any(rect[0] == "M7" for rect in routed[-1][1]):
                top_layer.add(name)
    grid = grid_of(lambda index, margin: margin)
    near = set()
    refused = set()
    kept_boxes = set()
    for name, rects in routed:
        hits = set()
        for rect in rects:
            hits |= near_boxes(rect, grid, bucket)
        if not hits:
            continue
        if name in clocks or name in top_layer or (name in kept and not arguments.release_kept):
            refused.add(name)
            kept_boxes |= hits
        else:
            near.add(name)
    widened = set()
    if kept_boxes:
        wide_grid = grid_of(lambda index, margin: wide if index in kept_boxes else None)
        for name, rects in routed:
            if name in near or name in kept or name in clocks or name in top_layer:
                continue
            if any(near_boxes(rect, wide_grid, bucket) for rect in rects):
                widened.add(name)
    chosen = near | widened
    if not chosen:
        fail("no net next to a violation can be routed again")
    Path(arguments.out).write_text("\n".join(sorted(chosen)) + "\n")
    print(f"eco_route_def: {len(violations)} violations, {against} against held wiring, {len(chosen)} nets to route again "
          f"({len(chosen & ours)} routed by the ECO before, {len(chosen - ours)} released held nets, "
          f"{len(widened)} of them in the wider margin), {len(refused & clocks)} frozen clock nets, "
          f"{len(refused & top_layer)} nets with M7 wiring and {len(refused - clocks - top_layer)} hold-critical nets kept")


def pins(arguments):
    text = Path(arguments.def_file).read_text()
    order = [line.strip() for line in Path(arguments.nets).read_text().splitlines() if line.strip()]
    match = section(text, "PINS")
    statements = {net_name(statement).replace("\\", ""): statement for statement in split_nets(match.group(2))}
    if len(order) != len(set(order)) or set(order) != set(statements):
        fail(f"{arguments.nets} names {len(set(order))} ports, {arguments.def_file} has {len(statements)}; "
             f"not in both: {sorted(set(order) ^ set(statements))[:5]}")
    body = "".join(statements[name] for name in order)
    start, end = match.span()
    moved = sum(1 for index, name in enumerate(statements) if order[index] != name)
    Path(arguments.out).write_text(text[:start] + f"PINS {len(order)} ;\n{body}END PINS\n" + text[end:])
    print(f"eco_route_def: {len(order)} pins in the start database's order, {moved} moved")


def grid_index(rects, bucket=2000):
    grid = {}
    for index, (layer, x0, y0, x1, y1) in enumerate(rects):
        for bx in range(x0 // bucket, x1 // bucket + 1):
            for by in range(y0 // bucket, y1 // bucket + 1):
                grid.setdefault((layer, bx, by), []).append(index)
    return grid


def touching(rect, rects, grid, bucket=2000):
    """Indices of the rectangles that overlap or abut a rectangle."""
    layer, x0, y0, x1, y1 = rect
    hits = set()
    for bx in range(x0 // bucket, x1 // bucket + 1):
        for by in range(y0 // bucket, y1 // bucket + 1):
            for index in grid.get((layer, bx, by), ()):
                _, a0, b0, a1, b1 = rects[index]
                if x0 <= a1 and x1 >= a0 and y0 <= b1 and y1 >= b0:
                    hits.add(index)
    return hits


def cell_shapes(paths, layers):
    """Pin and obstruction rectangles of each macro on the given layers, in
    database units, with the macro's size."""
    macros = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", Path(path).read_text(), re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                fail(f"macro {match.group(1)} has no SIZE")
            rects = []
            layer = None
            for line in body.splitlines():
                fields = line.replace(";", " ").split()
                if fields[:1] == ["LAYER"]:
                    layer = fields[1]
                elif fields[:1] == ["RECT"] and layer in layers:
                    rects.append((layer, *[round(float(v) * 1000) for v in fields[1:5]]))
            macros[match.group(1)] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000), rects)
    if not macros:
        fail("no macro in the cell LEFs")
    return macros


def place_rect(rect, x, y, orient, width, height):
    layer, x0, y0, x1, y1 = rect
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"orientation {orient} is not handled")
    return (layer, x + x0, y + y0, x + x1, y + y1)


def covered(arguments):
    text = Path(arguments.def_file).read_text()
    changed = read_names(arguments.nets)
    added = set()
    for number, line in enumerate(Path(arguments.cells).read_text().splitlines(), 1):
        fields = line.split("\t")
        if line.startswith("#") or not line.strip():
            continue
        if len(fields) != 4:
            fail(f"line {number} of {arguments.cells} is not read")
        if fields[0] == "added":
            added.add(fields[1])
    if not added:
        fail(f"{arguments.cells} names no added cell")
    macros = cell_shapes(arguments.cell_lef, {"M1", "M2"})
    shapes = []
    found = set()
    components = section(text, "COMPONENTS").group(2)
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", components, re.M):
        name = match.group(1).replace("\\", "")
        if name not in added:
            continue
        found.add(name)
        if match.group(2) not in macros:
            fail(f"{name}: master {match.group(2)} is not in the cell LEFs")
        width, height, rects = macros[match.group(2)]
        x, y = int(match.group(3)), int(match.group(4))
        shapes.extend(place_rect(rect, x, y, match.group(5), width, height) for rect in rects)
    if found != added:
        fail(f"added cells not placed in {arguments.def_file}: {sorted(added - found)[:5]}")
    grid = grid_index(shapes)
    widths = layer_widths(arguments.lef)
    vias = lef_vias(arguments.lef)
    more = set()
    statements = {}
    for statement in split_nets(section(text, "NETS").group(2)):
        name = net_name(statement)
        statements[name] = statement
        if name in changed or "+ ROUTED" not in statement:
            continue
        # a net that connects to a new cell was routed with it in place
        head = statement.partition("+")[0]
        if any(inst.replace("\\", "") in added for inst, _ in re.findall(r"\( (\S+) (\S+) \)", head)):
            continue
        if any(touching(rect, shapes, grid) for rect in wiring_rects(statement, widths, vias) if rect[0] in ("M1", "M2")):
            more.add(name)
    Path(arguments.out).write_text("\n".join(sorted(changed | more)) + "\n")
    top = sorted(name for name, statement in statements.items()
                 if name in more and any(rect[0] == "M7" for rect in wiring_rects(statement, widths, vias)))
    print(f"eco_route_def: {len(top)} of the held nets that join have M7 wiring, which they lose" +
          (f": {', '.join(top[:8])}" if top else ""))
    print(f"eco_route_def: {len(added)} new cells, {len(more)} held nets whose wiring touches one join "
          f"the {len(changed)} changed nets" + (f": {', '.join(sorted(more)[:8])}" if more else ""))


def shorts(arguments):
    text = Path(arguments.def_file).read_text()
    routed = read_names(arguments.nets)
    widths = layer_widths(arguments.lef)
    vias = lef_vias(arguments.lef)
    statements = split_nets(section(text, "NETS").group(2))
    ours = []
    owner = []
    for statement in statements:
        name = net_name(statement)
        if name in routed and "+ ROUTED" in statement:
            for rect in wiring_rects(statement, widths, vias):
                ours.append(rect)
                owner.append(name)
    grid = grid_index(ours)
    lines = []
    for statement in statements:
        name = net_name(statement)
        if name in routed or "+ ROUTED" not in statement:
            continue
        for rect in wiring_rects(statement, widths, vias):
            for index in sorted(touching(rect, ours, grid)):
                layer, x0, y0, x1, y1 = rect
                _, a0, b0, a1, b1 = ours[index]
                box = (max(x0, a0), max(y0, b0), min(x1, a1), min(y1, b1))
                lines.append(f"violation type: Short\n\tsrcs: net:{owner[index]} obstruction: \n"
                             f"\tbbox = ({box[0] / 1000:.4f}, {box[1] / 1000:.4f}) - ({box[2] / 1000:.4f}, {box[3] / 1000:.4f}) "
                             f"on Layer {layer}\n")
    Path(arguments.out).write_text("".join(lines))
    print(f"eco_route_def: {len(lines)} shapes of the round's nets touch held wiring")


def near_boxes(rect, grid, bucket):
    """Indices of the violation boxes that a wiring rectangle overlaps."""
    _, x0, y0, x1, y1 = rect
    hits = set()
    for bx in range(x0 // bucket, x1 // bucket + 1):
        for by in range(y0 // bucket, y1 // bucket + 1):
            for index, box in grid.get((bx, by), ()):
                if x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1]:
                    hits.add(index)
    return hits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["hold", "splice", "release", "covered", "shorts", "pins"])
    parser.add_argument("--cells", help="covered: the stage's change list")
    parser.add_argument("--cell-lef", nargs="+", help="covered: LEFs of the cells")
    parser.add_argument("--drc")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--keep", help="release: held nets that are not released")
    parser.add_argument("--release-kept", action="store_true", help="release: the --keep nets are released too")
    parser.add_argument("--routed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.step in ("covered", "shorts") and not arguments.lef:
        fail(f"{arguments.step} needs --lef")
    if arguments.step == "covered":
        if not arguments.cells or not arguments.cell_lef:
            fail("covered needs --cells and --cell-lef")
        covered(arguments)
    elif arguments.step == "shorts":
        shorts(arguments)
    elif arguments.step == "release":
        if not arguments.lef or not arguments.drc:
            fail("release needs --lef and --drc")
        release(arguments)
    elif arguments.step == "pins":
        pins(arguments)
    elif arguments.step == "hold":
        if not arguments.lef:
            fail("hold needs --lef")
        hold(arguments)
    else:
        if not arguments.routed:
            fail("splice needs --routed")
        splice(arguments)


if __name__ == "__main__":
    main()
