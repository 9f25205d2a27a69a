#!/usr/bin/env python3
"""Sorts the stricter antenna deck's markers (strict_antenna.sh).

    strict_antenna.py --level NAME --top CELL --gds GDS --def DEF [--cell-def CELL=DEF ...]
                      --lef STDCELL_LEF --deck DECK --sram-ref SRAM_REF --work WORK REPORT.lyrdb

Every marker of the report is a gate over one of the deck's limits. A
marker outside every kit SRAM layout (a cell whose name starts with
RM_IHPSG13_, placed at any depth of the GDS, and the cells drawn only
inside such cells) is at a gate of the project's own logic and fails. A marker inside an SRAM passes only if the deck, run
on the SRAM master's own GDS, gives the same marker there: same rule, same
box in the master's frame and a ratio no larger. Any other marker inside an
SRAM is at a gate that the project's own wire pushed over the limit, and
fails, with the SRAM instance (from the DEF of the cell that holds the
marker) and the SRAM pin on the gate's net.

Prints one line per marker and a last verdict line:
    PASS  strict antenna LEVEL: ...   or   FAIL  strict antenna LEVEL: ...
A report that can't be read, a marker that can't be placed, or a master
whose own run fails, fails.
"""

import argparse
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

SRAM_PREFIX = "RM_IHPSG13_"

# The cumulative ratio that each rule of the deck bounds
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_KEYS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_KEYS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_OF_RULE = {f"Ant.{rule}_{name}": key for name, key in zip(METALS, METAL_KEYS) for rule in "be"}
RATIO_OF_RULE.update({f"Ant.{rule}_{name}": key for name, key in zip(VIAS, VIA_KEYS) for rule in "df"})

# A marker in an SRAM is the master's own if its box is within BOX_TOLERANCE
# (um) of one on the master alone and its ratio at most RATIO_TOLERANCE
# above that one's
BOX_TOLERANCE = 0.01
RATIO_TOLERANCE = 0.005

# Poly, contact and the metal and via stack (drawn layer, pin text layer),
# for tracing a gate's net to the SRAM's pin labels
POLY = (5, 0)
CONDUCTORS = [((6, 0), None), ((8, 0), (8, 25)), ((19, 0), None), ((10, 0), (10, 25)), ((29, 0), None),
              ((30, 0), (30, 25)), ((49, 0), None), ((50, 0), (50, 25)), ((66, 0), None), ((67, 0), (67, 25)),
              ((125, 0), None), ((126, 0), (126, 25)), ((133, 0), None), ((134, 0), (134, 25))]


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


def ratio_of(rule, values):
    key = RATIO_OF_RULE.get(rule)
    return values.get(key) if key else max(values.values(), default=None)


def placements(inst):
    """The transformations (um) of an instance, one for each member of an array"""
    if not inst.is_regular_array():
        return [inst.dcplx_trans]
    return [kdb.DCplxTrans(inst.da * i + inst.db * j) * inst.dcplx_trans
            for i in range(inst.na) for j in range(inst.nb)]


def placed_cells(layout, wanted):
    """For each cell, the cells below it (at any depth) that wanted() selects,
    each with its transformation (um) into the cell's frame. The search does
    not go below a selected cell."""
    memo = {}

    def within(cell):
        index = cell.cell_index()
        if index in memo:
            return memo[index]
        found = []
        if wanted(cell):
            found.append((cell, kdb.DCplxTrans()))
        else:
            for inst in cell.each_inst():
                inner = within(layout.cell(inst.cell_index))
                if not inner:
                    continue
                for trans in placements(inst):
                    found.extend((target, trans * inner_trans) for target, inner_trans in inner)
        memo[index] = found
        return found

    return within


def kit_cells(layout):
    """Indexes of the cells drawn only inside kit SRAM layouts: the SRAM
    cells and every cell whose parents are all such cells (the SRAMs' own
    RSC_IHPSG13_ cells, for one)"""
    kit = set()
    for index in layout.each_cell_top_down():
        cell = layout.cell(index)
        parents = list(cell.each_parent_cell())
        if cell.name.startswith(SRAM_PREFIX) or parents and all(parent in kit for parent in parents):
            kit.add(index)
    return kit


def sram_placements(layout, kit=None):
    """For each cell, the outermost kit cells below it and their transformations"""
    kit = kit_cells(layout) if kit is None else kit
    return placed_cells(layout, lambda cell: cell.cell_index() in kit)


def sram_boxes(layout):
    """For each cell, the boxes (um) of the SRAM layouts inside it, in its frame"""
    within = sram_placements(layout)
    return lambda cell: [target.dbbox().transformed(trans) for target, trans in within(cell)]


def kit_master(layout, cell, kit):
    """The SRAM master that a kit cell is drawn in, and the cell's
    transformation into the master's frame along its first parents"""
    trans = kdb.DCplxTrans()
    while True:
        parent = next((p for p in cell.each_parent_inst() if p.parent_cell_index() in kit), None)
        if parent is None:
            return cell, trans
        trans = placements(parent.child_inst())[0] * trans
        cell = layout.cell(parent.parent_cell_index())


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


