#!/usr/bin/env python3
"""IR drop of each level against its share, and supply current density against the kit's limits."""

import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SHARES = {"hcu_lane": 2.0, "hcu_top": 1.0}
TOTAL = 3.0
SHOWN = 10
VIA_REACH = 5.0

# Supply wires, pins and vias of a database, in um
GEOMETRY_DUMP = """
read_db $::env(IR_SPLIT_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
proc um {box} {
  global units
  format "%.4f\\t%.4f\\t%.4f\\t%.4f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \\
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]
}
proc cuts {boxes} {
  set count 0
  set layer ""
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "CUT"} {
      incr count
      set layer [[$box getTechLayer] getName]
    }
  }
  list $layer $count
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts "wire\\t$name\\t[[$box getTechLayer] getName]\\t[um $box]"
      }
    }
  }
  foreach iterm [$net getITerms] {
    puts "pin\\t$name\\t[um [$iterm getBBox]]"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts "wire\\t$name\\t[[$box getTechLayer] getName]\\t[um $box]"
        continue
      }
      set via [$box getBlockVia]
      if {$via ne "NULL"} {
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {[$via hasParams]} {
          set params [$via getViaParams]
          set cut [list [[$params getCutLayer] getName] [expr {[$params getNumCutRows] * [$params getNumCutCols]}]]
        } else {
          set cut [cuts [$via getBoxes]]
        }
      } else {
        set via [$box getTechVia]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        set cut [cuts [$via getBoxes]]
      }
      puts "via\\t$name\\t$bottom\\t$top\\t[lindex $cut 0]\\t[lindex $cut 1]\\t[um $box]"
    }
  }
}
"""


def fail(message):
    print(f"FAIL  ir split: {message}")
    sys.exit(1)


