#!/usr/bin/env python3
"""Sorts the stricter antenna deck's markers (strict_antenna.sh).

    strict_antenna.py --level LEVEL --gds GDS --def DEF --lef STDCELL_LEF REPORT.lyrdb

Every marker of the report is a gate over one of the deck's limits. A
marker that lies inside a placement of a kit SRAM layout (a cell whose name
starts with RM_IHPSG13_, at any depth of the GDS) is printed with its rule,
ratio and place, and does not fail the check. Any other marker is at a gate
of the project's own logic and fails it; where it lies in the level's own
cell, the level's DEF names the instance that holds it.

Prints one line per marker and a last verdict line:
    PASS  strict antenna LEVEL: ...   or   FAIL  strict antenna LEVEL: ...
A report that can't be read, or a marker that can't be placed, fails.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

SRAM_PREFIX = "RM_IHPSG13_"
# The cumulative ratio that each rule of the deck bounds
RATIO_OF_RULE = {
    "Ant.b_Metal1": "m1_ratio",
    "Ant.b_Metal2": "sum_m1_m2",
    "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4",
    "Ant.b_Metal5": "sum_m1_m5",
    "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
}


class CheckError(Exception):
    pass


def read_markers(path):
    """(rule, cell, box in um, values) for each item of a KLayout report"""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"can't read {path}: {error}") from error
    items = root.find("items")
    if items is None:
        raise CheckError(f"{path} has no items section")
    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        box = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            tagged = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
                continue
            shape = re.fullmatch(r"(polygon|box): \((.*)\)", text)
            if shape:
                points = [tuple(float(c) for c in p.split(",")) for p in shape.group(2).split(";")]
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                box = (min(xs), min(ys), max(xs), max(ys))
                continue
            raise CheckError(f"{path}: a value that this check can't read: {text[:80]}")
        if not rule or not cell or box is None:
            raise CheckError(f"{path}: an item without rule, cell or shape")
        markers.append((rule, cell, box, values))
    return markers


def placements(inst):
    """The transformations (um) of an instance, one for each member of an array"""
    if not inst.is_regular_array():
        return [inst.dcplx_trans]
    return [kdb.DCplxTrans(inst.da * i + inst.db * j) * inst.dcplx_trans
            for i in range(inst.na) for j in range(inst.nb)]


def sram_boxes(layout):
    """For each cell, the boxes (um) of the SRAM layouts inside it, in its frame"""
    memo = {}

    def boxes_of(cell):
        if cell.cell_index() in memo:
            return memo[cell.cell_index()]
        found = []
        if cell.name.startswith(SRAM_PREFIX):
            found.append(cell.dbbox())
        else:
            for inst in cell.each_inst():
                inner = boxes_of(layout.cell(inst.cell_index))
                if not inner:
                    continue
                for trans in placements(inst):
                    found.extend(box.transformed(trans) for box in inner)
        memo[cell.cell_index()] = found
        return found

    return boxes_of


def inside(box, outer):
    return outer.left <= box[0] and outer.bottom <= box[1] and box[2] <= outer.right and box[3] <= outer.top


def lef_sizes(path):
    sizes = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_components(path, sizes, layout):
    """(name, master, box in um) of each placed component of a DEF"""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not section:
        raise CheckError(f"{path} has no units or components section")
    scale = float(units.group(1))
    components = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master in sizes:
            width, height = sizes[master]
        else:
            cell = layout.cell(master)
            if cell is None:
                continue
            width, height = cell.dbbox().width(), cell.dbbox().height()
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        components.append((name.replace("\\", ""), master, (x0, y0, x0 + width, y0 + height)))
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the standard cells' LEF, for their sizes")
    parser.add_argument("report")
    args = parser.parse_args()
    try:
        markers = read_markers(args.report)
        layout = kdb.Layout()
        layout.read(args.gds)
        if layout.cell(args.level) is None:
            raise CheckError(f"{args.gds} has no cell {args.level}")
        boxes_of = sram_boxes(layout)
        components = None
        own = 0
        in_sram = 0
        for rule, cell_name, box, values in markers:
            cell = layout.cell(cell_name)
            if cell is None:
                raise CheckError(f"a marker in cell {cell_name}, which {args.gds} lacks")
            key = RATIO_OF_RULE.get(rule)
            ratio = values.get(key) if key else max(values.values(), default=None)
            ratio_text = f"ratio {ratio:.1f}" if ratio is not None else "no ratio given"
            where = f"({box[0]:.2f}, {box[1]:.2f}) in {cell_name}"
            if any(inside(box, sram) for sram in boxes_of(cell)):
                in_sram += 1
                print(f"kit SRAM layout  {rule} {ratio_text} at {where}: inside a kit SRAM layout, "
                      "the kit's drawing placed whole and not the project's logic; listed, not failing")
                continue
            own += 1
            holder = ""
            if cell_name == args.level:
                if components is None:
                    components = def_components(args.def_file, lef_sizes(args.lef), layout)
                cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                held = [f"{name} ({master})" for name, master, (x0, y0, x1, y1) in components
                        if x0 <= cx <= x1 and y0 <= cy <= y1]
                holder = f", gate of {' or '.join(held) if held else 'no placed instance'}"
            print(f"own logic  {rule} {ratio_text} at {where}{holder}")
    except CheckError as error:
        print(f"FAIL  strict antenna {args.level}: {error}")
        return 1
    counts = f"{len(markers)} markers, {own} at gates of the project's own logic, {in_sram} inside kit SRAM layouts"
    if own:
        print(f"FAIL  strict antenna {args.level}: {counts}")
        return 1
    print(f"PASS  strict antenna {args.level}: {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
