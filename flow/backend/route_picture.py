# Picture of a routed DEF drawn over its LEF abstracts, for runs/.
# klayout -zz -r flow/backend/route_picture.py -rd def_file=D -rd lef_files="L ..."
#   -rd layer_map=M -rd layer_properties=P -rd image_file=I

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = globals()["layer_map"]
lefdef.lef_files = globals()["lef_files"].split()
lefdef.read_lef_with_def = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(globals()["def_file"], options, True)
view.load_layer_props(globals()["layer_properties"])
view.max_hier()
view.zoom_fit()
view.save_image(globals()["image_file"], 300, 640)