def lef_pins(path):
    """Each pin of an SRAM LEF with its port rectangles (um)"""
    pins = {}
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
                pins[pin] = []
            elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
                pin = None
            elif words[:1] == ["RECT"] and pin:
                pins[pin].append(kdb.DBox(*(float(word) for word in words[1:5])))
    return pins


class SramMaster:
    """A kit SRAM on its own: the deck's markers on its GDS and the pins on its gates' nets"""

    def __init__(self, name, sram_ref, deck, work):
        self.name = name
        self.gds = os.path.join(sram_ref, "gds", f"{name}.gds")
        self.lef = os.path.join(sram_ref, "lef", f"{name}.lef")
        for path in (self.gds, self.lef):
            if not os.path.isfile(path):
                raise CheckError(f"no kit file {path} for SRAM master {name}")
        self.layout = kdb.Layout()
        self.layout.read(self.gds)
        if self.layout.cell(name) is None:
            raise CheckError(f"{self.gds} has no cell {name}")
        self.pins = lef_pins(self.lef)
        self.markers = self.own_markers(deck, os.path.join(work, "sram", name))
        self.netlist = None

    def own_markers(self, deck, folder):
        # Runs once per check run, since strict_antenna.sh clears the folder first
        report = os.path.join(folder, "antenna.lyrdb")
        if not os.path.isfile(report):
            os.makedirs(folder, exist_ok=True)
            start = time.time()
            command = ["klayout", "-b", "-r", deck, "-rd", f"input={self.gds}", "-rd", f"topcell={self.name}",
                       "-rd", f"report={report}", "-rd", "threads=4"]
            try:
                with open(os.path.join(folder, "deck.log"), "w") as log:
                    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
            except OSError as error:
                raise CheckError(f"the deck can't run on SRAM master {self.name}: {error}") from error
            if result.returncode != 0:
                raise CheckError(f"the deck stopped on SRAM master {self.name} (exit {result.returncode}), "
                                 f"see {folder}/deck.log")
            print(f"strict antenna deck on SRAM master {self.name}: {time.time() - start:.0f} s")

        # Markers in the master's own cells, at each of their places in its frame
        top = self.layout.cell(self.name)
        markers = []
        for rule, cell_name, box, values in read_markers(report):
            cell = self.layout.cell(cell_name)
            if cell is None:
                raise CheckError(f"a marker on SRAM master {self.name} in cell {cell_name}, which {self.gds} lacks")
            for _, trans in placed_cells(self.layout, lambda c: c.cell_index() == cell.cell_index())(top):
                markers.append((rule, kdb.DBox(*box).transformed(trans), ratio_of(rule, values)))
        return markers

    def match(self, rule, box, ratio):
        """(same marker found, its ratio on the master alone) for a marker in the master's frame"""
        same_box = None
        for own_rule, own_box, own_ratio in self.markers:
            if own_rule != rule or max(abs(own_box.left - box.left), abs(own_box.bottom - box.bottom),
                                       abs(own_box.right - box.right), abs(own_box.top - box.top)) > BOX_TOLERANCE:
                continue
            if ratio is None and own_ratio is None:
                return True, None
            if ratio is not None and own_ratio is not None and ratio <= own_ratio * (1 + RATIO_TOLERANCE):
                return True, own_ratio
            same_box = own_ratio
        return False, same_box

    def pin_at(self, point):
        """The LEF pin whose label is on the net of the gate at a point (master frame), else the nearest pin"""
        if self.netlist is None:
            layout = self.layout
            self.netlist = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, layout.cell(self.name), []))
            self.netlist.threads = 4
            self.poly = self.netlist.make_polygon_layer(layout.layer(*POLY))
            self.netlist.connect(self.poly)
            below = self.poly
            for drawn, text in CONDUCTORS:
                layer = self.netlist.make_polygon_layer(layout.layer(*drawn))
                self.netlist.connect(layer)
                self.netlist.connect(below, layer)
                if text:
                    self.netlist.connect(layer, self.netlist.make_text_layer(layout.layer(*text)))
                below = layer
            self.netlist.extract_netlist()
        net = self.netlist.probe_net(self.poly, point)
        # The kit's labels write a bus bit as A_ADDR<7>, its LEF as A_ADDR[7]
        name = net.expanded_name().replace("<", "[").replace(">", "]") if net else ""
        if name in self.pins:
            return f"pin {name}"
        nearest = min(((min(math.hypot(max(r.left - point.x, 0, point.x - r.right),
                                       max(r.bottom - point.y, 0, point.y - r.top)) for r in rects), pin)
                       for pin, rects in self.pins.items() if rects), default=None)
        return f"nearest pin {nearest[1]}" if nearest else "no pin"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, help="the run's name, for its lines")
    parser.add_argument("--top", required=True, help="the GDS cell that the DEF describes")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell-def", action="append", default=[], metavar="CELL=DEF",
                        help="the DEF of a lower cell of the GDS, to name the SRAMs in it")
    parser.add_argument("--lef", required=True, help="the standard cells' LEF, for their sizes")
    parser.add_argument("--deck", required=True, help="the stricter deck, to run on each SRAM master")
    parser.add_argument("--sram-ref", required=True, help="the kit's sg13g2_sram folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("report")
    args = parser.parse_args()
    try:
        defs = {args.top: args.def_file}
        for entry in args.cell_def:
            cell_name, _, path = entry.partition("=")
            if not path:
                raise CheckError(f"--cell-def {entry} is not CELL=DEF")
            defs[cell_name] = path
        for path in defs.values():
            if not os.path.isfile(path):
                raise CheckError(f"no DEF at {path}")

        markers = read_markers(args.report)
        layout = kdb.Layout()
        layout.read(args.gds)
        if layout.cell(args.top) is None:
            raise CheckError(f"{args.gds} has no cell {args.top}")
        kit = kit_cells(layout)
        srams_in = sram_placements(layout, kit)

        # Sizes for the DEF components: the standard cells' and the SRAMs'
        sizes = lef_sizes(args.lef)
        for cell in layout.each_cell():
            sram_lef = os.path.join(args.sram_ref, "lef", f"{cell.name}.lef")
            if cell.name.startswith(SRAM_PREFIX) and os.path.isfile(sram_lef):
                sizes.update(lef_sizes(sram_lef))

        masters = {}
        components = {}
        own = 0
        over = 0
        kit_own = 0
        for rule, cell_name, box, values in markers:
            cell = layout.cell(cell_name)
            if cell is None:
                raise CheckError(f"a marker in cell {cell_name}, which {args.gds} lacks")
            ratio = ratio_of(rule, values)
            ratio_text = f"ratio {ratio:.1f}" if ratio is not None else "no ratio given"
            where = f"({box[0]:.2f}, {box[1]:.2f}) in {cell_name}"
            centre = kdb.DPoint((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

            # The components of the cell's DEF that hold the marker
            held = []
            if cell_name in defs:
                if cell_name not in components:
                    components[cell_name] = def_components(defs[cell_name], sizes, layout)
                held = [(name, master) for name, master, (x0, y0, x1, y1) in components[cell_name]
                        if x0 <= centre.x <= x1 and y0 <= centre.y <= y1]

            # The SRAM placement that holds the marker: the master and its
            # transformation into the cell's frame
            in_kit_cell = cell.cell_index() in kit
            if in_kit_cell:
                master, trans = kit_master(layout, cell, kit)
                placement = (master, trans.inverted())
            else:
                placement = next(((target, trans) for target, trans in srams_in(cell)
                                  if inside(box, target.dbbox().transformed(trans))), None)

            if placement is None:
                own += 1
                holder = ""
                if cell_name in defs:
                    names = [f"{name} ({master})" for name, master in held]
                    holder = f", gate of {' or '.join(names) if names else 'no placed instance'}"
                print(f"own logic  {rule} {ratio_text} at {where}{holder}")
                continue

            # The marker in the master's frame, against the master on its own
            master, trans = placement
            if master.name not in masters:
                masters[master.name] = SramMaster(master.name, args.sram_ref, args.deck, args.work)
            sram = masters[master.name]
            master_box = kdb.DBox(*box).transformed(trans.inverted())
            same, own_ratio = sram.match(rule, master_box, ratio)
            named = [name for name, held_master in held if held_master == master.name]
            if in_kit_cell:
                instance = f"{master.name}'s own cells"
            elif named:
                instance = f"{' or '.join(named)} ({master.name})"
            elif held:
                instance = f"{master.name} in {' or '.join(f'{name} ({held_master})' for name, held_master in held)}"
            else:
                instance = f"{master.name} placed at ({trans.disp.x:.2f}, {trans.disp.y:.2f})"
            if same:
                kit_own += 1
                alone = "" if own_ratio is None else f" (ratio {own_ratio:.1f})"
                print(f"kit's own  {rule} {ratio_text} at {where}, in {instance}: "
                      f"the same marker on the SRAM's own layout{alone}; listed, not failing")
                continue
            over += 1
            pin = sram.pin_at(master_box.center())
            alone = "not marked on the SRAM's own layout" if own_ratio is None else \
                f"ratio {own_ratio:.1f} on the SRAM's own layout"
            print(f"SRAM gate  {rule} {ratio_text} at {where}, {pin} of {instance}, {alone}")
    except (CheckError, OSError, RuntimeError) as error:
        print(f"FAIL  strict antenna {args.level}: {error}")
        return 1
    counts = (f"{len(markers)} markers, {own} at gates of the project's own logic, {over} at SRAM gates over "
              f"the SRAM's own layout, {kit_own} the kit's own inside SRAM layouts")
    if own or over:
        print(f"FAIL  strict antenna {args.level}: {counts}")
        return 1
    print(f"PASS  strict antenna {args.level}: {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
