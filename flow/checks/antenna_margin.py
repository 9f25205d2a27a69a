#!/usr/bin/env python3
"""Antenna margin at the project's own gates, from the stricter deck with scaled limits (antenna_margin.sh)"""

import argparse
import re
import sys

import klayout.db as kdb

from strict_antenna import CheckError, def_components, inside, lef_sizes, read_markers, sram_boxes

# Each rule's cumulative ratio, and the kit's limit for it (the kit's
# sg13g2_tech_default.json: Ant_b 200, Ant_d 20)
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_KEYS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_KEYS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RULES = {f"Ant.b_{m}": (k, 200.0) for m, k in zip(METALS, METAL_KEYS)}
RULES.update({f"Ant.d_{v}": (k, 20.0) for v, k in zip(VIAS, VIA_KEYS)})
JOIN_DIODE = "join_diode_"
LANE_DIODE = "lane_diode_"
LANE_INSTANCE = "u_lane"


def eco_gates(path, components):
    """Instances on the DEF nets that hold a diode of the antenna joins, and for each diode
    the gate it was placed for: the nearest instance of the project's logic
    on its net"""
    text = open(path).read()
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        raise CheckError(f"{path} has no nets section")
    origin = {name: (box[0], box[1]) for name, _, box in components}
    on_nets = set()
    targets = {}
    nets = 0
    for entry in section.group(1).split(";"):
        head = entry.split("+", 1)[0]
        pins = [inst.replace("\\", "") for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        diodes = [inst for inst in pins if inst.startswith(JOIN_DIODE)]
        if not diodes:
            continue
        nets += 1
        logic = [inst for inst in pins if inst != "PIN" and inst in origin
                 and not inst.startswith(JOIN_DIODE) and not inst.startswith(LANE_DIODE)
                 and not inst.startswith(LANE_INSTANCE)]
        on_nets.update(logic)
        for diode in diodes:
            if diode not in origin:
                raise CheckError(f"joins' diode {diode} is not placed in {path}")
            if not logic:
                raise CheckError(f"joins' diode {diode} is on a net without a gate of own logic")
            dx, dy = origin[diode]
            targets[diode] = min(logic, key=lambda inst: abs(origin[inst][0] - dx) + abs(origin[inst][1] - dy))
    return on_nets, targets, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--fraction", type=float, required=True)
    parser.add_argument("report")
    args = parser.parse_args()
    level = args.level
    try:
        markers = read_markers(args.report)
        layout = kdb.Layout()
        layout.read(args.gds)
        if layout.cell(level) is None:
            raise CheckError(f"{args.gds} has no cell {level}")
        boxes_of = sram_boxes(layout)
        components = def_components(args.def_file, lef_sizes(args.lef), layout)
        protected, targets, diode_nets = eco_gates(args.def_file, components)
        target_gates = set(targets.values())
        target_worst = {}  # joins' target gate -> (Metal2 ratio, cumulative ratio)
        in_sram = 0
        other_rules = {}
        worst = {}      # rule -> (ratio, holder) over own gates
        worst_eco = {}  # rule -> (ratio, holder) over gates on joins' diode nets
        count = {}
        count_eco = {}
        over = []
        near = {}       # own gate -> largest share of a limit, for gates at 90% or more
        for rule, cell_name, box, values in markers:
            cell = layout.cell(cell_name)
            if cell is None:
                raise CheckError(f"a marker in cell {cell_name}, which {args.gds} lacks")
            if any(inside(box, sram) for sram in boxes_of(cell)):
                in_sram += 1
                continue
            if rule not in RULES:
                other_rules[rule] = other_rules.get(rule, 0) + 1
                continue
            key, limit = RULES[rule]
            if key not in values:
                raise CheckError(f"a {rule} marker without its ratio {key}")
            ratio = values[key]
            held = []
            if cell_name == level:
                cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                held = [name for name, _, (x0, y0, x1, y1) in components if x0 <= cx <= x1 and y0 <= cy <= y1]
            holder = " or ".join(held) if held else f"a gate in cell {cell_name}"
            count[rule] = count.get(rule, 0) + 1
            if ratio > worst.get(rule, (-1, ""))[0]:
                worst[rule] = (ratio, holder)
            for name in held:
                if name in target_gates and rule.startswith("Ant.b_"):
                    pair = (values.get("sum_m1_m2", 0.0), ratio)
                    target_worst[name] = max(target_worst.get(name, pair), pair)
            if any(name in protected for name in held):
                count_eco[rule] = count_eco.get(rule, 0) + 1
                if ratio > worst_eco.get(rule, (-1, ""))[0]:
                    worst_eco[rule] = (ratio, holder)
            if ratio >= 0.9 * limit:
                near[holder] = max(near.get(holder, 0.0), ratio / limit)
            if ratio >= limit:
                over.append(f"{rule} ratio {ratio:.1f} at {holder}")
    except (CheckError, OSError) as error:
        print(f"FAIL  antenna margin {level}: {error}")
        return 1
    print(f"{len(markers)} markers at {args.fraction} of the limits; {in_sram} inside kit SRAM layouts")
    print(f"{len(protected)} gates of own logic on {diode_nets} nets that carry a diode of the antenna joins, "
          f"{len(targets)} diodes for {len(target_gates)} gates")
    for rule, (key, limit) in RULES.items():
        line = f"{rule:16s} limit {limit:6.1f}: "
        if rule in worst:
            ratio, holder = worst[rule]
            line += f"{count[rule]} own gates at {args.fraction * limit:.1f} or more, largest {ratio:.1f} ({ratio / limit:.0%} of the limit) at {holder}"
        else:
            line += f"no own gate at {args.fraction * limit:.1f} or more"
        if rule in worst_eco:
            ratio, holder = worst_eco[rule]
            line += f"; on joins' diode nets {count_eco[rule]}, largest {ratio:.1f} at {holder}"
        else:
            line += "; none on joins' diode nets"
        print(line)
    by_gate = {}
    for diode, gate in sorted(targets.items()):
        by_gate.setdefault(gate, []).append(diode)
    for gate, (metal2, cumulative) in sorted(target_worst.items(), key=lambda item: -item[1][1]):
        print(f"joins' diode's gate marked: {gate}, Metal1 to Metal2 {metal2:.1f}, cumulative {cumulative:.1f} "
              f"({cumulative / 200.0:.0%} of the limit); diode {' '.join(by_gate[gate])}")
    for holder, share in sorted(near.items(), key=lambda item: -item[1]):
        print(f"own gate at 90% of a limit or more: {holder}, {share:.1%}")
    for rule, n in sorted(other_rules.items()):
        print(f"{rule}: {n} markers outside the kit SRAM layouts (limit not scaled)")
    largest = max((r / RULES[k][1] for k, (r, _) in worst.items()), default=0.0)
    if over or other_rules:
        for text in over:
            print(f"over the kit's limit: {text}")
        print(f"FAIL  antenna margin {level}: {len(over)} own-gate ratios at the kit's limit, "
              f"{sum(other_rules.values())} markers of unscaled rules")
        return 1
    eco_largest = max((r / RULES[k][1] for k, (r, _) in worst_eco.items()), default=0.0)
    print(f"REPORT  antenna margin {level}: largest own-gate ratio {largest:.1%} of its limit, "
          f"{len(near)} own gates at 90% or more, on joins' diode nets {eco_largest:.0%}, "
          f"{len(target_worst)} of the joins' diodes' {len(target_gates)} gates marked "
          f"(only ratios at {args.fraction:.0%} or more are marked)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
