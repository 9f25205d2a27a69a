# Streams a level's DEF to GDS with the kit's cell layouts, and draws a
# small picture of it. Run by finish.tcl through klayout -zz.

import sys

import pya

# Variables from klayout -rd
design = globals()["design"]
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
image_file = globals()["image_file"]
layer_map = globals()["layer_map"]
layer_properties = globals()["layer_properties"]
lef_files = globals()["lef_files"].split()
cell_layouts = globals()["cell_layouts"].split()


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


# DEF with the LEF abstracts
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"{def_file} has no cell {design}")

# Cell layouts replace the abstracts. Vias that the DEF instantiates keep
# their own cells. A cleared cell is marked as a ghost, which the next layout
# that holds it fills. A cell that an earlier layout filled is skipped, so
# the standard cells inside a hardened block's layout are not drawn twice.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
read_options = pya.LoadLayoutOptions()
read_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_layouts:
    layout.read(path, read_options)

stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(layout.cell(design))

# Checks
# Every cell that the level places must have a layout. The SRAM's own
# hierarchy holds a few empty cells by the kit's design, which are left alone.
placed = [stream.cell(index) for index in stream_top.each_child_cell()]
empty = [cell.name for cell in placed if cell.is_empty()]
if empty:
    fail(f"cells without layout: {' '.join(sorted(empty)[:10])}")
orphans = [cell.name for cell in stream.each_cell()
           if cell.name != design and cell.parent_cells() == 0]
if orphans:
    fail(f"cells outside {design}: {' '.join(orphans[:10])}")

# Routing vias and port labels must have come through, because a LEF that
# the reader misses costs them with a warning only.
def top_texts(layer):
    index = stream.find_layer(layer, 25)
    if index is None:
        return 0
    return sum(1 for shape in stream_top.shapes(index).each() if shape.is_text())

via_instances = sum(1 for instance in stream_top.each_inst()
                    if instance.cell.name.startswith("VIA_"))
labels = sum(top_texts(layer) for layer in (8, 10, 30, 50, 67, 126))
print(f"routing via instances {via_instances}, port labels {labels}")
if via_instances == 0:
    fail("routing vias are missing")
if labels == 0:
    fail("port labels are missing")

stream.write(gds_file)
print(f"wrote {gds_file}")

# Picture, about 600 pixels high
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
box = stream_top.dbbox()
height = 600
width = max(1, round(height * box.width() / box.height()))
view.save_image(image_file, width, height)
print(f"wrote {image_file} ({width} x {height})")
