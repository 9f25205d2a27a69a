#!/usr/bin/env python3
"""Cut a Verilator value dump to the bench's measurement window, for read_vcd."""

import argparse
import re
import sys


def sta_name(name):
    # A flat netlist's instance names hold dividers and brackets. read_vcd
    # joins scopes with '/' and looks the path up as it stands, so they are
    # escaped here the way OpenSTA spells such a name.
    return re.sub(r"([\\/\[\]])", r"\\\1", name)


def window_times(log_file):
    times = {}
    with open(log_file) as log:
        for line in log:
            match = re.match(r"POWER WINDOW (OPEN|CLOSE) (\d+) ps", line)
            if match:
                times.setdefault(match.group(1), int(match.group(2)))
    if set(times) != {"OPEN", "CLOSE"}:
        sys.exit(f"window_vcd: {log_file} gives no window (found {sorted(times)})")
    return times["OPEN"], times["CLOSE"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("log", help="the run's log, with the window's open and close lines")
    parser.add_argument("--scope", required=True, help="the level's instance, e.g. hcu_tb.dut.u_lane0")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    open_time, close_time = window_times(args.log)
    level_scope = args.scope.split(".")
    scopes = []
    variables = 0
    first_time = None
    last_time = None
    changes = 0

    with open(args.dump) as dump, open(args.out, "w") as out:
        # Header
        for line in dump:
            words = line.split()
            if words[:1] == ["$scope"]:
                scopes.append(words[2])
                if len(scopes) > len(level_scope) and scopes[:len(level_scope)] == level_scope:
                    words[2] = sta_name(words[2])
                    line = " " * len(scopes) + " ".join(words) + "\n"
            elif words[:1] == ["$upscope"]:
                scopes.pop()
            elif words[:1] == ["$var"]:
                variables += 1
            out.write(line)
            if words[:1] == ["$enddefinitions"]:
                break

        # Values from the window's opening, which Verilator writes in full,
        # up to its close. OpenSTA takes value changes only after a
        # $dumpvars keyword, which Verilator leaves out, so one is put
        # after the first time.
        for line in dump:
            if line.startswith("#"):
                time = int(line[1:])
                if first_time is None:
                    first_time = time
                    out.write(line)
                    out.write("$dumpvars\n")
                    continue
                if time > close_time:
                    break
                last_time = time
            elif line.strip():
                changes += 1
            out.write(line)
        out.write(f"#{close_time}\n")

    if variables == 0:
        sys.exit(f"window_vcd: {args.dump} declares no signal")
    if first_time != open_time:
        sys.exit(f"window_vcd: {args.dump} starts at {first_time} ps, the window opens at {open_time} ps")
    if last_time is None or time <= close_time:
        sys.exit(f"window_vcd: {args.dump} ends before the window closes at {close_time} ps")
    print(f"window {open_time / 1000:.3f} to {close_time / 1000:.3f} ns ({(close_time - open_time) / 1000:.1f} ns), "
          f"{variables} signals, {changes} value changes, written to {args.out}")


if __name__ == "__main__":
    main()
