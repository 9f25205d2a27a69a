#!/usr/bin/env python3
"""Copy of a window dump without the clock pins of the registers and clock
gates (CLK and GCLK in every cell below the level's scope), for the power
report's self-test."""

import sys

dump, level_depth, out = sys.argv[1], int(sys.argv[2]), sys.argv[3]
depth = 0
dropped = 0
with open(dump) as source, open(out, "w") as target:
    for line in source:
        words = line.split()
        if words[:1] == ["$scope"]:
            depth += 1
        elif words[:1] == ["$upscope"]:
            depth -= 1
        elif words[:1] == ["$var"] and depth > level_depth and words[4] in ("CLK", "GCLK"):
            dropped += 1
            continue
        target.write(line)
        if words[:1] == ["$enddefinitions"]:
            break
    for line in source:
        target.write(line)
print(f"{dropped} clock pins left out of {out}")
if dropped == 0:
    sys.exit("strip_clock_pins: no CLK or GCLK pin found")
