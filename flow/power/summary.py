#!/usr/bin/env python3
"""Power summary of one level from its three corner reports, with the verdict."""

import argparse
import math
import re
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
LABELS = {
    "clock": "clock network",
    "registers": "registers",
    "combinational": "combinational",
    "macros": "macros (SRAM)",
    "lanes": "lanes (4 instances)",
}
LEVEL_GROUPS = {
    "hcu_lane": ["clock", "registers", "combinational", "macros"],
    "hcu_top": ["clock", "registers", "combinational", "macros", "lanes"],
}
# Least share of pins, and of clock pins, annotated from the dump
LEAST_ANNOTATED = 0.95
# Groups against report_power's total, relative (the report prints six digits)
SUM_TOLERANCE = 1e-4


def section(text, title):
    match = re.search(rf"^{re.escape(title)}\n(.*?)(?:\n\n|\Z)", text, re.M | re.S)
    return match.group(1) if match else None


def read_corner(path, groups, problems):
    """Group rows, design total and annotation counts of one corner's report."""
    if not path.exists():
        problems.append(f"missing {path}")
        return None
    text = path.read_text()
    corner = {"groups": {}}

    activity = section(text, "Activity annotation (report_activity_annotation)")
    design = section(text, f"Design (report_power -corner {path.stem.split('_')[-1]} -digits 5)")
    group_rows = section(text, "Groups (W)")
    parasitics = section(text, f"Parasitic annotation (report_parasitic_annotation -name {path.stem.split('_')[-1]})")
    sections = (("activity annotation", activity), ("report_power", design), ("groups", group_rows),
                ("parasitic annotation", parasitics))
    for name, body in sections:
        if body is None:
            problems.append(f"{path.name} has no {name} section")
    if any(body is None for name, body in sections):
        return None

    unannotated_drivers = re.search(r"^drivers of a loaded net without parasitics (\d+)", parasitics, re.M)
    if not unannotated_drivers:
        problems.append(f"{path.name}: unparsed parasitic annotation")
        return None
    corner["unannotated_drivers"] = int(unannotated_drivers.group(1))

    annotated = re.search(r"^vcd\s+(\d+)$", activity, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", activity, re.M)
    clock = re.search(r"^clock pins (\d+), annotated (\d+)$", activity, re.M)
    if not unannotated or not clock:
        problems.append(f"{path.name}: unparsed activity annotation")
        return None
    corner["annotated"] = int(annotated.group(1)) if annotated else 0
    corner["unannotated"] = int(unannotated.group(1))
    corner["clock_pins"] = int(clock.group(1))
    corner["clock_annotated"] = int(clock.group(2))

    number = r"([-+0-9.eE]+)"
    total = re.search(rf"^Total\s+{number}\s+{number}\s+{number}\s+{number}", design, re.M)
    if not total:
        problems.append(f"{path.name}: no Total row in report_power")
        return None
    corner["total"] = [float(value) for value in total.groups()]

    for name in groups:
        row = re.search(rf"^{name}\s+{number}\s+{number}\s+{number}\s+{number}\s+(\d+)$", group_rows, re.M)
        if not row:
            problems.append(f"{path.name}: no {name} row among the groups")
            return None
        corner["groups"][name] = [float(value) for value in row.groups()[:4]]
    return corner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVEL_GROUPS))
    parser.add_argument("reports", type=Path)
    parser.add_argument("--window", default="", help="the dump's window, for the summary")
    parser.add_argument("--times", default="", help="step times, for the summary")
    parser.add_argument("--failed", action="append", default=[], help="a step that failed")
    args = parser.parse_args()

    groups = LEVEL_GROUPS[args.level]
    problems = list(args.failed)
    corners = {}
    if not args.failed:
        for name in CORNERS:
            corner = read_corner(args.reports / f"power_{name}.rpt", groups, problems)
            if corner:
                corners[name] = corner

    lines = [f"Power of {args.level} with the workload's activity, in mW", ""]
    if len(corners) == len(CORNERS):
        lines.append(f"{'group':<20}" + "".join(f"{name:>10}" for name in CORNERS) + f"{'typ share':>11}")
        typ_total = corners["typ"]["total"][3]
        for name in groups:
            values = [corners[corner]["groups"][name][3] * 1e3 for corner in CORNERS]
            share = corners["typ"]["groups"][name][3] / typ_total if typ_total else 0.0
            lines.append(f"{LABELS[name]:<20}" + "".join(f"{value:10.3f}" for value in values) + f"{share:10.1%}")
        lines.append(f"{'total':<20}" + "".join(f"{corners[corner]['total'][3] * 1e3:10.3f}" for corner in CORNERS))
        for index, name in ((0, "internal"), (1, "switching")):
            lines.append(f"{'  ' + name:<20}" + "".join(f"{corners[corner]['total'][index] * 1e3:10.3f}" for corner in CORNERS))
        lines.append(f"{'  leakage':<20}" + "".join(f"{corners[corner]['total'][2] * 1e3:10.4f}" for corner in CORNERS))
        lines.append("")

        for corner_name, corner in corners.items():
            sums = [sum(corner["groups"][name][column] for name in groups) for column in range(4)]
            for column, label in enumerate(("internal", "switching", "leakage", "total")):
                reference = corner["total"][column]
                if abs(sums[column] - reference) > SUM_TOLERANCE * max(abs(reference), 1e-12):
                    problems.append(f"the groups' {label} power at {corner_name} adds up to {sums[column]:.5e} W, "
                                    f"report_power gives {reference:.5e} W")

        for corner_name, corner in corners.items():
            if corner["unannotated_drivers"]:
                problems.append(f"{corner['unannotated_drivers']} drivers of a loaded net have no parasitics "
                                f"at {corner_name}")
        typ = corners["typ"]
        pins = typ["annotated"] + typ["unannotated"]
        # Shares are cut, not rounded, so that 94.996% does not print as 95.00%
        pin_share = math.floor(1e4 * typ["annotated"] / pins) / 1e4 if pins else 0.0
        clock_share = math.floor(1e4 * typ["clock_annotated"] / typ["clock_pins"]) / 1e4 if typ["clock_pins"] else 0.0
        lines.append(f"Activity from the dump{' (' + args.window + ')' if args.window else ''}: "
                     f"{typ['annotated']} of {pins} pins ({pin_share:.2%}), "
                     f"{typ['clock_annotated']} of {typ['clock_pins']} clock pins ({clock_share:.2%}); "
                     f"at least {LEAST_ANNOTATED:.0%} of each is needed")
        if pin_share < LEAST_ANNOTATED:
            problems.append(f"{pin_share:.2%} of the pins annotated from the dump, under {LEAST_ANNOTATED:.0%}")
        if clock_share < LEAST_ANNOTATED:
            problems.append(f"{clock_share:.2%} of the clock pins annotated from the dump, "
                            f"under {LEAST_ANNOTATED:.0%}")
    else:
        lines.append("No table: the corner reports are incomplete.")

    if args.times:
        lines.append(f"Times: {args.times}")
    lines.append("")
    if problems:
        lines.append(f"FAIL  power report {args.level}: {'; '.join(problems)}")
    else:
        lines.append(f"PASS  power report {args.level}")

    text = "\n".join(lines) + "\n"
    args.reports.mkdir(parents=True, exist_ok=True)
    (args.reports / "power_summary.txt").write_text(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    raise SystemExit(main())
