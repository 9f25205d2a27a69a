"""The top's Liberty model against the top's own timing on its port paths."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Port groups, each with the period of its clock. A group passes where the
# model's worst slack lies within 2% of that period of the top's own.
GROUPS = [
    ("out_ready", re.compile(r"^out_ready$"), 8.333),
    ("out_data", re.compile(r"^out_data\["), 8.333),
    ("cfg_*", re.compile(r"^cfg_"), 8.333),
    ("link*_data", re.compile(r"^link\d_data\["), 12.5),
]
TOLERANCE = 0.02


def slacks(lines):
    found = {}
    for line in lines:
        match = re.match(r"^(?:slack )?(\S+) (max|min) (\S+)$", line)
        if match:
            found[(match.group(1), match.group(2))] = float(match.group(3))
    return found


def worst(found, pattern, side):
    values = [slack for (name, kind), slack in found.items() if kind == side and pattern.search(name)]
    return min(values) if values else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path, help="the top's hand-off folder")
    parser.add_argument("--level", default="hcu_top")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    level, views, work = args.level, args.dir, args.dir / "work"
    cell_libs = {corner: sorted((Path(os.environ["PLATFORM_DIR"]) / "lib").glob(f"sg13g2_stdcell_{corner}_{voltage}_*.lib"))
                 for corner, voltage in (("slow", "1p08V"), ("fast", "1p32V"))}
    wrapper = work / f"{level}_model.v"
    lines, failed = [], False

    # Setup at the slow corner, hold at the fast one
    model, reference = {}, {}
    for corner, side in (("slow", "max"), ("fast", "min")):
        reference_file = work / f"{level}_func_{corner}_ports.txt"
        log = work / "readback" / f"compare_{corner}.log"
        problems = []
        if not reference_file.is_file() or not wrapper.is_file() or len(cell_libs[corner]) != 1:
            problems.append(f"missing {reference_file}, {wrapper} or the kit's {corner} Liberty")
        else:
            env = dict(os.environ, READBACK_LEVEL=level, READBACK_DIR=str(views), READBACK_CORNER=corner,
                       READBACK_MODE="func", READBACK_CELL_LIB=str(cell_libs[corner][0]),
                       READBACK_WRAPPER=str(wrapper))
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(HERE / "readback_model.tcl")],
                                    env=env, capture_output=True, text=True, timeout=3600)
            log.parent.mkdir(parents=True, exist_ok=True)
            log.write_text(result.stdout + result.stderr)
            if result.returncode != 0:
                problems.append(f"sta exit status {result.returncode}, see {log}")
            model.update({key: value for key, value in slacks(result.stdout.splitlines()).items() if key[1] == side})
            reference.update({key: value for key, value in slacks(reference_file.read_text().splitlines()).items()
                              if key[1] == side})
        for problem in problems:
            lines.append(f"FAIL  liberty comparison: {problem}")
            failed = True

    lines.append(f"{level} Liberty model (slow setup, fast hold) against the top's netlist with the lanes' "
                 "Liberty, sign-off's SPEF and the flow's constraints, functional mode")
    lines.append("")
    header = (f"{'group':<12} {'check':<6} {'netlist':>9} {'model':>9} {'difference':>11} {'limit':>7}  verdict")
    lines += [header, "-" * len(header)]
    for name, pattern, period in GROUPS:
        limit = TOLERANCE * period
        for check, side in (("setup", "max"), ("hold", "min")):
            own, modelled = worst(reference, pattern, side), worst(model, pattern, side)
            if own is None or modelled is None:
                lines.append(f"{name:<12} {check:<6} {'-':>9} {'-':>9} {'-':>11} {limit:7.3f}  FAIL (no path)")
                failed = True
                continue
            difference = modelled - own
            verdict = "PASS" if abs(difference) <= limit else "FAIL"
            failed |= verdict == "FAIL"
            lines.append(f"{name:<12} {check:<6} {own:9.3f} {modelled:9.3f} {difference:11.3f} {limit:7.3f}  {verdict}")
    lines.append("")
    lines.append(f"{'FAIL' if failed else 'PASS'}  {level} liberty comparison: worst port slacks of the model "
                 f"{'not ' if failed else ''}within 2% of the period of the top's own")

    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
