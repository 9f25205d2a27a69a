#!/usr/bin/env python3
"""Cases for the stricter antenna deck's self-test: one kit SRAM with a Metal2 wire on an address pin"""

import argparse
import os
import re
import sys

import klayout.db as kdb

MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
PIN = "A_ADDR[7]"
INSTANCE = "u_sram"
TOP = "strict_case"
METAL2 = (10, 0)

# Placed mirrored (DEF FS), as the lane places two of its banks
ORIGIN = (40.0, 30.0)
ORIENTATION = "FS"

# The pin's gate area is 0.20085 um2 and the SRAM's own metal gives a ratio
# of about 62. A wire of the pin's width (0.26 um) adds 1.29 to the ratio
# per micron, so 150 um ends near 260, over the limit of 200, and 20 um
# stays near 90.
WIRES = {"long": 150.0, "short": 20.0}


def pin_rect(lef_path, pin):
    text = open(lef_path).read()
    block = re.search(rf"\n\s*PIN {re.escape(pin)}\n(.*?)\n\s*END {re.escape(pin)}\n", text, re.S)
    if not block:
        sys.exit(f"no pin {pin} in {lef_path}")
    rect = re.search(r"LAYER Metal2 ;\s*RECT (\S+) (\S+) (\S+) (\S+) ;", block.group(1))
    if not rect:
        sys.exit(f"pin {pin} in {lef_path} has no Metal2 rectangle")
    return kdb.DBox(*(float(value) for value in rect.groups()))


def lef_size(lef_path):
    size = re.search(r"\n\s*SIZE (\S+) BY (\S+) ;", open(lef_path).read())
    if not size:
        sys.exit(f"no SIZE in {lef_path}")
    return float(size.group(1)), float(size.group(2))


def write_def(path, die, x, y):
    with open(path, "w") as handle:
        handle.write(
            "VERSION 5.8 ;\n"
            'DIVIDERCHAR "/" ;\n'
            'BUSBITCHARS "[]" ;\n'
            f"DESIGN {TOP} ;\n"
            "UNITS DISTANCE MICRONS 1000 ;\n"
            f"DIEAREA ( 0 0 ) ( {round(die.right * 1000)} {round(die.top * 1000)} ) ;\n"
            "COMPONENTS 1 ;\n"
            f"    - {INSTANCE} {MASTER} + FIXED ( {round(x * 1000)} {round(y * 1000)} ) {ORIENTATION} ;\n"
            "END COMPONENTS\n"
            "END DESIGN\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for CASE.gds and CASE.def")
    args = parser.parse_args()
    sram_ref = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    gds_path = os.path.join(sram_ref, "gds", f"{MASTER}.gds")
    lef_path = os.path.join(sram_ref, "lef", f"{MASTER}.lef")
    pin = pin_rect(lef_path, PIN)
    width, height = lef_size(lef_path)
    os.makedirs(args.out, exist_ok=True)

    # DEF FS is a mirror about the x axis, with the LEF box's lower left at the placed point
    x, y = ORIGIN
    trans = kdb.DCplxTrans(1.0, 0.0, True, kdb.DVector(x, y + height))

    for case, length in WIRES.items():
        layout = kdb.Layout()
        layout.read(gds_path)
        master = layout.cell(MASTER)
        if master is None:
            sys.exit(f"{gds_path} has no cell {MASTER}")
        top = layout.create_cell(TOP)
        top.insert(kdb.DCellInstArray(master.cell_index(), trans))

        # The wire leaves the pin away from the SRAM, drawn in the SRAM's frame
        wire = kdb.DBox(pin.left, pin.bottom - length, pin.right, pin.top)
        top.shapes(layout.layer(*METAL2)).insert(wire.transformed(trans))

        die = top.dbbox().enlarged(10.0, 10.0)
        layout.write(os.path.join(args.out, f"{case}.gds"))
        write_def(os.path.join(args.out, f"{case}.def"), kdb.DBox(0, 0, die.right, die.top), x, y)
        print(f"{case}: {MASTER} {INSTANCE} {ORIENTATION} at ({x}, {y}), "
              f"Metal2 wire of {length} um on {PIN}")


if __name__ == "__main__":
    main()