def read_limits(lef):
    """DCCURRENTDENSITY AVERAGE of every layer: mA per um of width, or mA per cut."""
    # Cut layers are read per cut, since 0.4 mA per um2 would allow a Via1 cut only 14 uA
    limits = {}
    layer = None
    for number, line in enumerate(Path(lef).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            layer = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
        elif layer and words[0] == "DCCURRENTDENSITY":
            match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", " ".join(words))
            if not match:
                raise ValueError(f"{lef}:{number}: only the single-value DCCURRENTDENSITY form is read: {line.strip()}")
            limits[layer] = float(match.group(1))
    if not limits:
        raise ValueError(f"no DCCURRENTDENSITY in {lef}")
    return limits


class Shapes:
    """Boxes in buckets of a coarse grid, so that a point finds its few neighbours fast."""

    STEP = 10.0

    def __init__(self):
        self.buckets = defaultdict(list)
        self.count = 0

    def add(self, key, box, payload=None):
        self.count += 1
        for i in range(int(box[0] // self.STEP), int(box[2] // self.STEP) + 1):
            for j in range(int(box[1] // self.STEP), int(box[3] // self.STEP) + 1):
                self.buckets[key, i, j].append((box, payload))

    def nearest(self, key, point, reach):
        """The payload of the box nearest to the point, and its distance, within reach."""
        best = (math.inf, None)
        i, j = int(point[0] // self.STEP), int(point[1] // self.STEP)
        span = int(reach // self.STEP) + 1
        for di in range(-span, span + 1):
            for dj in range(-span, span + 1):
                for box, payload in self.buckets.get((key, i + di, j + dj), []):
                    distance = math.hypot(max(box[0] - point[0], 0, point[0] - box[2]),
                                          max(box[1] - point[1], 0, point[1] - box[3]))
                    if distance <= reach and distance < best[0]:
                        best = (distance, payload)
        return best

    def find(self, key, point, slack=1e-3):
        bucket = self.buckets.get((key, int(point[0] // self.STEP), int(point[1] // self.STEP)), [])
        return [(box, payload) for box, payload in bucket
                if box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack]


def read_geometry(source, work):
    """Supply wires, vias and pins, from a database or from a dump of one."""
    if Path(source).suffix == ".odb":
        script = work / "ir_split_geometry.tcl"
        script.write_text(GEOMETRY_DUMP)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                env=os.environ | {"IR_SPLIT_ODB": str(source)},
                                capture_output=True, text=True, timeout=1200)
        if result.returncode != 0:
            raise ValueError(f"openroad could not dump {source}: {result.stdout[-400:]}{result.stderr[-400:]}")
        lines = [line for line in result.stdout.splitlines() if line.startswith(("wire\t", "via\t", "pin\t"))]
    else:
        lines = [line for line in Path(source).read_text().splitlines() if line.strip() and not line.startswith("#")]
    wires, vias, pins = Shapes(), Shapes(), Shapes()
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "wire" and len(fields) == 7:
            wires.add((fields[1], fields[2]), tuple(map(float, fields[3:7])))
        elif fields[0] == "via" and len(fields) == 10:
            box = tuple(map(float, fields[6:10]))
            via = {"cut": fields[4], "cuts": int(fields[5]), "box": box, "amps": 0.0}
            # A via's box also stands for its landing pads on both layers
            vias.add((fields[1], frozenset(fields[2:4])), box, via)
            for layer in fields[2:4]:
                wires.add((fields[1], layer), box)
        elif fields[0] == "pin" and len(fields) == 6:
            pins.add(fields[1], tuple(map(float, fields[2:6])))
        else:
            raise ValueError(f"cannot read this geometry line of {source}: {line}")
    if wires.count == 0:
        raise ValueError(f"no supply wire in {source}")
    return wires, vias, pins


def drops(report_path):
    """Drop of each supply net in percent, from the ir check of a report.json."""
    report = json.loads(Path(report_path).read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{report_path} has no ir check")
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if not match:
            raise ValueError(f"{report_path}: no drop figure in item {item['name']}: {item.get('text')!r}")
        found[item["name"][len("drop/"):]] = float(match.group(1))
    if not found:
        raise ValueError(f"{report_path}: the ir check has no drop/NET item (status {check.get('status')})")
    return found


def density(net, current_csv, wires, vias, pins, limits):
    """Every segment's current against its layer's limit, with the findings in words."""
    worst, over, unmatched = {}, [], []
    on_pins = 0
    used_vias = {}
    with open(current_csv, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0][:1] != ["Node0 Layer"]:
        raise ValueError(f"{current_csv} does not start with the solver's header")

    def judge(layer, ratio, where):
        if ratio > worst.get(layer, (-1.0, ""))[0]:
            worst[layer] = (ratio, where)
        if ratio > 1.0:
            over.append(where)

    for number, row in enumerate(rows[1:], 2):
        if len(row) != 7:
            raise ValueError(f"{current_csv}:{number}: expected 7 fields: {row}")
        layer0, layer1 = row[0], row[3]
        start = (float(row[1]), float(row[2]))
        end = (float(row[4]), float(row[5]))
        milliamps = abs(float(row[6])) * 1e3
        for layer in (layer0, layer1):
            if layer not in limits:
                raise ValueError(f"{current_csv}:{number}: no DCCURRENTDENSITY for {layer}")

        # The solver puts a via's nodes on its own grid, which can lie a
        # micron or two beside the via, so the nearest via of the pair is taken.
        if layer0 != layer1:
            pair = (net, frozenset((layer0, layer1)))
            via = min(vias.nearest(pair, start, VIA_REACH), vias.nearest(pair, end, VIA_REACH),
                      key=lambda found: found[0])[1]
            if via is None:
                unmatched.append(f"{layer0}-{layer1} ({start[0]:g}, {start[1]:g})")
                continue
            via["amps"] += milliamps
            used_vias[id(via)] = via
            continue

        middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
        boxes = [box for box, _ in wires.find((net, layer0), middle)]
        if not boxes:
            # Segments into a cell's or macro's own pin metal are the cell's concern
            if pins.find(net, middle):
                on_pins += 1
            else:
                unmatched.append(f"{layer0} ({middle[0]:g}, {middle[1]:g})")
            continue
        # Where shapes overlap, the current spreads over the widest one
        if start == end:
            width = max(min(box[2] - box[0], box[3] - box[1]) for box in boxes)
        elif abs(end[0] - start[0]) >= abs(end[1] - start[1]):
            width = max(box[3] - box[1] for box in boxes)
        else:
            width = max(box[2] - box[0] for box in boxes)
        judge(layer0, milliamps / width / limits[layer0],
              f"{layer0} ({middle[0]:g}, {middle[1]:g}): {milliamps:.4g} mA over {width:g} um, "
              f"{milliamps / width:.4g} mA/um against {limits[layer0]:g}")

    # The solver may split one via array into several resistors, so each
    # via's resistors are summed and shared evenly among its cuts.
    for via in used_vias.values():
        cut = via["cut"]
        if cut not in limits or via["cuts"] < 1:
            raise ValueError(f"a via on {cut or 'no cut layer'} with {via['cuts']} cuts has no current limit")
        per_cut = via["amps"] / via["cuts"]
        box = via["box"]
        judge(cut, per_cut / limits[cut],
              f"{cut} ({(box[0] + box[2]) / 2:g}, {(box[1] + box[3]) / 2:g}): {via['amps']:.4g} mA over "
              f"{via['cuts']} cuts, {per_cut:.4g} mA per cut against {limits[cut]:g}")
        via["amps"] = 0.0

    lines = [f"  worst {100 * ratio:6.1f}%  {where}" for _, (ratio, where) in sorted(worst.items())]
    return len(rows) - 1, on_pins, lines, over, unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "OUT", "GEOMETRY"),
                        help="level name, its sign-off folder, and its database (.odb) or a geometry dump (.tsv)")
    parser.add_argument("--tech-lef", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--work", default="build/checks/ir_split")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        limits = read_limits(args.tech_lef)
    except (OSError, ValueError) as error:
        fail(str(error))

    failures = 0
    level_drops = {}
    for name, out, geometry in args.level:
        if name not in SHARES:
            fail(f"no IR share for level {name}")
        out = Path(out)
        try:
            level_drops[name] = drops(out / "report.json")
            wires, vias, pins = read_geometry(geometry, work)
        except (OSError, ValueError, subprocess.TimeoutExpired) as error:
            fail(f"{name}: {error}")

        # Drop against the level's share
        for net, value in sorted(level_drops[name].items()):
            verdict = "PASS" if value <= SHARES[name] else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict}  {name} {net} drop {value:.3f}%, share {SHARES[name]:.1f}%")

        # Current density on every rail
        for net in sorted(level_drops[name]):
            stem = re.sub(r"[^\w.!-]", "_", net)
            current_csv = out / "ir" / f"{stem}.current.csv"
            try:
                segments, on_pins, lines, over, unmatched = density(net, current_csv, wires, vias, pins, limits)
            except (OSError, ValueError) as error:
                fail(f"{name} {net}: {error}")
            print(f"{name} {net}: {segments} segments in {current_csv}, {on_pins} of them into cell or macro pins and not judged")
            for line in lines:
                print(line)
            if unmatched:
                failures += 1
                print(f"FAIL  {name} {net}: {len(unmatched)} segments lie on no supply shape of the database, "
                      f"so their density is unknown: {'; '.join(unmatched[:SHOWN])}")
            if over:
                failures += 1
                print(f"FAIL  {name} {net}: {len(over)} segments over the DC current limit")
                for where in over[:SHOWN]:
                    print(f"  over  {where}")
            elif not unmatched:
                print(f"PASS  {name} {net}: current density within the kit's DC limits")

    # Stacked drop of the two levels on each rail
    if set(level_drops) == set(SHARES):
        for net in sorted(set.intersection(*(set(found) for found in level_drops.values()))):
            total = sum(found[net] for found in level_drops.values())
            verdict = "PASS" if total <= TOTAL else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict}  {net} lane and top together {total:.3f}%, at most {TOTAL:.1f}%")
    else:
        print(f"note: only {', '.join(level_drops)} given, so the stacked drop was not summed")

    if failures:
        print(f"FAIL  ir split: {failures} failed")
        sys.exit(1)
    print("PASS  ir split")


if __name__ == "__main__":
    main()
