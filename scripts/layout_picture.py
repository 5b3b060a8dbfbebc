# klayout -zz -rd layout=X.def -rd lefs=a.lef,b.lef -rd png=X.png [-rd width=1000] [-rd levels=1] -r scripts/layout_picture.py
# a GDS layout needs no lefs
import os
import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")
options = pya.LoadLayoutOptions()
if "lefs" in globals():
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = lefs.split(",")
    options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.load_layer_props(platform + "/KLayout/asap7.lyp")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = int(globals().get("levels", "1"))

pixels = int(globals().get("width", "1000"))
box = view.active_cellview().cell.dbbox()
height = max(100, int(pixels * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, pixels, height)
print("picture", png, pixels, height)
