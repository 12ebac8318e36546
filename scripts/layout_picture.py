# Writes a PNG of a placed or routed block: klayout -zz -r scripts/layout_picture.py
#   -rd def=DEF -rd png=PNG [-rd lefs="A.lef B.lef"] [-rd width=1200]
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
kit_lefs = [
    os.path.join(platform, "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "fakeram_256x64.lef"),
]
extra_lefs = [path for path in globals().get("lefs", "").split() if path]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = kit_lefs + extra_lefs
lefdef.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_path if False else globals()["def"], options, True)
view.max_hier()
view.zoom_fit()
size = int(globals().get("width", "1200"))
view.save_image(globals()["png"], size, int(size * 0.7))
