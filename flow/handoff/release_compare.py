#!/usr/bin/env python3
"""A level's hand-off views of two releases: LEF pins and Liberty port arcs.

    release_compare.py --old DIR --new DIR --level LEVEL [--output FILE]

LEF: the macro's class and size, and every pin's direction, use and shapes
(layer and rectangle) must be the same. Liberty, at each corner: the same
pins, with the same direction, and the same timing arcs (related pin,
timing type and sense, when). Fails on a missing file, a file it can't
read, and any difference in pins, shapes or arcs.

Values (a pin's capacitance, a delay, slew or constraint table) may move
with the layout. Every value that moved is listed in the output file, and
the largest move of each port group (a bus or a single pin) at each corner
is printed, so that each can be given its cause; a moved value does not
fail the comparison.
"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")


class CompareError(Exception):
    pass


# LEF


def lef_pins(path):
    """(class and size, {pin: (direction, use, sorted shapes)}) of a one-macro LEF"""
    header = []
    pins = {}
    pin = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin is None and words[0] in ("CLASS", "SIZE", "ORIGIN"):
            header.append(" ".join(words))
        elif pin is not None:
            if words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pins[pin]["shapes"].append((layer, tuple(round(float(w), 4) for w in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pins[pin]["shapes"].sort()
                pin = None
        if words[0] == "OBS":
            pin = None
            break
    if not pins:
        raise CompareError(f"{path} has no PIN")
    return header, pins


def compare_lef(old, new, lines):
    old_header, old_pins = lef_pins(old)
    new_header, new_pins = lef_pins(new)
    problems = 0
    if old_header != new_header:
        lines.append(f"LEF class and size differ: {old_header} against {new_header}")
        problems += 1
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins or name not in old_pins:
            lines.append(f"LEF pin {name} is only in the {'old' if name in old_pins else 'new'} view")
            problems += 1
        elif old_pins[name] != new_pins[name]:
            lines.append(f"LEF pin {name} differs: {old_pins[name]} against {new_pins[name]}")
            problems += 1
    shapes = sum(len(pin["shapes"]) for pin in new_pins.values())
    lines.append(f"LEF: {len(new_pins)} pins, {shapes} shapes; {problems} differences in class, size, "
                 "pins, directions, uses or shapes")
    return problems


# Liberty

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-!\[\]:]+?)(?=\s*[(){};:,]|\s|$)|([(){};:,]))',
                   re.S)


def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise CompareError(f"can't read Liberty at: {text[position:position + 40]!r}")
        position = match.end()
        comment, string, word, mark = match.groups()
        if comment:
            continue
        yield string[1:-1] if string else (word if word is not None else mark)


def parse_group(stream, head):
    """{'head': (name, args), 'attrs': {...}, 'groups': [...]} up to the closing brace"""
    group = {"head": head, "attrs": {}, "complex": {}, "groups": []}
    for token in stream:
        if token == "}":
            return group
        following = next(stream)
        if following == ":":
            value = []
            for item in stream:
                if item == ";":
                    break
                value.append(item)
            group["attrs"][token] = " ".join(value)
        elif following == "(":
            args = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    args.append(item)
            after = next(stream)
            if after == "{":
                group["groups"].append(parse_group(stream, (token, tuple(args))))
            else:
                group["complex"].setdefault(token, []).append(tuple(args))
                if after != ";":
                    raise CompareError(f"Liberty: ';' expected after {token}(...), found {after!r}")
        else:
            raise CompareError(f"Liberty: unexpected {following!r} after {token!r}")
    raise CompareError("Liberty: a group is not closed")


def liberty_pins(path):
    stream = tokens(Path(path).read_text())
    name = next(stream)
    if next(stream) != "(":
        raise CompareError(f"{path} does not start with a library group")
    args = []
    for item in stream:
        if item == ")":
            break
        args.append(item)
    if next(stream) != "{":
        raise CompareError(f"{path}: no library body")
    library = parse_group(stream, (name, tuple(args)))
    cells = [g for g in library["groups"] if g["head"][0] == "cell"]
    if len(cells) != 1:
        raise CompareError(f"{path} holds {len(cells)} cells, not one")
    pins = {}

    def add_pin(group):
        pin = group["head"][1][0]
        arcs = {}
        for timing in [g for g in group["groups"] if g["head"][0] == "timing"]:
            key = tuple(timing["attrs"].get(a, "") for a in ("related_pin", "timing_type", "timing_sense", "when"))
            tables = {}
            for table in timing["groups"]:
                values = table["complex"].get("values", [])
                tables[table["head"][0]] = [float(v) for args in values for text in args
                                            for v in text.replace(",", " ").split()]
            arcs[key] = tables
        pins[pin] = {"direction": group["attrs"].get("direction"),
                     "capacitance": float(group["attrs"].get("capacitance", "nan")), "arcs": arcs}

    def walk(group):
        for child in group["groups"]:
            if child["head"][0] == "pin":
                add_pin(child)
            elif child["head"][0] == "bus":
                walk(child)

    walk(cells[0])
    if not pins:
        raise CompareError(f"{path} has no pin")
    return pins


def compare_liberty(old, new, corner, lines):
    old_pins = liberty_pins(old)
    new_pins = liberty_pins(new)
    problems = 0
    moved = []
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in old_pins or name not in new_pins:
            lines.append(f"Liberty {corner}: pin {name} is only in the {'old' if name in old_pins else 'new'} view")
            problems += 1
            continue
        before, after = old_pins[name], new_pins[name]
        if before["direction"] != after["direction"]:
            lines.append(f"Liberty {corner}: pin {name} direction {before['direction']} against {after['direction']}")
            problems += 1
        change = abs(before["capacitance"] - after["capacitance"])
        if change > 0:
            moved.append((change, "pF", f"{name} capacitance {before['capacitance']} -> {after['capacitance']}"))
        for key in sorted(set(before["arcs"]) | set(after["arcs"])):
            label = f"{name} from {key[0] or '-'} {key[1] or 'combinational'}{' ' + key[2] if key[2] else ''}"
            if key not in before["arcs"] or key not in after["arcs"]:
                lines.append(f"Liberty {corner}: arc {label} is only in the {'old' if key in before['arcs'] else 'new'} view")
                problems += 1
                continue
            old_tables, new_tables = before["arcs"][key], after["arcs"][key]
            if set(old_tables) != set(new_tables) or any(len(old_tables[t]) != len(new_tables[t]) for t in old_tables):
                lines.append(f"Liberty {corner}: arc {label} has other tables")
                problems += 1
                continue
            for table in sorted(old_tables):
                change = max((abs(a - b) for a, b in zip(old_tables[table], new_tables[table])), default=0.0)
                if change > 0:
                    moved.append((change, "ns", f"{label} {table}"))
    arcs = sum(len(pin["arcs"]) for pin in new_pins.values())
    times = [m for m in moved if m[1] == "ns"]
    largest = max(times, default=None)
    summary = (f"the largest time by {largest[0] * 1000:.1f} ps ({largest[2]})" if largest else "no time")
    lines.append(f"Liberty {corner}: {len(new_pins)} pins, {arcs} arcs; {problems} differences in pins, "
                 f"directions or arcs; {len(moved)} values moved, {summary}")
    groups = {}
    for change, unit, label in moved:
        group = re.sub(r"\[\d+\]$", "", label.split()[0])
        if unit == "ns" and (group not in groups or change > groups[group][0]):
            groups[group] = (change, label)
        groups.setdefault(group, (0.0, label))
    for group, (change, label) in sorted(groups.items(), key=lambda item: -item[1][0]):
        lines.append(f"  largest move in {group} at {corner}: {change * 1000:.2f} ps ({label})")
    for change, unit, label in sorted(moved, reverse=True):
        shown = f"{change * 1000:.2f} ps" if unit == "ns" else f"{change * 1000:.3f} fF"
        lines.append(f"  moved {shown}: {label}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--output")
    args = parser.parse_args()
    lines = [f"{args.level} hand-off views: {args.new} against {args.old}"]
    problems = 0
    try:
        problems += compare_lef(Path(args.old) / f"{args.level}.lef", Path(args.new) / f"{args.level}.lef", lines)
        for corner in CORNERS:
            problems += compare_liberty(Path(args.old) / f"{args.level}_{corner}.lib",
                                        Path(args.new) / f"{args.level}_{corner}.lib",
                                        corner, lines)
    except (OSError, CompareError, StopIteration, ValueError) as error:
        lines.append(f"FAIL  release compare {args.level}: {error or 'a file ends early'}")
        problems = -1
    if problems == 0:
        lines.append(f"PASS  release compare {args.level}: the same pins, shapes and port arcs "
                     "(moved values listed above)")
    elif problems > 0:
        lines.append(f"FAIL  release compare {args.level}: {problems} differences (listed above)")
    text = "\n".join(lines) + "\n"
    if args.output:
        Path(args.output).write_text(text)
    summary = [line for line in lines if not line.startswith("  moved")]
    print("\n".join(summary[:80]))
    return 0 if problems == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
