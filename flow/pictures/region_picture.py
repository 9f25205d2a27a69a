#!/usr/bin/env python3
"""Draws the top's cells round the output region as a PNG, from the text
that region_cells.tcl writes, one panel per input, side by side.

    region_picture.py OUT.png CELLS.txt [CELLS.txt ...]

Each panel spans x 1708 to 1950 um and y 1925 to 2280 um at 0.5 um per
pixel: the gap between buffer SRAMs 1 and 2, with the band below it.
Colours: output-stage registers red, prefetch entries orange, other
registers brown, other u_out cells blue, u_merge cells green, clock cells
magenta, tie cells black, the rest grey; macros light grey.
"""
import struct
import sys
import zlib

X0, Y0, X1, Y1 = 1708000, 1925000, 1950000, 2280000
SCALE = 500  # database units per pixel
GAP = 8      # pixels between panels


def colour(name, master):
    if master.startswith("RM_") or master == "hcu_lane":
        return (200, 200, 200)
    if "dfrbp" in master:
        if "entry" in name:
            return (255, 150, 0)
        if name.startswith("u_out/"):
            return (220, 0, 0)
        return (120, 60, 0)
    lowered = name.lower()
    if "clk" in lowered or "cts" in lowered:
        return (200, 0, 200)
    if "tie" in master:
        return (0, 0, 0)
    if "fill" in master or "tap" in master.lower() or "decap" in master:
        return (235, 235, 235)
    if name.startswith("u_out/"):
        return (0, 90, 255)
    if name.startswith("u_merge/"):
        return (0, 170, 0)
    return (120, 120, 120)


def panel(path):
    width, height = (X1 - X0) // SCALE, (Y1 - Y0) // SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 6:
                raise SystemExit(f"{path}: unparsed line: {line!r}")
            name, master = fields[0], fields[1]
            x1, y1, x2, y2 = (int(v) for v in fields[2:])
            paint = colour(name, master)
            for y in range(max(0, (y1 - Y0) // SCALE), min(height, (y2 - Y0) // SCALE)):
                row = pixels[height - 1 - y]
                for x in range(max(0, (x1 - X0) // SCALE), min(width, (x2 - X0) // SCALE)):
                    row[x] = paint
    return pixels


def write_png(path, rows):
    height, width = len(rows), len(rows[0])
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    panels = [panel(path) for path in sys.argv[2:]]
    rows = []
    for y in range(len(panels[0])):
        row = []
        for index, pixels in enumerate(panels):
            if index:
                row.extend([(0, 0, 0)] * GAP)
            row.extend(pixels[y])
        rows.append(row)
    write_png(sys.argv[1], rows)


if __name__ == "__main__":
    main()
