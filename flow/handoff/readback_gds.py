# Read-back of a hand-off GDS: top cell, layers and outline

import sys

import klayout.db as kdb

gds_file, level = sys.argv[1], sys.argv[2]
layout = kdb.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
box = layout.top_cells()[0].dbbox() if tops else kdb.DBox()
print(f"gds {' '.join(tops) or '-'} layers {layout.layers()} "
      f"box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
