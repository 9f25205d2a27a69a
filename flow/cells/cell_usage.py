#!/usr/bin/env python3
"""Counts the cell masters of a netlist or database and fails on any removed cell."""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
    "supply1", "parameter", "localparam", "defparam", "tri", "wand", "wor", "genvar", "always",
    "initial", "function", "endfunction", "specify", "endspecify", "integer", "real", "time",
}

ODB_DUMP = """
read_db $::env(CELL_USAGE_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  puts "CELL [[$inst getMaster] getName]"
}
"""


def strip_comments(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def verilog_counts(path, top):
    text = strip_comments(path.read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name = match.group(1).lstrip("\\")
        # Statements after the port list
        body = match.group(2).split(";")[1:]
        instances = collections.Counter()
        for statement in body:
            if not statement.strip():
                continue
            first = statement.split()[0]
            if first in KEYWORDS:
                continue
            head = re.match(r"\s*(\\\S+|\w+)\s*(#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*(\[[^\]]*\]\s*)?\(",
                            statement, re.S)
            if not head:
                raise ValueError(f"cannot read this statement of module {name}: {statement.strip()[:120]}")
            instances[head.group(1).lstrip("\\")] += 1
        modules[name] = instances
    if not modules:
        raise ValueError(f"no module found in {path}")

    if top is None:
        used = {m for counts in modules.values() for m in counts}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise ValueError(f"cannot tell the top module among {', '.join(sorted(roots))}: give --top")
        top = roots[0]
    if top not in modules:
        raise ValueError(f"module {top} not found in {path}")

    # Flatten through the hierarchy
    flat = collections.Counter()
    stack = []

    def expand(name, factor):
        if name in stack:
            raise ValueError(f"module {name} instantiates itself")
        stack.append(name)
        for master, count in modules[name].items():
            if master in modules:
                expand(master, factor * count)
            else:
                flat[master] += factor * count
        stack.pop()

    expand(top, 1)
    return top, flat


def odb_counts(path):
    openroad = os.environ.get("OPENROAD_EXE", "openroad")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(ODB_DUMP)
    try:
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", "-threads", "1", script.name],
                                env=dict(os.environ, CELL_USAGE_ODB=str(path)),
                                capture_output=True, text=True, timeout=1200)
    finally:
        os.unlink(script.name)
    lines = [line[5:].strip() for line in result.stdout.splitlines() if line.startswith("CELL ")]
    if result.returncode != 0:
        raise ValueError(f"openroad failed on {path}:\n{result.stderr.strip() or result.stdout[-2000:]}")
    return collections.Counter(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist (.v) or OpenROAD database (.odb)")
    parser.add_argument("--removed", default="build/cells/removed_cells.txt")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--report", help="also write the report to this file")
    args = parser.parse_args()

    lines = []

    def say(line=""):
        lines.append(line)
        print(line)

    def finish(status):
        if args.report:
            Path(args.report).parent.mkdir(parents=True, exist_ok=True)
            Path(args.report).write_text("\n".join(lines) + "\n")
        sys.exit(status)

    removed_path = Path(args.removed)
    if not removed_path.is_file():
        say(f"FAIL: the removed-cell list {removed_path} is missing (run make cells)")
        finish(1)
    removed = {}
    for line in removed_path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, _, reason = line.partition("\t")
            removed[name.strip()] = reason.strip()
    if not removed:
        say(f"FAIL: the removed-cell list {removed_path} is empty")
        finish(1)

    design = Path(args.design)
    try:
        if not design.is_file():
            raise ValueError(f"{design} does not exist")
        if design.suffix == ".odb":
            top, counts = design.stem, odb_counts(design)
        else:
            top, counts = verilog_counts(design, args.top)
    except (ValueError, OSError, subprocess.TimeoutExpired) as error:
        say(f"FAIL: {error}")
        finish(1)
    if not counts:
        say(f"FAIL: {design} holds no cell")
        finish(1)

    # Count table
    kit = {name: count for name, count in counts.items() if name.startswith("sg13g2_")}
    other = {name: count for name, count in counts.items() if not name.startswith("sg13g2_")}
    say(f"Cell usage of {design} (top {top})")
    say()
    say(f"{'Master':32s} {'Count':>8s}")
    for name, count in sorted(kit.items()):
        mark = "  REMOVED" if name in removed else ""
        say(f"{name:32s} {count:8d}{mark}")
    for name, count in sorted(other.items()):
        say(f"{name:32s} {count:8d}  (macro or block)")
    say()
    buffers = sum(count for name, count in kit.items() if re.fullmatch(r"sg13g2_buf_\d+", name))
    total = sum(kit.values())
    say(f"Standard cells: {total}, of which buffers: {buffers}, without buffers: {total - buffers}")
    say(f"Macros and blocks: {sum(other.values())}")

    found = sorted(name for name in kit if name in removed)
    if found:
        say()
        for name in found:
            say(f"FAIL: {kit[name]} x {name} is a removed cell ({removed[name]})")
        finish(1)
    say("PASS: no removed cell")
    finish(0)


if __name__ == "__main__":
    main()
